# Floorplan and scan check

source flow/settings.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results/placed.def"}]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts [format "  ok    %-22s %s" $name $detail]
    } else {
        puts [format "  FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# Read the kit and the layout
puts "floorplan check: $def_file"
if {[catch {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $def_file
} message]} {
    puts "  FAIL  read                   $message"
    puts "floorplan check: FAIL (the layout can't be read)"
    exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set level_outline [list $die_width $die_height]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Outline: the level's own, 2:1 with the long axis west to east
set aspect [expr {$die_width / $die_height}]
set own_outline [expr {abs($die_width - [lindex $level_outline 0]) < 0.001 && abs($die_height - [lindex $level_outline 1]) < 0.001}]
verdict outline [expr {abs($aspect - 2.0) <= 0.02 && $own_outline}] [format "%.2f x %.2f um, aspect %.3f, long axis %s%s" \
    $die_width $die_height $aspect [expr {$die_width > $die_height ? "west-east" : "south-north"}] \
    [expr {$own_outline ? "" : ", not the level's [join $level_outline { x }] um"}]]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore]} {
        lappend cells $inst
    }
}

# Macros: count, rows and roles by name. A level of c test columns has c squared context replicas and two
# statistics macros a column, and the north row holds the replicas that the first half of the columns read and
# those columns' statistics.
set columns [dict get {fte 4 fte_eco1 4 fte_1600 4 fte_c2 2 fte_eco2 4 fte_1600_eco2 4 fte_c2_eco2 2} $level]
set rows {north {} south {}}
set role_faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set row [expr {[microns [$box yMax]] > [microns [$core yMax]] - 1.0 ? "north" :
                   [microns [$box yMin]] < [microns [$core yMin]] + 1.0 ? "south" : "band"}]
    set name [$inst getName]
    if {[regexp {g_reader\\?\[(\d+)\\?\]} $name -> index] || [regexp {g_stats\\?\[(\d+)\\?\]} $name -> index]} {
        set expected [expr {$index < $columns / 2 ? "north" : "south"}]
    } else {
        set expected unknown
    }
    if {$row ne $expected} { lappend role_faults "$name in $row" }
    dict lappend rows $row $inst
}
set macro_count [expr {$columns * $columns + 2 * $columns}]
verdict macro_rows [expr {[llength $macros] == $macro_count && ![llength $role_faults] && [llength [dict get $rows north]] == $macro_count / 2}] \
    "[llength $macros] macros, [llength [dict get $rows north]] north, [llength [dict get $rows south]] south[expr {[llength $role_faults] ? ", misplaced: [lrange $role_faults 0 3]" : ""}]"

# Macros: facing pairs, west member pins east, channel, east member pins west
set pair_faults {}
set narrowest 1e9
foreach {row facing} {north {MY R0} south {R180 MX}} {
    set sorted [lsort -real -index 0 [lmap inst [dict get $rows $row] { list [microns [[$inst getBBox] xMin]] $inst }]]
    foreach {west east} $sorted {
        if {$east eq ""} {
            lappend pair_faults "[[lindex $west 1] getName] has no partner"
            continue
        }
        set west [lindex $west 1]
        set east [lindex $east 1]
        if {[$west getOrient] ne [lindex $facing 0] || [$east getOrient] ne [lindex $facing 1]} {
            lappend pair_faults "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
        }
        set channel [expr {[microns [[$east getBBox] xMin]] - [microns [[$west getBBox] xMax]]}]
        set narrowest [expr {min($narrowest, $channel)}]
        if {$channel < $macro_channel - 0.001} { lappend pair_faults [format "channel of %.2f um at %s" $channel [$west getName]] }
    }
}
verdict macro_pairs [expr {![llength $pair_faults] && [llength $macros]}] \
    [expr {[llength $pair_faults] ? [lrange $pair_faults 0 3] : [format "MY/R0 north, R180/MX south, narrowest channel %.2f um" $narrowest]}]

# Keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * [$block getDefUnits])}]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            lappend intruders [$cell getName]
        }
    }
}
verdict keep_outs [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $macro_halo um of a macro[expr {[llength $intruders] ? ": [lrange $intruders 0 2]" : ""}]"

# Pins: sides and lane order
set side_faults {}
set lanes {ing {} egr {}}
set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend signal_pins $bterm
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    set expected [expr {[string match ing_* $name] ? "west" : [string match egr_* $name] ? "east" : "north"}]
    if {$side ne $expected} { lappend side_faults "$name $side" }
    if {[regexp {^(ing|egr)_(block|valid|slot|cal)\[(\d+)\]$} $name -> prefix field bit]} {
        set lane [expr {$field eq "block" ? $bit / 66 : $field eq "slot" ? $bit / 6 : $bit}]
        dict lappend lanes $prefix [list [microns [$box yMin]] $lane]
    }
}
verdict pin_sides [expr {![llength $side_faults] && [llength $signal_pins] == 633}] \
    "[llength $signal_pins] signal pins[expr {[llength $side_faults] ? ", off their edge: [lrange $side_faults 0 3]" : ""}]"
set order_faults {}
foreach prefix {ing egr} {
    set previous -1
    foreach entry [lsort -real -index 0 [dict get $lanes $prefix]] {
        if {[lindex $entry 1] < $previous} {
            lappend order_faults $prefix
            break
        }
        set previous [lindex $entry 1]
    }
}
verdict pin_lane_order [expr {![llength $order_faults] && [llength [dict get $lanes ing]] == 296 && [llength [dict get $lanes egr]] == 296}] \
    [expr {[llength $order_faults] ? "lanes out of order on $order_faults" : "[llength [dict get $lanes ing]] west and [llength [dict get $lanes egr]] east pins, lanes 0 to 3 from south to north"}]
set clock [$block findBTerm clk]
set clock_x [expr {$clock eq "NULL" ? -1 : [microns [[$clock getBBox] xMin]]}]
set gap_faults {}
foreach inst [dict get $rows north] {
    set box [$inst getBBox]
    if {$clock_x > [microns [$box xMin]] - $macro_halo && $clock_x < [microns [$box xMax]] + $macro_halo} { lappend gap_faults [$inst getName] }
}
verdict clock_pin [expr {$clock_x >= 0 && abs($clock_x - $die_width / 2) < $macro_middle_gap / 2 && ![llength $gap_faults]}] \
    [format "clk at x %.2f um, middle %.2f um" $clock_x [expr {$die_width / 2}]]

# Utilization with padding, overall and in the band between the macro rows
set padded {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![$master isCore]} continue
        set pin_count 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr pin_count }
        }
        if {$pin_count >= $padded_pin_count} { dict set padded [$master getName] 1 }
    }
}
set site_width [expr {[llength [$block getRows]] ? [[[lindex [$block getRows] 0] getSite] getWidth] : 54}]
set band_south [microns [$core yMin]]
set band_north [microns [$core yMax]]
foreach inst [dict get $rows south] { set band_south [expr {max($band_south, [microns [[$inst getBBox] yMax]] + $macro_halo)}] }
foreach inst [dict get $rows north] { set band_north [expr {min($band_north, [microns [[$inst getBBox] yMin]] - $macro_halo)}] }
set used 0.0
set band_used 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set width [$master getWidth]
    if {[dict exists $padded [$master getName]]} { set width [expr {$width + 2 * $padding_sites * $site_width}] }
    set area [expr {[microns $width] * [microns [$master getHeight]]}]
    set used [expr {$used + $area}]
    set y [microns [[$inst getBBox] yMin]]
    if {$y >= $band_south && $y < $band_north} { set band_used [expr {$band_used + $area}] }
}
foreach inst $macros {
    set used [expr {$used + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set band_area [expr {[microns [$core dx]] * max(0.0, $band_north - $band_south)}]
set overall [expr {$core_area > 0 ? $used / $core_area : 1.0}]
set band [expr {$band_area > 0 ? $band_used / $band_area : 1.0}]
verdict utilization [expr {$overall >= $utilization_target - 0.02 && $overall <= $band_utilization_limit + 0.05}] \
    [format "%.1f %% overall with padding (started at %.0f %%)" [expr {100 * $overall}] [expr {100 * $utilization_target}]]
verdict band_utilization [expr {$band <= $band_utilization_limit && $band_area > 0}] \
    [format "%.1f %% in the band from y %.1f to %.1f um, limit %.0f %%" [expr {100 * $band}] $band_south $band_north [expr {100 * $band_utilization_limit}]]

# Padding: every padded cell has a free site, or a tap or end cap, on each side
set rows_of_cells {}
foreach inst $cells {
    lassign [$inst getLocation] x y
    dict lappend rows_of_cells $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set crowded {}
dict for {y row} $rows_of_cells {
    set row [lsort -integer -index 0 $row]
    for {set i 0} {$i < [llength $row]} {incr i} {
        lassign [lindex $row $i] x0 x1 inst
        if {![dict exists $padded [[$inst getMaster] getName]]} continue
        set west [expr {$i > 0 ? $x0 - [lindex $row $i-1 1] : $site_width}]
        set east [expr {$i < [llength $row] - 1 ? [lindex $row $i+1 0] - $x1 : $site_width}]
        if {$west < $padding_sites * $site_width || $east < $padding_sites * $site_width} { lappend crowded [$inst getName] }
    }
}
verdict padding [expr {![llength $crowded] && [llength $cells]}] \
    "[llength $crowded] padded cells without a free site beside them[expr {[llength $crowded] ? ": [lrange $crowded 0 2]" : ""}]"

# Routing layers: reserved M7 tracks blocked, the grid off them, power alone above M7, pins below it
set tech [ord::get_db_tech]
set reserved_layer [$tech findLayer $reserved_track_layer]
set blockages {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $reserved_track_layer} {
        lappend blockages [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set grid [$block findTrackGrid $reserved_layer]
set track_count [expr {$grid eq "NULL" ? 0 : [llength [$grid getGridX]]}]
set expected_blockages [expr {($track_count + $reserved_track_period - 1) / $reserved_track_period}]
set blocked_faults {}
if {$grid ne "NULL"} {
    set index 0
    foreach x [$grid getGridX] {
        if {$index % $reserved_track_period == 0 && $x ni $blockages} { lappend blocked_faults [microns $x] }
        incr index
    }
}
verdict reserved_tracks [expr {$track_count > 0 && ![llength $blocked_faults] && [llength $blockages] == $expected_blockages}] \
    "[llength $blockages] of $expected_blockages reserved $reserved_track_layer tracks blocked[expr {[llength $blocked_faults] ? ", open at [lrange $blocked_faults 0 2] um" : ""}]"
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
set layer_faults {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] eq "NULL"} continue
            set layer [$box getTechLayer]
            set level [$layer getRoutingLevel]
            if {$level > $top_level && [$net getSigType] ni {POWER GROUND}} { lappend layer_faults "[$net getName] on [$layer getName]" }
            if {[$layer getName] eq $reserved_track_layer} {
                foreach x $blockages {
                    if {[$box xMin] < $x + [$reserved_layer getWidth] / 2 && [$box xMax] > $x - [$reserved_layer getWidth] / 2} {
                        lappend layer_faults "[$net getName] on a reserved track at [microns $x] um"
                    }
                }
            }
        }
    }
}
foreach bterm $signal_pins {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
set supply_straps 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} { incr supply_straps }
        }
    }
}
verdict routing_layers [expr {![llength $layer_faults] && $supply_straps > 0 && $top_signal eq "M7"}] \
    "signals up to $top_signal, $supply_straps supply straps on $supply_layers[expr {[llength $layer_faults] ? ", faults: [lrange $layer_faults 0 2]" : ""}]"

# Scan chains: walk each from its scan_in through SI and QN to its scan_out, past buffers and the inverters that
# repair puts in pairs
proc next_scan_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend found {*}[next_scan_pins [$output getNet]] }
        }
    }
    return $found
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} { return 1 }
        }
    }
    return 0
}
set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set on_chains 0
set chain_faults {}
set lengths {}
for {set chain 0} {$chain <= $scan_chains_core} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] open"
        continue
    }
    set next [next_scan_pins [$input getNet]]
    set length 0
    set last ""
    while {[llength $next] == 1 && $length <= $scan_flops} {
        set last [lindex $next 0]
        incr length
        set next [next_scan_pins [[$last findITerm QN] getNet]]
    }
    if {[llength $next] > 1} { lappend chain_faults "chain $chain forks after $length flops" }
    if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
        lappend chain_faults "chain $chain does not end at scan_out\[$chain\]"
    }
    lappend lengths $length
    incr on_chains $length
}
verdict scan_chains [expr {![llength $chain_faults] && $on_chains == $scan_flops && $scan_flops > 0}] \
    "$on_chains of $scan_flops scan flops on [llength $lengths] chains, lengths [lsort -integer -unique $lengths][expr {[llength $chain_faults] ? ", faults: [lrange $chain_faults 0 2]" : ""}]"

# Threshold mix
set low 0
set super_low 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $name]} { incr super_low } elseif {[string match *_ASAP7_75t_L $name]} { incr low }
}
set share [expr {$low + $super_low ? double($super_low) / ($low + $super_low) : 1.0}]
verdict threshold_mix [expr {$share <= 0.32 && $low + $super_low > 0}] \
    [format "SLVT %.1f %% of %d cells, limit 32 %%" [expr {100 * $share}] [expr {$low + $super_low}]]

if {$failures} {
    puts "floorplan check: FAIL ($failures)"
    exit 1
}
puts "floorplan check: PASS"

# Functional ECO on the routed database of fte

source flow/settings.tcl
set_thread_count 8

set ::clock_tree_built 1
set database $::env(ECO_START)
source flow/session.tcl
source flow/figures.tcl

# The router's and repair's own hooks; without them the clock layer rule and the in-place repair are missing
foreach hooks {tools/route_hooks.tcl tools/eco_hooks.tcl} {
    if {![file exists $hooks]} { error "eco: $hooks is missing" }
    source $hooks
}

set block [ord::get_db_block]
set db [ord::get_db]
read_spef [file rootname $database].spef
puts "Start of the ECO"
puts [report_timing_figures {slow fast shift_slow shift_fast}]

# Record the start: every cell's place and status, and each net's pins
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_pins [$net getName] [net_pins $net]
}

# Take the fill out, so that new cells find free sites; the final stage fills the rows again
set fill 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "eco: $fill fill cells taken out"

global_route -start_incremental

# Apply the edit list of the cone script
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    return $inst
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    return $iterm
}

set touched {}
set loads_lost {}
set added {}
set new_flops {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        net {
            odb::dbNet_create $block [lindex $words 1]
            dict set touched [lindex $words 1] 1
        }
        cell {
            set master [$db findMaster [lindex $words 2]]
            if {$master eq "NULL"} { error "eco: no master [lindex $words 2]" }
            odb::dbInst_create $block $master [lindex $words 1]
            lappend added [lindex $words 1]
        }
        connect {
            lassign [lrange $words 1 end] name pin net_name
            set net [find_net $net_name]
            [find_pin [find_inst $name] $pin] connect $net
            dict set touched $net_name 1
        }
        rewire {
            lassign [lrange $words 1 end] name pin net_name
            set iterm [find_pin [find_inst $name] $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $iterm disconnect
                dict set loads_lost [$old getName] 1
                dict set touched [$old getName] 1
            }
            $iterm connect [find_net $net_name]
            dict set touched $net_name 1
        }
        move {
            lassign [lrange $words 1 end] old_name net_name
            set old [find_net $old_name]
            set net [find_net $net_name]
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} continue
                $iterm disconnect
                $iterm connect $net
            }
            if {[llength [$old getBTerms]]} { error "eco: $old_name drives a port" }
            dict set loads_lost $old_name 1
            dict set touched $old_name 1
            dict set touched $net_name 1
        }
        flop {
            # A new register is a scan flop on its sibling's clock and shift enable; the chains take it later
            lassign [lrange $words 1 end] name master_name sibling_name data output
            set sibling [find_inst $sibling_name]
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco: no master $master_name" }
            # Name it as the database names its registers, with the brackets of the RTL's names escaped, so that
            # the DEF and the parasitics name it alike
            if {[string first "\\\[" [$sibling getName]] >= 0} { set name [string map {"[" "\\[" "]" "\\]"} $name] }
            set flop [odb::dbInst_create $block $master $name]
            lappend added $name
            if {$output eq "-"} {
                set output "${name}_QN"
                odb::dbNet_create $block $output
            }
            set clock [[find_pin $sibling CLK] getNet]
            set enable [[find_pin $sibling SE] getNet]
            [find_pin $flop CLK] connect $clock
            [find_pin $flop SE] connect $enable
            [find_pin $flop D] connect [find_net $data]
            [find_pin $flop QN] connect [find_net $output]
            lappend new_flops [list $flop $sibling]
            foreach net [list $clock $enable] { dict set touched [$net getName] 1 }
            dict set touched $data 1
            dict set touched $output 1
        }
        default {
            error "eco: unknown edit '$line'"
        }
    }
}
close $edits
puts "eco: [llength $added] cells added"

# Stitch the new flops into the core chains of the start, so that the chains stay balanced: each goes in ahead of
# the nearest flop of a chain that is still short of its share
set chain_of {}
set chain_length {}
set chains [open $::env(ECO_SCAN_CHAINS)]
while {[gets $chains line] >= 0} {
    # The names keep their escapes, so the line is split by a pattern rather than read as a list
    if {![regexp {^(\d+) (\d+) (.+)$} $line -> chain position name]} { error "eco: scan chain line '$line'" }
    if {$chain >= $scan_chains_core} continue
    dict set chain_of $name $chain
    dict incr chain_length $chain
}
close $chains
set total [expr {[tcl::mathop::+ {*}[dict values $chain_length]] + [llength $new_flops]}]
set share [expr {$total / $scan_chains_core}]
set longer [expr {$total % $scan_chains_core}]
set need {}
foreach {chain length} [lsort -stride 2 -index 1 -integer -decreasing $chain_length] {
    set goal [expr {$longer > 0 ? $share + 1 : $share}]
    incr longer -1
    if {$goal < $length} { error "eco: scan chain $chain holds $length flops, over its share of $goal" }
    dict set need $chain [expr {$goal - $length}]
}
set members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $chain_of $name]} continue
    lassign [$inst getLocation] x y
    dict lappend members [dict get $chain_of $name] [list $inst $x $y]
}
foreach entry $new_flops {
    lassign $entry flop sibling
    lassign [$sibling getLocation] x0 y0
    set best ""
    set best_distance 0
    dict for {chain count} $need {
        if {$count <= 0} continue
        foreach member [dict get $members $chain] {
            lassign $member inst x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $chain $inst]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco: no scan chain is left for [$flop getName]" }
    lassign $best chain target
    set shift_in [[find_pin $target SI] getNet]
    set output [[find_pin $flop QN] getNet]
    [find_pin $flop SI] connect $shift_in
    [find_pin $target SI] disconnect
    [find_pin $target SI] connect $output
    dict set touched [$shift_in getName] 1
    dict incr need $chain -1
}
puts "eco: [llength $new_flops] new flops stitched into $scan_chains_core core chains of $share to [expr {$share + ($total % $scan_chains_core > 0)}] flops"

# Sweep the cells that no longer drive anything, back along their inputs
set swept {}
set pending [dict keys $loads_lost]
while {[llength $pending]} {
    set net_name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver "NULL"
    set read 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set read 1
        }
    }
    if {$read || $driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAP)} [$master getName]]} continue
    set outputs_read 0
    foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isOutputSignal]} { set outputs_read 1 }
        }
        if {[llength [[$iterm getNet] getBTerms]]} { set outputs_read 1 }
    }
    if {$outputs_read} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input isSpecial]} continue
        if {![$iterm isOutputSignal]} {
            lappend pending [$input getName]
            dict set touched [$input getName] 1
        }
    }
    lappend swept "[$driver getName] [$master getName]"
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach output $outputs {
        dict unset touched [$output getName]
        odb::dbNet_destroy $output
    }
}
set swept_file [open $results/eco_swept.txt w]
foreach line $swept { puts $swept_file $line }
close $swept_file
puts "eco: [llength $swept] cells swept"
global_connect

# Put each new cell at the middle of the cells it connects to, then legalize it with every other cell locked
proc connected_middle {inst {largest 40}} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] > $largest} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return "" }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Put each new flop where its sibling stands, next to their clock gate, so that its clock wire stays short
foreach entry $new_flops {
    lassign $entry flop sibling
    $flop setLocation {*}[$sibling getLocation]
    $flop setPlacementStatus PLACED
}
set unplaced {}
foreach name $added {
    set inst [find_inst $name]
    if {![$inst isPlaced]} { lappend unplaced $inst }
}
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set middle [connected_middle $inst]
        if {$middle eq "" && $pass >= 4} { set middle [connected_middle $inst 100000] }
        if {$middle eq ""} {
            lappend waiting $inst
            continue
        }
        $inst setLocation {*}$middle
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} { error "eco: [llength $unplaced] new cells connect to no placed cell" }


# Repair the new logic alone: every start cell keeps its size and place, and only new cells and buffers change.
# Then start cells on paths that still miss may change threshold or drive where they stand.
proc lock_start_cells {lock} {
    global start_status
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start_status $name]} continue
        if {$lock} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } else {
            $inst setPlacementStatus [dict get $start_status $name]
        }
    }
}

proc repair_new_logic {stage} {
    global start_status
    set block [ord::get_db_block]
    set start_cells {}
    set clock_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} { lappend start_cells [$inst getName] }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend clock_cells [[$iterm getInst] getName] }
        }
    }
    lock_start_cells 1
    set_dont_touch [get_cells $start_cells]
    repair_design
    repair_timing -setup -setup_margin 5
    repair_timing -hold -hold_margin 8
    detailed_placement
    unset_dont_touch [get_cells $start_cells]
    set_dont_touch [get_cells [lsort -unique $clock_cells]]
    repair_setup_in_place 5
    unset_dont_touch [get_cells [lsort -unique $clock_cells]]
    detailed_placement
    check_placement
    lock_start_cells 0
    puts "ECO $stage after repair"
    puts [report_timing_figures {slow fast shift_slow shift_fast}]
}

lock_start_cells 1
detailed_placement
check_placement
lock_start_cells 0

estimate_parasitics -placement
puts "ECO placement before repair"
puts [report_timing_figures {slow fast shift_slow shift_fast}]
repair_new_logic placement

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    } elseif {[lsearch -exact $added $name] < 0} {
        lappend added $name
    }
}

# Keep the clock nets above the leaf level on the clock layers, as the base routing does, should the router
# take them up again
set pending [lmap port {clk tb_clk} { [$block findBTerm $port] getNet }]
set trunk_nets {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            set trunk 0
            if {[string match ICG* [[$inst getMaster] getName]]} { lappend pending [[$inst findITerm GCLK] getNet] }
        }
    }
    if {$trunk} { lappend trunk_nets $net }
}
keep_clock_layers $trunk_nets $clock_trunk_layers
puts "eco: [llength $trunk_nets] clock nets above the leaf level kept on $clock_trunk_layers"

# Route the touched nets again: their old wires go, and the global router gives them new guides
set rerouted 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them had wires"
global_route -end_incremental
estimate_parasitics -global_routing
puts "ECO global route before repair"
puts [report_timing_figures {slow fast shift_slow shift_fast}]

# Repair again on the global routes, then route the changed nets again
global_route -start_incremental
repair_new_logic "global route"
global_route -end_incremental
estimate_parasitics -global_routing

# Every net whose pins differ from the start loses its old wires
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: $rerouted more nets with changed pins lose their wires"
global_route -start_incremental
global_route -end_incremental
puts "ECO global route summary"
puts [report_timing_figures {slow fast shift_slow shift_fast}]

write_db $results/eco_placed.odb
if {[info exists ::env(ECO_GLOBAL_ONLY)] && $::env(ECO_GLOBAL_ONLY)} { exit }

detailed_route -output_drc $results/route_drc.rpt -top_routing_layer M7 -drc_report_iter_step 5 -verbose 1
check_antennas
write_db $results/routed.odb

# Every signal net with two or more pins must carry wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} { puts "eco: [$net getName] is not routed" }
    }
}

# Summarize on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/routed.spef
read_spef $results/routed.spef
puts "Routing summary"
puts "route: [detailed_route_num_drvs] violations"
puts "route: $unrouted unrouted nets"
puts "eco: [llength $added] cells added, [llength $swept] cells swept"
puts [report_timing_figures {slow fast shift_slow shift_fast}]
puts [report_clock_figures {slow fast}]
if {$unrouted > 0} { error "eco: $unrouted nets are not routed" }

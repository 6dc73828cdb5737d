# Routing of fte

source flow/settings.tcl
set_thread_count 4

set ::clock_tree_built 1
set database $results/cts.odb
source flow/session.tcl
source flow/figures.tcl

# Find the clock nets above the leaf level: those whose loads are all buffers or inverters of the tree
set block [ord::get_db_block]
set clock_low [[[ord::get_db_tech] findLayer [lindex [split $clock_trunk_layers -] 0]] getRoutingLevel]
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
puts "route: [llength $trunk_nets] clock nets above the leaf level"

# The router's own hooks, where it has commands of its own for what the rules ask of these nets. Without them
# the clock layer rule would go unapplied, so a missing file stops the stage.
if {![file exists tools/route_hooks.tcl]} {
    error "route: tools/route_hooks.tcl is missing, so the clock layer rule can't be applied"
}
source tools/route_hooks.tcl
keep_clock_layers $trunk_nets $clock_trunk_layers

# Global route with the platform's adjustment, around the reserved tracks' blockages
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Global route before repair"
puts [report_timing_figures {slow fast shift_slow shift_fast}]

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair antennas; the kit states no antenna rules, so this finds nothing unless the rules change
if {[check_antennas] > 0} {
    repair_antennas
    check_antennas
}

# Keep the clock nets above the leaf level on the clock layers in detailed routing too: drop their guides on
# lower layers, but for those at their pins. The global router leaves a few such guides between pins that lie
# close together, and the detailed router would run wires along them.
set dropped 0
foreach net $trunk_nets {
    set pins [lmap iterm [$net getITerms] { $iterm getBBox }]
    foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] >= $clock_low} continue
        set box [$guide getBox]
        set at_pin 0
        foreach pin $pins {
            if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
                set at_pin 1
                break
            }
        }
        if {!$at_pin} {
            odb::dbGuide_destroy $guide
            incr dropped
        }
    }
}
puts "route: $dropped lower guides of clock nets above the leaf level dropped"

write_db $results/grouted.odb
puts "Global route summary"
puts [report_timing_figures {slow fast shift_slow shift_fast}]
puts [report_clock_figures {slow fast}]

if {[info exists ::env(FLOW_GLOBAL_ONLY)] && $::env(FLOW_GLOBAL_ONLY)} { exit }

# Route in detail only with timing nearly met on the global routes
set period [get_property [lindex [get_clocks clk] 0] period]
if {[worst_slack -max] < -0.02 * $period || [worst_slack -min] < -0.02 * $period} {
    error "route: timing is not nearly met at global route, so detailed routing is left out"
}
detailed_route -output_drc $results/route_drc.rpt -top_routing_layer M7 -drc_report_iter_step 5 -verbose 1

# Count the shapes of a net below the clock layers that lie farther than the access reach from all its pins
proc low_shapes {net low reach} {
    set pins [lmap iterm [$net getITerms] { $iterm getBBox }]
    foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set count 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level >= $low} continue
            set near 0
            foreach pin $pins {
                if {[$shape xMin] >= [$pin xMin] - $reach && [$shape xMax] <= [$pin xMax] + $reach &&
                    [$shape yMin] >= [$pin yMin] - $reach && [$shape yMax] <= [$pin yMax] + $reach} {
                    set near 1
                    break
                }
            }
            if {!$near} { incr count }
        }
    }
    return $count
}

# Route again, on the clock layers alone, each clock net above the leaf level that the router took below them
# away from its pins. The router changes an M6 track with a short jog on M5 and M4 where M7 is taken, and that
# breaks the clock layer rule; limited to the clock layers it takes M7 or another track, and pin access stays
# open to it.
set access_reach [expr {int(1.0 * [$block getDefUnits])}]
set strays [lsearch -all -inline -not -exact [lmap net $trunk_nets { expr {[low_shapes $net $clock_low $access_reach] ? $net : ""} }] ""]
puts "route: [llength $strays] clock nets above the leaf level below the clock layers away from their pins"
if {[llength $strays]} {
    foreach net $strays {
        puts "route: [$net getName] routed again on $clock_trunk_layers"
        odb::dbWire_destroy [$net getWire]
    }
    global_route -start_incremental
    global_route -end_incremental
    foreach net $strays {
        set pins [lmap iterm [$net getITerms] { $iterm getBBox }]
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] >= $clock_low} continue
            set box [$guide getBox]
            set at_pin 0
            foreach pin $pins {
                if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
                    set at_pin 1
                    break
                }
            }
            if {!$at_pin} { odb::dbGuide_destroy $guide }
        }
    }
    lassign [split $clock_trunk_layers -] clock_bottom clock_top
    detailed_route -output_drc $results/route_drc_clock.rpt -bottom_routing_layer $clock_bottom -top_routing_layer $clock_top \
        -drc_report_iter_step 5 -verbose 1
    set left [lsearch -all -inline -not -exact [lmap net $strays { expr {[low_shapes $net $clock_low $access_reach] ? [$net getName] : ""} }] ""]
    if {[llength $left]} {
        error "route: still below the clock layers away from their pins: $left"
    }
}
check_antennas
write_db $results/routed.odb

# Summarize on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/routed.spef
read_spef $results/routed.spef
puts "Routing summary"
puts "route: [detailed_route_num_drvs] violations"
puts [report_timing_figures {slow fast shift_slow shift_fast}]
puts [report_clock_figures {slow fast}]

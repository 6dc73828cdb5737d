# Floorplan of fte

source flow/settings.tcl
set_thread_count $threads

# Read the kit and the netlist
read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
foreach library $::env(FLOW_LIBS) {
    read_liberty $library
}
read_verilog $results/synth.v
link_design $top
read_sdc constraints/func.sdc
source flow/parasitics.tcl

# Set the outline, rows and tracks
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

source flow/macros.tcl
source flow/pins.tcl

# Place taps and end caps, with the rows stopping one halo short of every macro
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/power_grid.tcl
source flow/rules.tcl
source flow/scan_swap.tcl

# Save for placement, and as DEF for the open tools
write_db $results/floorplan.odb
write_def $results/floorplan.def

# Summarize the area with padding counted
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set padded_area 0.0
set macro_area 0.0
set padded {}
foreach master $padded_masters {
    dict set padded $master 1
}
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $padded [$master getName]]} {
        set padded_area [expr {$padded_area + 2 * $padding_sites * $site_width * [$master getHeight] / double($dbu)}]
    }
}
puts "Floorplan summary"
puts [format "  die              %.2f x %.2f um" $die_width $die_height]
puts [format "  core area        %.1f um2" $core_area]
puts [format "  standard cells   %.1f um2, padding %.1f um2" $cell_area $padded_area]
puts [format "  macros           %.1f um2" $macro_area]
puts [format "  utilization      %.1f %% with padding (target %.0f %%)" \
    [expr {100 * ($cell_area + $padded_area + $macro_area) / $core_area}] [expr {100 * $utilization_target}]]

# Give the 2:1 outline that this netlist asks for at the target, with the height in whole rows and the width in
# whole sites. The taps follow the outline, so the figure settles after one more floorplan.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set needed_core [expr {($cell_area + $padded_area + $macro_area) / $utilization_target}]
set needed_height [expr {(6 * $core_margin + sqrt(4 * $core_margin * $core_margin + 8 * $needed_core)) / 4}]
set needed_height [expr {ceil($needed_height / $row_height - 1e-6) * $row_height}]
set needed_width [expr {ceil(2 * $needed_height / $site_width - 1e-6) * $site_width}]
puts [format "  outline at %.0f %%  %.2f x %.2f um" [expr {100 * $utilization_target}] $needed_width $needed_height]

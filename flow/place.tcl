# Placement of fte

source flow/settings.tcl
set_thread_count $threads

# Read the libraries and the floorplan
foreach library $::env(FLOW_LIBS) {
    read_liberty $library
}
read_db $results/floorplan.odb
read_sdc constraints/func.sdc
source flow/placement_clock.tcl
source flow/parasitics.tcl
set_dont_use $::env(FLOW_LAYOUT_DONT_USE)
source flow/rules.tcl

# Global placement, timing driven, with the clocks ideal. The density is held just above the overall utilization,
# so that the band between the macro rows stays under its limit while timing still pulls cells together.
global_placement -timing_driven -density $place_density -random_seed 1

source flow/scan_stitch.tcl

# Give every tied pin its own tie cell, buffer the ports, and repair slew, capacitance and fanout
repair_tie_fanout
buffer_ports
repair_design

# Repair setup on the estimated wires, leaving hold to the clock tree stage
estimate_parasitics -placement
repair_timing -setup
global_connect

# Legalize
detailed_placement
check_placement -verbose

# Save for the clock tree stage, and as DEF for the open tools
write_db $results/placed.odb
write_def $results/placed.def

# Summarize
estimate_parasitics -placement
puts "Placement summary"
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

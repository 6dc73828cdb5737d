# Timing of a placed design at the slow corner

source flow/settings.tcl
set_thread_count $threads
set mode $::env(FLOW_MODE)

# Read the libraries, the placed design and the mode's constraints
foreach library $::env(FLOW_LIBS) {
    read_liberty $library
}
read_db $results/placed.odb
read_sdc constraints/$mode.sdc
if {$mode eq "func"} { source flow/placement_clock.tcl }
source flow/parasitics.tcl
estimate_parasitics -placement

# Group paths by interface
group_path -name ingress -from [get_ports {ing_*}]
group_path -name egress -to [get_ports {egr_*}]
group_path -name macro_read -from [get_cells -filter "ref_name == $macro_master"]
group_path -name macro_write -to [get_cells -filter "ref_name == $macro_master"]

# Report the worst paths of each group
set report $results/timing_$mode.txt
puts "Timing summary, $mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

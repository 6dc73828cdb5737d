# Worst setup path of each endpoint at the slow corner

source flow/settings.tcl
set_thread_count 4
set database $::env(PATHS_DATABASE)
set out $::env(PATHS_OUT)
set slack_limit [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 60}]

# Load the slow corner alone, with routed parasitics where the database has them
define_corners slow
foreach library $::env(FLOW_LIBS) {
    read_liberty -corner slow $library
}
read_db $database
source flow/parasitics.tcl

# Time with the built tree unless the database is from before it
set ideal [expr {[info exists ::env(PATHS_IDEAL)] && $::env(PATHS_IDEAL)}]
if {!$ideal} { set ::clock_tree_built 1 }
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
} elseif {[info exists ::env(PATHS_GLOBAL_ROUTE)] && $::env(PATHS_GLOBAL_ROUTE)} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Write one line an endpoint: slack, data arrival, startpoint and endpoint
puts "paths: [expr {$ideal ? {ideal} : {propagated}}] clocks, worst setup slack [format %.1f [worst_slack -max]] ps"
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack_limit]
set file [open $out w]
puts $file "slack\tarrival\tstart\tend"
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $file [format "%.1f\t%.1f\t%s\t%s" [get_property $path slack] [get_property $path arrival] $start $end]
}

# Add the worst path launched by each macro, which the table of endpoints shows only where it is the worst there
set macros [get_cells -filter "ref_name == $macro_master"]
foreach macro $macros {
    set path [lindex [find_timing_paths -path_delay max -from $macro -group_path_count 1] 0]
    if {$path eq ""} { error "paths: no timed path from [get_full_name $macro]" }
    set end [get_full_name [get_property $path endpoint]]
    puts $file [format "%.1f\t%.1f\t%s\t%s" [get_property $path slack] [get_property $path arrival] [get_full_name $macro]/read $end]
}
close $file
puts "paths: [llength $paths] endpoints with slack below $slack_limit ps and [llength $macros] macro reads written to $out"

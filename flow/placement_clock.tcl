# Placement clock of the level

# Time the ideal clock as the tree will: a setup uncertainty that holds the tree's skew and clock derate, and the
# macros' clock pins ahead by their early tap
if {$placement_setup_uncertainty > 0} {
    set_clock_uncertainty -setup $placement_setup_uncertainty [get_clocks clk]
    puts "placement clock: setup uncertainty $placement_setup_uncertainty ps on clk"
}
if {$placement_macro_lead > 0} {
    set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "is_register_clock == true"]
    set_clock_latency [expr {-$placement_macro_lead}] $macro_clock_pins
    puts "placement clock: [llength $macro_clock_pins] macro clock pins $placement_macro_lead ps early"
}

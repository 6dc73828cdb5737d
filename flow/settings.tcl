# Layout settings of fte

# Design and kit
set top $::env(FLOW_TOP)
set results $::env(FLOW_RESULTS)
set platform $::env(FLOW_PLATFORM)
set site asap7sc7p5t
set threads 8
set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "fte"}]

# Outline by level: a 2:1 die, long axis west to east, sized from the level's first synthesis for 63% utilization.
# The ECO and the grade keep the outline of fte.
set die_width [dict get {fte 224.0 fte_eco1 224.0 fte_1600 224.0 fte_c2 167.94 fte_eco2 224.0 fte_1600_eco2 224.0 fte_c2_eco2 167.94} $level]
set die_height [dict get {fte 112.0 fte_eco1 112.0 fte_1600 112.0 fte_c2 83.97 fte_eco2 112.0 fte_1600_eco2 112.0 fte_c2_eco2 83.97} $level]
set core_margin 1.08
set utilization_target 0.63
set band_utilization_limit 0.65

# Macro rows: facing pairs along the north and south edges, then the middle gap for the clock entry
set macro_master fakeregfile_64x64
set macro_channel 15.0
set macro_middle_gap 14.0
set macro_halo 1.0

# Pins
set pin_layer_west_east M4
set pin_layer_north M5

# Power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.376
set strap_m8_width 1.6
set strap_m8_pitch 5.4
set strap_m9_width 1.6
set strap_m9_pitch 10.752
set macro_strap_pitch 1.024
set macro_strap_margin 0.4

# Manufacturability rules
set clock_trunk_layers M6-M7
set reserved_track_layer M7
set reserved_track_period 4
set padded_pin_count 5
set padding_sites 1

# Routing layers
set signal_layers M2-M7
set supply_layers {M8 M9}

# Placement
set tap_distance 25
# Global placement density by level, just above the starting utilization. The derivative's macros stand in the
# middle of its length only, so a lower density spreads its cells into the strips and keeps its band under the limit.
set place_density [dict get {fte 0.66 fte_eco1 0.66 fte_1600 0.66 fte_c2 0.64 fte_eco2 0.66 fte_1600_eco2 0.66 fte_c2_eco2 0.64} $level]
set scan_chains_core 16

# Placement timing before the tree, by level: the setup uncertainty on clk in ps (0 keeps the constraints' own)
# and the early tap's lead at the macros' clock pins in ps. The 1.45 GHz levels were closed without them.
set placement_setup_uncertainty [dict get {fte 0 fte_eco1 0 fte_1600 60 fte_c2 0 fte_eco2 0 fte_1600_eco2 60 fte_c2_eco2 0} $level]
set placement_macro_lead [dict get {fte 0 fte_eco1 0 fte_1600 60 fte_c2 0 fte_eco2 0 fte_1600_eco2 60 fte_c2_eco2 0} $level]

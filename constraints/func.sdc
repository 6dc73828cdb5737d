# Functional mode of fte

source /opt/signoff/sdc.tcl

# Core and time-base clocks, asynchronous to each other. The core period comes from the level's build and
# sign-off settings (689.65 ps for fte, 625.0 ps for the 1.6 GHz grade).
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name tb_clk -period 3200 [get_ports tb_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan and test logic off: both pins are 0 in normal operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file has only a typical view, so its own delays get 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set egress [get_ports {egr_block[*] egr_valid[*] egr_slot[*] egr_cal[*]}]
set_load 2 [all_inputs]
set_load 2 [get_ports {scan_out[*]}]
set_load 10 $egress

# West edge
set core [at_mean_arrival clk]
set ingress [get_ports {ing_block[*] ing_valid[*] ing_slot[*] ing_cal[*]}]
set_input_delay {*}$core -max 275 $ingress
set_input_delay {*}$core -min 0 $ingress

# East edge
set_output_delay {*}$core -max 345 $egress
set_output_delay {*}$core -min 0 $egress

# North edge, core chains
set core_share [expr {0.4 * $core_period}]
set core_chains [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { format {scan_in[%d]} $chain }]
set core_chain_ends [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { format {scan_out[%d]} $chain }]
set north_inputs [get_ports [concat $core_chains scan_en test_mode]]
set_input_delay {*}$core -max $core_share $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max $core_share [get_ports $core_chain_ends]
set_output_delay {*}$core -min 0 [get_ports $core_chain_ends]

# North edge, time base and its chain
set time_base [at_mean_arrival tb_clk]
set time_base_share [expr {0.4 * 3200}]
set_input_delay {*}$time_base -max $time_base_share [get_ports {tb_strobe scan_in[16]}]
set_input_delay {*}$time_base -min 0 [get_ports {tb_strobe scan_in[16]}]
set_output_delay {*}$time_base -max $time_base_share [get_ports {scan_out[16]}]
set_output_delay {*}$time_base -min 0 [get_ports {scan_out[16]}]

# Reset inputs
# Both resets assert asynchronously and release through their own synchronizers, so each is bounded by one period
# of the clock that it resets and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 3200 -from [get_ports tb_rst_n]
set_false_path -hold -from [get_ports tb_rst_n]

# Snapshot handshake
# The request crosses into clk through three synchronizer stages and the acknowledge returns through two, so each
# is bounded by one period of its destination clock and has no hold check.
set request [get_cells -regexp {u_snapshot_sync\.request(\$.*)?}]
set_max_delay -ignore_clock_latency $core_period -from $request -to [get_clocks clk]
set_false_path -hold -from $request -to [get_clocks clk]
set acknowledge [get_cells -regexp {u_snapshot_sync\.request_seen(\$.*)?}]
set_max_delay -ignore_clock_latency 3200 -from $acknowledge -to [get_clocks tb_clk]
set_false_path -hold -from $acknowledge -to [get_clocks tb_clk]

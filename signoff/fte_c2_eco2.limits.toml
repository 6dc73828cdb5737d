# hardhack-fte, level fte_c2_eco2: the two-column derivative (fte_c2) repaired, the specification's limits, the same as fte_c2's
kind = "block"
kit = "asap7"
# about 40,000 cells estimated at two test columns, given at twice that to allow for synthesis settings
cells = 80000

[limits]
# static drop per rail
ir_drop_pct = 2

[routing]
# signals on M1 to M7, M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# each SRAM macro taken as 1.5 mW; the command adds this to the macro's own Liberty power
macro_mw.fakeregfile_64x64 = 1.5

# core clock, 1.45 GHz at SS with OCV, hold also at FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.68965
uncertainty_ns = [0.008, 0.020]

# time base, 312.5 MHz, asynchronous to clk
[[timing.clock]]
name = "tb_clk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.020]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# west edge: the shim demux abuts it
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.275]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# east edge: the mux sits across a channel
[[timing.port]]
name = "egr_*"
modes = ["func"]
output_ns = [0.0, 0.345]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# north edge: strobe, test and scan ports
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# egress throughput on the sustained workload: four 66b blocks per cycle at 1.45 GHz
[[goal]]
figure = "bench_throughput_gbps"
min = 371

# payload under test on the sustained workload: two columns at 1.45 G blocks/s, 185.6 Gb/s
[[goal]]
figure = "bench_tested_gbps"
min = 185

# tested lanes dropped for want of a column on the sustained workload
[[goal]]
figure = "bench_overflow_lanes"
max = 0

# west to east latency, the same for every block
[[goal]]
figure = "bench_latency_cycles"
max = 11

# outline fixed at RTL freeze: a 167.94 x 83.97 um die, 2:1 west to east, sized for 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 14102

# hardhack-fte, level fte_1600_eco2: the 1.6 GHz grade (fte_1600) repaired, the specification's limits, the same as fte_1600's
kind = "block"
kit = "asap7"
# about 80,000 cells planned at four test columns, given at twice that to allow for synthesis settings
cells = 160000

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

# core clock of the grade, 1.6 GHz at SS with OCV, hold also at FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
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

# egress throughput on the sustained workload: four 66b blocks per cycle at 1.6 GHz
[[goal]]
figure = "bench_throughput_gbps"
min = 409.4

# west to east latency, the same for every block
[[goal]]
figure = "bench_latency_cycles"
max = 11

# the grade keeps the outline of fte: a 224 x 112 um die, 2:1 west to east
[[goal]]
figure = "die_area_um2"
max = 25088

include = "signoff/fte_c2_eco2.limits.toml"
design = "build/fte_c2_eco2/design.json"

[vars]
layout = "build/fte_c2_eco2/flow"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "689.65" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/fte_c2_eco2/tb/models/fakeregfile_64x64.sv"]

# Statistics counters at saturation: the bit-error runs are short enough for coverage and mutants
[[extra_bench]]
top = "fte_saturation_tb"
files = ["build/fte_c2_eco2/tb/models/fakeregfile_64x64.sv", "build/fte_c2_eco2/tb/models/icg_model.sv", "build/fte_c2_eco2/tb/fte_saturation_tb.sv"]
plusargs = ["+test=bit_errors"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot_sync.request"]
stages = 3
reason = "snapshot request, a four-phase handshake level from tb_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot_sync.request_seen"]
stages = 2
reason = "snapshot acknowledge, the request level seen in clk and returned to tb_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "tb_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and releases through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "tb_rst_n"]
modes = ["shift"]
reason = "in test mode the resets bypass their synchronizers and come straight from the pins, held while patterns shift"

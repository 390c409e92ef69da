include = "signoff/fpk_top.limits.toml"
design = "design.json"
patience = 3

[vars]
power_run = "workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[files]
synth = "build/synth/fpk_top.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[mode]]
name = "func_64g"
sdc = ["constraints/func_64g.sdc"]

[[mode]]
name = "func_32g"
sdc = ["constraints/func_32g.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# The specification budgets the scan ports only in scan_shift. In the
# functional modes they get the west port's core_clk budget, since each chain
# starts and ends on a core_clk flop.
[[timing.port]]
name = "scan_*"
modes = ["func_64g", "func_32g"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[power]
workload = "test=$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; scan_out is tied low in the RTL"

include = "signoff/demod.limits.toml"
design = "design.json"

# The build folder can be moved with -D build=FOLDER.
[vars]
build = "build/demod"

[files]
synth = "$build/synth/demod.v"
odb = "$build/eco/final.odb"
gds = "$build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "clk_core"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "aclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "aresetn"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
driver = "BUFx2_ASAP7_75t_R"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "sym_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 10

[[timing.port]]
name = "report_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 10

# Scan ports are stitched in the layout; until then scan_in reads nothing
# and scan_out is tied low in the RTL.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the flow's own odb scripts after synthesis"

[power]
workload = "case=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

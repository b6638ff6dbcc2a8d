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

# In functional mode the scan ports are held or unread, but they keep the
# tester's driver and load, and the budgets of the other clk_core ports.
[[timing.port]]
name = "scan_*"
driver = "BUFx2_ASAP7_75t_R"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.4]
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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "DLLx1 lockup latch where scan chain 15 passes from clk_quarter to aclk flops"

[[allow]]
what = "constant_output"
names = ["report_data[21]", "report_data[22]", "report_data[23]", "report_data[24]",
         "report_data[25]", "report_data[26]", "report_data[27]", "report_data[28]",
         "report_data[29]", "report_data[30]", "report_data[31]"]
reason = "bits 31:21 of the packet report are 0 by the interface specification"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and byte address bits 1:0 are ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_sync.first_stage_reg", "u_clock_reset.u_divider_sync.first_stage_reg"]
reason = "the modem reset enters through two-flop reset synchronizers on clk_core"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_clock_reset.u_axi_sync.first_stage_reg"]
reason = "the AXI reset enters through a two-flop reset synchronizer on aclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi_regs.request_reg", "u_config_regs.acknowledge_reg", "u_clock_reset.core_copy[0].u_copy.reset_reg"]
reason = "request toggle to clk_core, acknowledge toggle and modem reset back to aclk, each through sync_bit"

[[crossing]]
scheme = "other"
from = ["u_axi_regs.request_address[7]_reg"]
to = ["scan_out[15]"]
modes = ["func"]
reason = "chain 15 ends on this aclk register in the order that the tree stage gives the chains, and its scan_out is sampled by the tester in shift mode only, so the functional SDC's clk_core budget on the port carries no data"

[[crossing]]
scheme = "qualified"
from = ["u_axi_regs.request_data[*]_reg", "u_axi_regs.request_strobe[*]_reg",
        "u_axi_regs.request_address[*]_reg", "u_axi_regs.request_write_reg"]
reason = "held from the request toggle until the acknowledge, and read on clk_core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.response_data[*]_reg"]
to = ["u_axi_regs.s_axi_rdata[*]_reg"]
reason = "held from the acknowledge toggle, and read on aclk only after the synchronized acknowledge"

[power]
workload = "case=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# ----------------------------------------------------------------------------
# Release 1.3 goals
# ----------------------------------------------------------------------------
# Release targets beside the specification's. The cell bound is 117,500
# plus the fixed count of spare and spare tie cells (145 clusters of 13
# spares and 4 tie cells), and the hold bound leaves a top level that times
# the block flat the 4 to 6 ps that it reads worse than the block alone.
[[goal]]
figure = "placed_cells"
max = 119965

[[goal]]
figure = "power_mw"
max = 79.0

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.006

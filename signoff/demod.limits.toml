# Botevgrad-DEMOD sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"
cells = 104000                 # twice the estimate of 52,000 standard cells

[limits]
ir_drop_pct = 2                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # supply mesh on M8 and M9

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_64x256 = 2.5
fakeregfile_128x64 = 1.5

# Clocks by mode; setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 3.556
uncertainty_ns = [0.008, 0.107]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets by interface, functional mode
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "report_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: 16 channels at 2 Msym/s each
[[goal]]
figure = "bench_msym_per_s"
min = 32.0

# Outline at RTL freeze: 54% starting utilization of the frozen netlist,
# die 179.44 um by 231.93 um (about 1.3:1, long west edge)
[[goal]]
figure = "die_area_um2"
max = 41618

# ============================================================================
# demod_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan clock muxes on the functional clocks and the
# clock gates' test enable low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# clk_core and its divided clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 888.9 [get_ports clk_core]

# The divided clocks are clk_core pulses passed by the two clock gates, so
# they are created on the gate outputs with clk_core as their source.
create_generated_clock -name clk_half -source [get_ports clk_core] \
  -master_clock clk_core -edges {1 2 5} \
  [get_pins u_clock_reset/u_half_gate/u_cell/GCLK]
create_generated_clock -name clk_quarter -source [get_ports clk_core] \
  -master_clock clk_core -edges {1 2 9} \
  [get_pins u_clock_reset/u_quarter_gate/u_cell/GCLK]

set_clock_uncertainty -setup 27  [get_clocks clk_core]
set_clock_uncertainty -setup 53  [get_clocks clk_half]
set_clock_uncertainty -setup 107 [get_clocks clk_quarter]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_half clk_quarter}]

# ----------------------------------------------------------------------------
# aclk
# ----------------------------------------------------------------------------
create_clock -name aclk -period 1777.8 [get_ports aclk]

set_clock_uncertainty -setup 53 [get_clocks aclk]
set_clock_uncertainty -hold  8  [get_clocks aclk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist at the typical corner only, so they carry twice the
# standard derate at every corner.
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Sample bus (clk_core)
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]
set sample_ports [get_ports {sample_i* sample_q* sample_channel* sample_valid}]
set_input_delay {*}$core_outside -max 355 $sample_ports
set_input_delay {*}$core_outside -min 0   $sample_ports

# ----------------------------------------------------------------------------
# Symbol bus and packet report (clk_core)
# ----------------------------------------------------------------------------
set record_ports [get_ports {sym_* report_*}]
set_output_delay {*}$core_outside -max 400 $record_ports
set_output_delay {*}$core_outside -min 0   $record_ports

# ----------------------------------------------------------------------------
# AXI4-Lite (aclk)
# ----------------------------------------------------------------------------
set axi_outside [at_mean_arrival aclk]
set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi_outside -max 890 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 890 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Scan ports (clk_core)
# ----------------------------------------------------------------------------
# In functional mode the tester holds scan_in and leaves scan_out unsampled,
# and the scan enable case keeps scan_in off every capture path. The scan
# ports still get the budgets of the other clk_core ports, 355 ps on the
# inputs as on the sample bus and 400 ps on the outputs as on the symbol
# bus, so that no port of the block is left with an empty budget and the
# hold repairs time their wires as in shift mode.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$core_outside -max 355 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 400 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set_input_delay -clock clk_core 0 [get_ports rst_n]
set_input_delay -clock aclk     0 [get_ports aresetn]

# rst_n and aresetn are asserted from outside at any time and enter only
# through two-flop synchronizers. Their wire to the first stage is bounded
# by one clk_core period and has no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# ----------------------------------------------------------------------------
# aclk crossings
# ----------------------------------------------------------------------------
# aclk is asynchronous to the modem clocks. Request and acknowledge cross
# through sync_bit, and the held address, data and response registers are
# stable for at least two receiving clock edges before they are read, so
# every crossing is bounded by one clk_core period and has no hold check.
set_max_delay 888.9 -ignore_clock_latency \
  -from [get_clocks aclk] -to [get_clocks {clk_core clk_half clk_quarter}]
set_false_path -hold \
  -from [get_clocks aclk] -to [get_clocks {clk_core clk_half clk_quarter}]

# The modem reset and the acknowledge cross back the same way.
set_max_delay 888.9 -ignore_clock_latency \
  -from [get_clocks {clk_core clk_half clk_quarter}] -to [get_clocks aclk]
set_false_path -hold \
  -from [get_clocks {clk_core clk_half clk_quarter}] -to [get_clocks aclk]

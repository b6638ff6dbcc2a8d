# ============================================================================
# cts_repair.tcl : timing repair on the balanced trees
# ============================================================================
source flow/load.tcl
source flow/pnr_report.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The SDC is read again with the tree in place, so the port delays count
# from the mean register latency of each clock.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report $stage_dir/clocks_built.rpt {clk_core clk_half clk_quarter aclk} \
  {{clk_core clk_half} {clk_core clk_quarter} {clk_half clk_quarter}}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS) \
  -max_utilization $::env(REPAIR_UTILIZATION)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
  -max_utilization $::env(REPAIR_UTILIZATION)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_connect
write_db $stage_dir/func_repaired.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
design_report $stage_dir/design.rpt
clock_report $stage_dir/clocks.rpt {clk_core clk_half clk_quarter aclk} \
  {{clk_core clk_half} {clk_core clk_quarter} {clk_half clk_quarter}}
timing_report $stage_dir {clk_core clk_half clk_quarter aclk}

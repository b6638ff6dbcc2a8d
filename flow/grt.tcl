# ============================================================================
# grt.tcl : global routing and repair on routed parasitics
# ============================================================================
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/pnr_report.tcl

set_dont_use $::env(DONT_USE)
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Case analysis holds scan_en constant, so no earlier repair buffers its
# 16,578 loads, and the router spends most of its time on that one net.
# The case is lifted for one electrical repair and set again after it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# ----------------------------------------------------------------------------
# Layer adjustments
# ----------------------------------------------------------------------------
foreach {layer adjustment} $::env(GRT_LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $stage_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set summary [open $stage_dir/before_repair.rpt w]
puts $summary "setup at SS (WNS TNS endpoints) [pair_slack * * max ss]"
puts $summary "hold at FF (WNS TNS endpoints)  [pair_slack * * min ff]"
close $summary

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS) \
  -max_utilization $::env(REPAIR_UTILIZATION)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
  -max_utilization $::env(REPAIR_UTILIZATION)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
check_placement

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF carries no antenna rules, so this check has
# nothing to measure and its count is no proof of a clean layout.
check_antennas -report_file $stage_dir/antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_connect
write_guides $stage_dir/route.guide
write_db $stage_dir/grt.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
design_report $stage_dir/design.rpt
clock_report $stage_dir/clocks.rpt {clk_core clk_half clk_quarter aclk} \
  {{clk_core clk_half} {clk_core clk_quarter} {clk_half clk_quarter}}
timing_report $stage_dir {clk_core clk_half clk_quarter aclk}

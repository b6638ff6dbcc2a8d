# ============================================================================
# shift_hold.tcl : hold repair of the scan shift paths after the tree
# ============================================================================
# The functional SDC holds scan_en low by case analysis, so the repairs of
# the tree stage see no path from a flop to the scan input of the next flop
# on its chain. This step reads the shift SDC on the repaired tree and
# repairs hold in shift mode, where scan_clk reaches every flop through the
# scan clock muxes. Setup in shift mode has a 10 ns period and is not
# repaired here.
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source flow/pnr_report.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

estimate_parasitics -placement
set before [pair_slack * * min ff]

unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_PS) \
  -max_utilization $::env(REPAIR_UTILIZATION)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
check_placement

estimate_parasitics -placement
set after [pair_slack * * min ff]
set setup [pair_slack * * max ss]
set report [open $::env(STAGE_DIR)/shift_hold.rpt w]
puts $report "shift mode, placement parasitics (WNS ps, TNS ps, endpoints)"
puts $report "hold at FF before repair  $before"
puts $report "hold at FF after repair   $after"
puts $report "setup at SS after repair  $setup"
close $report
puts "shift_hold: hold at FF before $before, after $after; setup at SS $setup"
report_checks -path_delay min -corner ff -group_path_count 4 -format full_clock_expanded \
  > $::env(STAGE_DIR)/shift_hold_ff.rpt

global_connect
write_db $::env(STAGE_DIR)/cts.odb

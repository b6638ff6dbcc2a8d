# ============================================================================
# eco_shift.tcl : shift-mode hold repair on the routed database
# ============================================================================
# The last shift-mode hold repair runs after the tree, on placement
# parasitics, and the closure build missed shift hold at FF by 0.2 ps on a
# path that it had judged clean. This session reads the routed database
# with the shift SDC and the extracted parasitics of the detailed route and
# repairs shift-mode hold there. It neither legalizes nor routes: it writes
# the database and the names of the cells that it added or resized, and
# flow/eco.tcl treats those as new, so that their nets are legalized and
# routed with its own repairs.
source flow/load.tcl

# Parasitics, then the constraints, then the parasitics again, in the order
# of the sign-off timing check. The SDC sets the port budgets against the
# mean register clock arrival at the time it is read, so read ahead of the
# SPEF a port path came out 4 ps better than sign-off's (hold at FF +9.9
# against +5.6 ps). The second read reaches the nets whose models the SDC's
# arrival query fixed.
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
source flow/pnr_report.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set hold_ff_before [pair_slack * * min ff]
set hold_ss_before [pair_slack * * min ss]
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  > $stage_dir/shift_hold_ff_before.rpt

unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN_PS) \
  -max_utilization $::env(REPAIR_UTILIZATION)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && \
      [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  lappend changed $name
}
set out [open $stage_dir/shift_cells.txt w]
foreach name $changed {
  puts $out $name
}
close $out

set hold_ff_after [pair_slack * * min ff]
set hold_ss_after [pair_slack * * min ss]
set setup_ss_after [pair_slack * * max ss]
set report [open $stage_dir/eco_shift.rpt w]
puts $report "shift mode, extracted parasitics of the detailed route (WNS ps, TNS ps, endpoints)"
puts $report "before  hold at FF $hold_ff_before  hold at SS $hold_ss_before"
puts $report "after   hold at FF $hold_ff_after  hold at SS $hold_ss_after  setup at SS $setup_ss_after"
puts $report "cells added or resized [llength $changed]"
close $report
puts "eco_shift: hold at FF $hold_ff_before -> $hold_ff_after, [llength $changed] cells added or resized"

write_db $stage_dir/shift_repaired.odb

# ============================================================================
# eco_swap.tcl : threshold-voltage swaps and final views
# ============================================================================
source flow/load.tcl

# Parasitics, then the constraints, then the parasitics again, in the order
# of the sign-off timing check. The SDC sets the port budgets against the
# mean register clock arrival at the time it is read, so read ahead of the
# SPEF a port path came out 4 ps better than sign-off's (hold at FF +9.9
# against +5.6 ps). The second read reaches the nets whose models the SDC's
# arrival query fixed. The SPEF is the repair session's: a swap keeps the
# footprint and pins, so the wires and that SPEF stay valid.
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
source flow/pnr_report.tcl

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------
source flow/vt_swap.tcl
set setup_swaps [vt_swap $::env(ECO_SWAP_ROUNDS) $::env(ECO_HOLD_GUARD_PS)]
set slew_swaps  [slew_swap]

set summary [open $stage_dir/eco.rpt a]
puts $summary "cells to SLVT for setup $setup_swaps, for slew $slew_swaps"
puts $summary "after   setup at SS [pair_slack * * max ss]  hold at FF [pair_slack * * min ff]"
close $summary

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
set fill_cells {}
foreach cell $::env(FILL_CELLS) {
  foreach vt $::env(VT_TAGS) {
    lappend fill_cells [regsub {_[A-Z]+$} $cell _$vt]
  }
}
write_db $stage_dir/final.odb
write_verilog -remove_cells $fill_cells $stage_dir/final.v
write_def $stage_dir/final.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
design_report $stage_dir/design.rpt
clock_report $stage_dir/clocks.rpt {clk_core clk_half clk_quarter aclk} \
  {{clk_core clk_half} {clk_core clk_quarter} {clk_half clk_quarter}}
timing_report $stage_dir {clk_core clk_half clk_quarter aclk}

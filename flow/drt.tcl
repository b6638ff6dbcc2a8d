# ============================================================================
# drt.tcl : detailed routing, fill, extraction and final views
# ============================================================================
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/pnr_report.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -droute_end_iter $::env(DRT_END_ITERATION) \
  -output_drc $stage_dir/drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

check_antennas -report_file $stage_dir/antennas.rpt
write_db $stage_dir/routed.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each threshold voltage has its own implant, and the filler placer fills a
# gap only with cells of the implant beside it, so every filler and decap
# is offered in each flavour of the netlist.
set fill_cells {}
foreach cell $::env(FILL_CELLS) {
  foreach vt $::env(VT_TAGS) {
    lappend fill_cells [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement $fill_cells
global_connect
check_placement

write_db $stage_dir/final.odb
write_verilog -remove_cells $fill_cells $stage_dir/final.v
write_def $stage_dir/final.def

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The views are written first, because extract_parasitics rewrites every
# wire as ordered paths and drops the router's patches. The kit has one set
# of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef -corner ss $stage_dir/final.spef
read_spef -corner ff $stage_dir/final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
design_report $stage_dir/design.rpt
clock_report $stage_dir/clocks.rpt {clk_core clk_half clk_quarter aclk} \
  {{clk_core clk_half} {clk_core clk_quarter} {clk_half clk_quarter}}
timing_report $stage_dir {clk_core clk_half clk_quarter aclk}

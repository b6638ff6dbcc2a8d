# ============================================================================
# handoff_model.tcl : Liberty timing model of one mode and corner
# ============================================================================
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source scripts/annotation.tcl

set corner $::env(CORNER)
if {$corner ni {ss ff}} {
  error "corner '$corner' is neither ss nor ff"
}
set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "mode '$mode' is neither func nor shift"
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------
# A session with both corners loaded gives the FF model the SS
# clock-to-output, so each corner is written from its own session.
define_corners $corner
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT)

read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Scan controls in shift
# ----------------------------------------------------------------------------
# The shift SDC holds scan_en and scan_mode by case analysis, which would
# leave both without arcs. Here scan_en is timed against scan_clk, as it
# switches between shift and capture. scan_mode reaches only the four clock
# muxes, so their functional inputs are disabled in its place, and each
# select gets the checks of a clock gate (stable from the rise of scan_clk
# to its fall), the rule for changing scan_mode with scan_clk low.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_mode scan_en}]
  set muxes [get_cells u_clock_reset/u_*_mux/u_cell]
  if {[llength $muxes] != 4} {
    error "[llength $muxes] clock muxes, not 4"
  }
  set_disable_timing -from A1 -to Y $muxes
  foreach mux [lmap cell $muxes {get_full_name $cell}] {
    set_data_check -rise_from $mux/B1 -to $mux/B2 -setup 0
    set_data_check -fall_from $mux/B1 -to $mux/B2 -hold 0
  }
}

# A SPEF from another netlist annotates almost nothing. Outputs without a
# load (the spare cells') carry no parasitics and are not counted, and up
# to 1% of the drivers may be left bare.
sta::with_output_to_variable before { report_parasitic_annotation }
read_spef $::env(SPEF)
if {![regexp {Found (\d+) unannotated drivers} $before -> drivers]} {
  error "no parasitic annotation count"
}
set bare [loaded_bare_drivers]
puts "handoff_model: $bare of $drivers drivers with a load without parasitics"
if {$bare > 0.01 * $drivers} {
  error "the SPEF leaves $bare of $drivers drivers without parasitics"
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
set design [[ord::get_db_block] getName]
set library [file rootname [file tail $::env(OUT_FILE)]]
write_timing_model -library_name $library -cell_name $design $::env(OUT_FILE).new
file rename -force $::env(OUT_FILE).new $::env(OUT_FILE)
puts "handoff_model: $::env(OUT_FILE)"

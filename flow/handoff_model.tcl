# ============================================================================
# handoff_model.tcl : Liberty timing model of the block at one corner
# ============================================================================
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set corner $::env(CORNER)
if {$corner ni {ss ff}} {
  error "corner '$corner' is neither ss nor ff"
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

# A SPEF from another netlist annotates almost nothing. Drivers without
# loads carry no parasitics, so up to 1% of the drivers may be left bare.
sta::with_output_to_variable before { report_parasitic_annotation }
read_spef $::env(SPEF)
sta::with_output_to_variable after { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $before -> drivers] ||
    ![regexp {Found (\d+) unannotated drivers} $after -> bare]} {
  error "no parasitic annotation count"
}
puts "handoff_model: $bare of $drivers drivers without parasitics"
puts $after
if {$bare > 0.01 * $drivers} {
  error "the SPEF leaves $bare of $drivers drivers without parasitics"
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT_FILE).new
file rename -force $::env(OUT_FILE).new $::env(OUT_FILE)
puts "handoff_model: $::env(OUT_FILE)"

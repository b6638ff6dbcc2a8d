# ============================================================================
# metal_eco_timing.tcl : slack through the touched nets, one corner
# ============================================================================
# A session holds one corner, because with both loaded a divided clock
# takes the slow corner's latency up to its divider at the fast one too.
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set corner $::env(CORNER)
define_corners $corner
set libs [dict get [dict create ss $::env(SS_LIBS) ff $::env(FF_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}
read_db $::env(INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The first session on a database extracts it, and the other reads the SPEF.
if {![file exists $::env(SPEF)]} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
}
read_spef -corner $corner $::env(SPEF)

# The SDC after the parasitics and the SPEF once more, in the order of the
# sign-off timing check, which sets the port budgets at the SDC read.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

# ----------------------------------------------------------------------------
# Slack through each net
# ----------------------------------------------------------------------------
proc worst {net side} {
  set paths [find_timing_paths -through $net -path_delay $side -corner $::corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  set slack 1e30
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return [format %.1f $slack]
}

set nets [open $::env(NETS)]
set out [open $::env(OUT) w]
foreach line [split [string trim [read $nets]] "\n"] {
  set name [lindex $line 0]
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    puts $out "$name absent absent"
    continue
  }
  puts $out "$name [worst $net max] [worst $net min]"
}
close $nets
close $out

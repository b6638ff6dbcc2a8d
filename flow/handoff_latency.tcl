# ============================================================================
# handoff_latency.tcl : port reference clock latency, one mode and corner
# ============================================================================
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source scripts/annotation.tcl

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------
# With both corners loaded a divided clock takes its SS latency at FF as
# well, so each corner has a session of its own.
set corner $::env(CORNER)
define_corners $corner
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# A SPEF from another netlist annotates almost nothing. Outputs without a
# load (the spare cells') carry no parasitics and are not counted, and up
# to 1% of the drivers may be left bare.
sta::with_output_to_variable before { report_parasitic_annotation }
read_spef $::env(SPEF)
if {![regexp {Found (\d+) unannotated drivers} $before -> drivers]} {
  error "no parasitic annotation count"
}
set bare [loaded_bare_drivers]
puts "handoff_latency: $bare of $drivers drivers with a load without parasitics"
if {$bare > 0.01 * $drivers} {
  error "the SPEF leaves $bare of $drivers drivers without parasitics"
}

# ----------------------------------------------------------------------------
# Clocks that the port budgets count from
# ----------------------------------------------------------------------------
set file [open $::env(SDC_FILE)]
set clocks [lsort -unique [regexp -all -inline -- {at_mean_arrival\s+\w+} [read $file]]]
close $file

# The flow SDC counts each budget from the clock arrival at the register
# that at_mean_arrival picks, late in a -max delay and early in a -min one.
# Both arrivals are read at that register, so the numbers time the ports
# exactly as the flow SDC does.
proc pin_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    lappend arrivals [[$paths next] arrival]
  }
  $paths finish
  if {![llength $arrivals]} {
    error "no $side clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$arrivals]]
}

set out [open $::env(OUT_FILE).new w]
foreach call $clocks {
  set clock [lindex $call 1]
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    error "$clock has no propagated latency"
  }
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  set early [pin_arrival $reference min]
  set late  [pin_arrival $reference max]
  puts $out [format "%s %.1f %.1f %.1f %s" $clock $mean $early $late [get_full_name $reference]]
  puts [format "handoff_latency: %s at %s, mean %.1f ps, at %s early %.1f ps and late %.1f ps" \
    $clock $corner $mean [get_full_name $reference] $early $late]
}
close $out
file rename -force $::env(OUT_FILE).new $::env(OUT_FILE)

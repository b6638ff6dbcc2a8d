# ============================================================================
# clock_figures.tcl : clock insertion and skew by domain and crossing
# ============================================================================

set out_dir $::env(OUT_DIR)
set parts   $out_dir/parts
set clocks  {clk_core clk_half clk_quarter aclk}
set related {clk_core clk_half clk_quarter}
set crossings {{clk_core clk_half} {clk_core clk_quarter} {clk_half clk_quarter}}

proc fail {reason} {
  puts "clock_figures: $reason"
  puts "CLOCK FIGURES FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Session: func mode at one corner
# ----------------------------------------------------------------------------
# A call with CORNER set measures one corner and writes its part. A call
# without it merges the parts below.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  if {$corner ni {ss ff}} {
    fail "corner '$corner' is neither ss nor ff"
  }
  foreach path [concat $::env(INPUT) $::env(SDC_FILE) $::env(SPEF)] {
    if {![file exists $path]} {
      fail "$path not found"
    }
  }

  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  source scripts/annotation.tcl
  define_corners $corner
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(INPUT)
  source $::env(PLATFORM_DIR)/setRC.tcl

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  # A SPEF written from another netlist annotates almost nothing, and the
  # nets left bare would time without wires. More than 1% of the drivers
  # left bare therefore stops the session. Outputs without a load (the
  # spare cells') have no wire and are not counted.
  sta::with_output_to_variable bare { report_parasitic_annotation }
  if {$::env(SPEF) eq ""} {
    estimate_parasitics -global_routing
  } else {
    read_spef $::env(SPEF)
  }
  if {![regexp {Found (\d+) unannotated drivers} $bare -> drivers] ||
      [catch {loaded_bare_drivers} unannotated]} {
    fail "no parasitic annotation count"
  }
  if {$unannotated > 0.01 * $drivers} {
    fail "$unannotated of $drivers drivers without parasitics"
  }
  puts "clock_figures: $unannotated of $drivers drivers without parasitics"

  if {[info procs ::clock_arrival::latencies] eq ""} {
    fail "$::env(SDC_FILE) did not load the clock arrival procedures"
  }

  # Latencies are taken as sign-off takes them, midway between early and
  # late. The divider and its synchronizer hang on the clk_core root ahead
  # of the trees and are left out.
  set flops      {}
  set rows       {}
  set root_sinks 0
  set sram_pins  {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set name [sta::get_full_name $pin]
      set time [expr {[dict get $corners $corner] * 1e12}]
      set is_root 0
      foreach pattern $::env(CLOCK_ROOT_SINKS) {
        if {[string match $pattern $name]} {
          set is_root 1
        }
      }
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
      } elseif {$is_root} {
        incr root_sinks
      } else {
        dict lappend flops $clock $time
      }
    }
  }

  dict for {clock times} $flops {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend rows [list domain $clock [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] \
      [format %.1f $mean] [format %.1f [tcl::mathfunc::max {*}$times]]]
  }
  lappend rows [list root_sinks $root_sinks]

  # SRAM clock pins
  # The latency list holds only clock pins that launch, so a write clock
  # pin is missing from it. Every SRAM clock pin is therefore read here,
  # at its rising edge where it launches nothing.
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] ni $::env(MACROS)} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ni $::env(SRAM_CLOCK_PINS)} continue
      set vertex [lindex [$pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      if {$edge eq ""} {
        set edge rise
      }
      dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
        set time [expr {[dict get $corners $corner] * 1e12}]
        lappend sram_pins [list $pin $clock [sta::get_full_name $pin] [format %.1f $time]]
      }
    }
  }

  # SRAM crossings
  # An SRAM clock pin takes part in a crossing when a register of the other
  # clock launches one of its macro's inputs or captures one of its outputs.
  foreach entry $sram_pins {
    lassign $entry pin clock name time
    set inputs [get_pins -of_objects [$pin instance] -filter "direction == input"]
    set others {}
    foreach other $related {
      if {$other eq $clock || [llength [get_clocks -quiet $other]] == 0} continue
      set into [find_timing_paths -from [get_clocks $other] -to $inputs -path_delay min_max]
      set from [find_timing_paths -from $pin -to [get_clocks $other] -path_delay min_max]
      if {[llength $into] || [llength $from]} {
        lappend others $other
      }
    }
    lappend rows [list sram $clock $name $time $others]
  }

  file mkdir $parts
  set part $parts/clock_$corner.txt
  set file [open $part.new w]
  puts $file [join $rows \n]
  close $file
  file rename -force $part.new $part
  puts "clock_figures: $corner written to $part"
  exit 0
}

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
set insertion_limits $::env(CLOCK_INSERTION_PS)
set skew_limit       $::env(CLOCK_SKEW_PS)
set problems {}
set domains  {}
set srams    {}
set root_sinks {}

foreach corner {ss ff} {
  set part $parts/clock_$corner.txt
  if {![file exists $part]} {
    lappend problems "no results at $corner (see its session log)"
    continue
  }
  set file [open $part]
  foreach row [split [string trim [read $file]] \n] {
    switch -- [lindex $row 0] {
      domain {
        lassign $row - clock count low mean high
        dict set domains $corner $clock [list $count $low $mean $high]
      }
      sram {
        lassign $row - clock name time others
        dict set srams $name clock $clock
        dict set srams $name $corner $time
        dict set srams $name others $others
      }
      root_sinks {
        dict set root_sinks $corner [lindex $row 1]
      }
    }
  }
  close $file

  foreach clock $clocks {
    if {![dict exists $domains $corner $clock]} {
      lappend problems "$clock reaches no register at $corner"
      continue
    }
    foreach value [dict get $domains $corner $clock] {
      if {![string is double -strict $value]} {
        lappend problems "$clock at $corner: figure '$value' not understood"
      }
    }
  }
}
if {![dict size $srams]} {
  lappend problems "no SRAM clock pin found"
}

proc judge {value limit what} {
  if {$limit eq "" } {
    return "-"
  }
  if {![string is double -strict $value] || $value > $limit} {
    lappend ::problems "$what $value ps over $limit ps"
    return FAIL
  }
  return pass
}

proc verdict {results} {
  if {"FAIL" in $results} {
    return FAIL
  }
  if {"pass" in $results} {
    return pass
  }
  return "-"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every SRAM clock pin is a sink of its domain. In a crossing it counts only
# where it takes part, with a register of the other clock on one of its
# inputs or outputs.
set sinks {}
foreach corner {ss ff} {
  foreach clock $clocks {
    if {![dict exists $domains $corner $clock]} continue
    lassign [dict get $domains $corner $clock] count low mean high
    set sum [expr {$mean * $count}]
    dict for {name pin} $srams {
      if {[dict get $pin clock] ne $clock || ![dict exists $pin $corner]} continue
      set time [dict get $pin $corner]
      incr count
      set sum  [expr {$sum + $time}]
      set low  [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
    dict set sinks $corner $clock [list $count $low [expr {$sum / $count}] $high]
  }
}

proc crossing_span {corner first second} {
  lassign [dict get $::domains $corner $first] - low_first - high_first
  lassign [dict get $::domains $corner $second] - low_second - high_second
  set low  [expr {min($low_first, $low_second)}]
  set high [expr {max($high_first, $high_second)}]
  dict for {name pin} $::srams {
    if {![dict exists $pin $corner]} continue
    set clock [dict get $pin clock]
    if {($clock eq $first && $second in [dict get $pin others]) ||
        ($clock eq $second && $first in [dict get $pin others])} {
      set low  [expr {min($low, [dict get $pin $corner])}]
      set high [expr {max($high, [dict get $pin $corner])}]
    }
  }
  return [list $low $high]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $out_dir/clock_figures.rpt w]
puts $report "Clock insertion and skew, func mode, ps"
puts $report [format "%-12s %s" input $::env(INPUT)]
puts $report [format "%-12s %s" parasitics \
  [expr {$::env(SPEF) eq "" ? "global-route estimate" : $::env(SPEF)}]]
puts $report ""
puts $report "Insertion is the latest clock-pin latency of a domain and skew the spread"
puts $report "over its sinks, the registers and the SRAM clock pins. The divider and its"
puts $report [format "synchronizer (%s clock pins at SS, %s at FF) are left out." \
  [expr {[dict exists $root_sinks ss] ? [dict get $root_sinks ss] : "-"}] \
  [expr {[dict exists $root_sinks ff] ? [dict get $root_sinks ff] : "-"}]]
puts $report ""

puts $report "Domains are given in the next table."
puts $report ""
puts $report [format "%-12s %-6s %6s %5s %8s %8s %10s %6s %8s %6s  %s" clock corner \
  registers srams min mean insertion limit skew limit result]
foreach clock $clocks {
  foreach corner {ss ff} {
    if {![dict exists $sinks $corner $clock]} continue
    lassign [dict get $sinks $corner $clock] count low mean high
    set registers [lindex [dict get $domains $corner $clock] 0]
    set skew [format %.1f [expr {$high - $low}]]
    set insertion_limit [expr {[dict exists $insertion_limits $clock] ? [dict get $insertion_limits $clock] : ""}]
    set domain_limit [expr {$clock in $related ? $skew_limit : ""}]
    set result [verdict [list [judge [format %.1f $high] $insertion_limit "$clock insertion at $corner"] \
      [judge $skew $domain_limit "$clock skew at $corner"]]]
    puts $report [format "%-12s %-6s %6s %5s %8.1f %8.1f %10.1f %6s %8s %6s  %s" $clock $corner \
      $registers [expr {$count - $registers}] $low $mean $high \
      [expr {$insertion_limit eq "" ? "-" : $insertion_limit}] $skew \
      [expr {$domain_limit eq "" ? "-" : $domain_limit}] $result]
  }
}
puts $report ""

puts $report "Crossings are given in the next table. Their skew is the spread over the"
puts $report "registers of both clocks and the SRAM clock pins that take part."
puts $report ""
puts $report [format "%-26s %-6s %8s %8s %8s %6s  %s" crossing corner min max skew limit result]
foreach crossing $crossings {
  lassign $crossing first second
  foreach corner {ss ff} {
    if {![dict exists $domains $corner $first] || ![dict exists $domains $corner $second]} continue
    lassign [crossing_span $corner $first $second] low high
    set skew [format %.1f [expr {$high - $low}]]
    set result [judge $skew $skew_limit "$first - $second skew at $corner"]
    puts $report [format "%-26s %-6s %8.1f %8.1f %8s %6s  %s" "$first - $second" $corner \
      $low $high $skew $skew_limit $result]
  }
}
puts $report ""

puts $report "SRAM clock pins are given in the next table. A pin's skew is its largest"
puts $report "distance from another sink of its domain, or of a crossing that it takes"
puts $report "part in (named by the other clock)."
puts $report ""
puts $report [format "%-36s %-10s %-6s %9s %6s %7s %-24s %s" "SRAM clock pin" clock corner \
  insertion limit skew crossing-skew result]
foreach name [lsort -dictionary [dict keys $srams]] {
  set pin   [dict get $srams $name]
  set clock [dict get $pin clock]
  foreach corner {ss ff} {
    if {![dict exists $pin $corner]} {
      lappend problems "$name has no latency at $corner"
      continue
    }
    if {![dict exists $sinks $corner $clock]} continue
    set time [dict get $pin $corner]
    lassign [dict get $sinks $corner $clock] - low - high
    set skew [format %.1f [expr {max($time - $low, $high - $time)}]]
    set insertion_limit [expr {[dict exists $insertion_limits $clock] ? [dict get $insertion_limits $clock] : ""}]
    set results [list [judge $time $insertion_limit "$name insertion at $corner"] \
      [judge $skew $skew_limit "$name skew in $clock at $corner"]]
    set crossing_skews {}
    foreach other [dict get $pin others] {
      if {$other ni $related || $clock ni $related} continue
      if {![dict exists $domains $corner $other]} continue
      lassign [crossing_span $corner $clock $other] low high
      set crossing_skew [format %.1f [expr {max($time - $low, $high - $time)}]]
      lappend results [judge $crossing_skew $skew_limit "$name skew in $clock - $other at $corner"]
      lappend crossing_skews "$other $crossing_skew"
    }
    puts $report [format "%-36s %-10s %-6s %9.1f %6s %7s %-24s %s" $name $clock $corner $time \
      [expr {$insertion_limit eq "" ? "-" : $insertion_limit}] $skew \
      [expr {[llength $crossing_skews] ? [join $crossing_skews ", "] : "-"}] [verdict $results]]
  }
}

puts $report ""
foreach problem $problems {
  puts $report "FAIL  $problem"
}
puts $report [expr {[llength $problems] ? "CLOCK FIGURES FAIL" : "CLOCK FIGURES PASS"}]
close $report

set file [open $out_dir/clock_figures.rpt]
puts -nonewline [read $file]
close $file
puts "clock_figures: report in $out_dir/clock_figures.rpt"
if {[llength $problems]} {
  puts "CLOCK FIGURES FAIL"
  exit 1
}
puts "CLOCK FIGURES PASS"

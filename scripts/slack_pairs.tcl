# ============================================================================
# slack_pairs.tcl : slack by mode, corner and clock pair
# ============================================================================

set out_dir $::env(OUT_DIR)
set parts   $out_dir/parts

proc fail {reason} {
  puts "slack_pairs: $reason"
  puts "SLACK PAIRS FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Session: one mode at one corner
# ----------------------------------------------------------------------------
# A call with MODE and CORNER set times one session and writes its part. A
# call without them merges the parts below.
if {[info exists ::env(CORNER)]} {
  set mode   $::env(MODE)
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

  # Parasitics and constraints
  # The SDC picks the register nearest the mean clock arrival as the port
  # reference while it is read, so the parasitics go in first, as in the
  # sign-off timing check. They are read again after the SDC, whose port
  # loads reach the reduced net models only then.
  proc read_parasitics {} {
    if {$::env(SPEF) eq ""} {
      estimate_parasitics -global_routing
    } else {
      read_spef $::env(SPEF)
    }
  }

  sta::with_output_to_variable bare { report_parasitic_annotation }
  if {$::env(SPEF) eq ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  read_parasitics

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_parasitics

  # A SPEF written from another netlist annotates almost nothing, and the
  # nets left bare would time without wires. More than 1% of the drivers
  # left bare therefore stops the session. Outputs without a load (the
  # spare cells') have no wire and are not counted.
  if {![regexp {Found (\d+) unannotated drivers} $bare -> drivers] ||
      [catch {loaded_bare_drivers} unannotated]} {
    fail "no parasitic annotation count"
  }
  if {$unannotated > 0.01 * $drivers} {
    fail "$unannotated of $drivers drivers without parasitics"
  }
  puts "slack_pairs: $unannotated of $drivers drivers without parasitics"

  # Worst slack, TNS and endpoint count in ps, or {- - 0} without paths.
  proc pair_slack {from to side} {
    set clocks {}
    if {$from ne "*"} {
      set clocks [list -from [get_clocks $from] -to [get_clocks $to]]
    }
    set ends [find_timing_paths {*}$clocks -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
      return {- - 0}
    }
    set worst 1e30
    set total 0.0
    foreach end $ends {
      set slack [expr {[sta::time_ui_sta [get_property $end slack]] * 1e12}]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    return [list [format %.1f $worst] [format %.1f $total] [llength $ends]]
  }

  set clocks {clk_core clk_half clk_quarter aclk}
  set pairs {}
  foreach from $clocks {
    foreach to $clocks {
      lappend pairs [list $from $to]
    }
  }
  if {$mode eq "shift"} {
    lappend pairs {scan_clk scan_clk}
  }
  lappend pairs {* *}

  set rows {}
  foreach pair $pairs {
    lassign $pair from to
    set missing {}
    foreach clock [lsort -unique $pair] {
      if {$clock ne "*" && ![llength [get_clocks -quiet $clock]]} {
        lappend missing $clock
      }
    }
    if {[llength $missing] && $mode eq "shift"} {
      lappend rows [list $mode $corner $from $to - - 0 - - 0 \
        "no [join $missing { or }] in shift mode, scan_clk clocks every flop"]
      continue
    }
    if {[llength $missing]} {
      lappend rows [list $mode $corner $from $to - - 0 - - 0 "[join $missing { and }] not defined"]
      continue
    }
    set note ""
    if {$mode eq "shift" && $pair eq {clk_core clk_core}} {
      set note "divider, its synchronizer and the gate enables only"
    }
    lappend rows [list $mode $corner $from $to {*}[pair_slack $from $to max] \
      {*}[pair_slack $from $to min] $note]
  }

  # Port paths
  # Each endpoint counts with its worst path. A path from an input port
  # counts as an input, one ending on an output port as an output.
  set ports {}
  foreach side {max min} {
    set worst_input  -
    set worst_output -
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [expr {[sta::time_ui_sta [get_property $end slack]] * 1e12}]
      set start [get_property $end startpoint]
      if {[$start is_top_level_port] && [sta::pin_direction $start] eq "input"} {
        set worst_input [expr {$worst_input eq "-" ? $slack : min($worst_input, $slack)}]
      }
      if {[[$end pin] is_top_level_port]} {
        set worst_output [expr {$worst_output eq "-" ? $slack : min($worst_output, $slack)}]
      }
    }
    foreach figure [list $worst_input $worst_output] {
      if {$figure ne "-"} {
        set figure [format %.3f $figure]
      }
      lappend ports $figure
    }
  }
  set references {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lappend references [split $key ,]
  }
  lassign $ports input_setup output_setup input_hold output_hold
  set port_row [list $mode $corner $input_setup $input_hold $output_setup $output_hold $references]

  # Written under temporary names, so a session that stops leaves no part.
  file mkdir $parts
  set part $parts/slack_${mode}_${corner}.txt
  foreach {path text} [list $parts/ports_${mode}_${corner}.txt $port_row $part [join $rows \n]] {
    set file [open $path.new w]
    puts $file $text
    close $file
    file rename -force $path.new $path
  }
  puts "slack_pairs: $mode at $corner written to $part"
  exit 0
}

# ----------------------------------------------------------------------------
# Merge and judge
# ----------------------------------------------------------------------------
set limit    $::env(SLACK_LIMIT_PS)
set problems {}
set found    {}

set report [open $out_dir/slack_pairs.rpt w]
puts $report "Slack by clock pair, ps"
puts $report [format "%-12s %s" input $::env(INPUT)]
puts $report [format "%-12s %s" parasitics \
  [expr {$::env(SPEF) eq "" ? "global-route estimate" : $::env(SPEF)}]]
puts $report [format "%-12s %s ps" "slack limit" $limit]
puts $report ""
puts $report [format "%-6s %-6s %-12s %-12s %10s %10s %9s %10s %10s %9s  %s" mode corner \
  launch capture "setup WNS" "setup TNS" endpoints "hold WNS" "hold TNS" endpoints note]

foreach mode {func shift} {
  foreach corner {ss ff} {
    set part $parts/slack_${mode}_${corner}.txt
    if {![file exists $part]} {
      lappend problems "$mode at $corner has no results (see its session log)"
      continue
    }
    set file [open $part]
    set rows [split [string trim [read $file]] \n]
    close $file
    foreach row $rows {
      if {[llength $row] != 11} {
        lappend problems "$mode at $corner: unreadable row '$row'"
        continue
      }
      lassign $row - - from to setup_worst setup_total setup_count hold_worst hold_total hold_count note
      set name [expr {$from eq "*" ? "all paths" : "$from to $to"}]
      foreach side {setup hold} worst [list $setup_worst $hold_worst] count [list $setup_count $hold_count] {
        if {![string is integer -strict $count] || ($count > 0 && ![string is double -strict $worst])} {
          lappend problems "$mode $corner $name: $side figures '$worst' '$count' not understood"
        } elseif {$count > 0 && $worst < $limit} {
          lappend problems "$mode $corner $name: $side slack $worst ps"
        }
      }
      dict set found "$mode $corner $from $to" [list $setup_count $hold_count]
      set launch [expr {$from eq "*" ? "all paths" : $from}]
      set capture [expr {$to eq "*" ? "" : $to}]
      puts $report [format "%-6s %-6s %-12s %-12s %10s %10s %9s %10s %10s %9s  %s" $mode $corner \
        $launch $capture $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count $note]
    }
  }
}

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------
puts $report ""
puts $report "Worst path at an endpoint from an input port or to an output port, ps"
puts $report ""
puts $report [format "%-6s %-6s %12s %12s %12s %12s  %s" mode corner "input setup" "input hold" \
  "output setup" "output hold" "reference registers"]
foreach mode {func shift} {
  foreach corner {ss ff} {
    set part $parts/ports_${mode}_${corner}.txt
    if {![file exists $part]} {
      lappend problems "$mode at $corner has no port figures (see its session log)"
      continue
    }
    set file [open $part]
    set row [string trim [read $file]]
    close $file
    if {[catch {llength $row} count] || $count != 7} {
      lappend problems "$mode at $corner: unreadable port row '$row'"
      continue
    }
    lassign $row - - input_setup input_hold output_setup output_hold references
    foreach figure [list $input_setup $input_hold $output_setup $output_hold] {
      if {![string is double -strict $figure]} {
        lappend problems "$mode at $corner: port figure '$figure' not understood"
      }
    }
    puts $report [format "%-6s %-6s %12s %12s %12s %12s  %s" $mode $corner $input_setup $input_hold \
      $output_setup $output_hold [join [lmap pair $references {format "%s (%s)" [lindex $pair 1] [lindex $pair 0]}] ", "]]
  }
}

# ----------------------------------------------------------------------------
# Required paths
# ----------------------------------------------------------------------------
# aclk crossings carry a false path on hold, so only their setup paths are
# required.
set required {}
foreach pair $::env(SLACK_REQUIRED_PAIRS) {
  lassign [split $pair :] from to
  set sides [expr {$from ne $to && "aclk" in [list $from $to] ? "setup" : "setup hold"}]
  lappend required [list func $from $to $sides]
}
lappend required {func * * {setup hold}} {shift scan_clk scan_clk {setup hold}} {shift * * {setup hold}}

foreach entry $required {
  lassign $entry mode from to sides
  foreach corner {ss ff} {
    if {![file exists $parts/slack_${mode}_${corner}.txt]} continue
    set counts {0 0}
    if {[dict exists $found "$mode $corner $from $to"]} {
      set counts [dict get $found "$mode $corner $from $to"]
    }
    foreach side $sides {
      if {[lindex $counts [lsearch {setup hold} $side]] == 0} {
        set name [expr {$from eq "*" ? "all paths" : "$from to $to"}]
        lappend problems "$mode $corner $name: no $side paths"
      }
    }
  }
}

puts $report ""
foreach problem $problems {
  puts $report "FAIL  $problem"
}
puts $report [expr {[llength $problems] ? "SLACK PAIRS FAIL" : "SLACK PAIRS PASS"}]
close $report

set file [open $out_dir/slack_pairs.rpt]
puts -nonewline [read $file]
close $file
puts "slack_pairs: report in $out_dir/slack_pairs.rpt"
if {[llength $problems]} {
  puts "SLACK PAIRS FAIL"
  exit 1
}
puts "SLACK PAIRS PASS"

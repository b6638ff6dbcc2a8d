# ============================================================================
# worst_paths.tcl : worst setup and hold paths with clock arrivals
# ============================================================================

set out_dir $::env(OUT_DIR)
set parts   $out_dir/parts

proc fail {reason} {
  puts "worst_paths: $reason"
  puts "WORST PATHS FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Session: one mode at one corner
# ----------------------------------------------------------------------------
# Setup is read at SS and hold at FF. A call without MODE and CORNER merges
# the parts below.
if {[info exists ::env(CORNER)]} {
  set mode   $::env(MODE)
  set corner $::env(CORNER)
  switch $corner {
    ss      { set side max; set count $::env(WORST_SETUP_COUNT) }
    ff      { set side min; set count $::env(WORST_HOLD_COUNT) }
    default { fail "corner '$corner' is neither ss nor ff" }
  }
  foreach path [concat $::env(INPUT) $::env(SDC_FILE) $::env(SPEF)] {
    if {![file exists $path]} {
      fail "$path not found"
    }
  }

  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners $corner
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(INPUT)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Parasitics, then the SDC, then the SPEF again, as sign-off reads them:
  # the SDC sets the port budgets against the clock arrival at read time.
  # An empty SPEF means estimated wires for a database that has not been
  # routed in detail.
  sta::with_output_to_variable bare { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $bare -> drivers]} {
    fail "no parasitic annotation count"
  }
  if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics $::env(SPEF)
  } elseif {$::env(ESTIMATE) in {placement global_routing}} {
    # Tree-stage clock wires are estimated on their own layer, as the tree
    # stage's repair estimates them.
    if {$::env(ESTIMATE) eq "placement"} {
      set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    }
    estimate_parasitics -$::env(ESTIMATE)
    set parasitics "$::env(ESTIMATE) estimate"
  } else {
    fail "ESTIMATE '$::env(ESTIMATE)' is neither placement nor global_routing"
  }

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  if {[info procs ::clock_arrival::active_edge] eq ""} {
    fail "$::env(SDC_FILE) did not load the clock arrival procedures"
  }
  if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  }

  # An output that drives nothing, such as a spare cell's, has no wire to
  # annotate and is not counted. More than 1% of the other drivers left
  # bare stops the session.
  sta::with_output_to_variable left { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $left]} {
    fail "no parasitic annotation count"
  }
  set unannotated 0
  set dangling 0
  foreach line [split $left \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      if {![llength [get_ports -quiet $name]]} {
        fail "unannotated driver '$name' is neither a pin nor a port"
      }
      incr unannotated
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] < 2} {
      incr dangling
    } else {
      incr unannotated
    }
  }
  if {$unannotated > 0.01 * $drivers} {
    fail "$unannotated of $drivers drivers without parasitics"
  }

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set skew_pattern $::env(SKEW_BUFFER_NAMES)

  # --------------------------------------------------------------------------
  # Helpers
  # --------------------------------------------------------------------------
  # A path end is only good until the next timing update, so each one is
  # copied into plain names and numbers before any pin property is read.
  proc path_record {path_end} {
    set points {}
    foreach point [get_property $path_end points] {
      lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock   [get_property $path_end endpoint_clock]
    return [list \
      start  [get_full_name [get_property $path_end startpoint]] \
      end    [get_full_name [get_property $path_end endpoint]] \
      slack  [get_property $path_end slack] \
      launch [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
      capture [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
      points $points]
  }

  proc worst_paths {side count args} {
    set ends [find_timing_paths -path_delay $side -group_path_count $count \
      -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
    set ranked {}
    foreach path_end $ends {
      set record [path_record $path_end]
      lappend ranked [list [dict get $record slack] $record]
    }
    set records {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
      lappend records [lindex $entry 1]
    }
    return $records
  }

  # Centre of a cell or port, in um
  proc location {pin_name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin]} {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    } else {
      set box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }

  proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }

  # A 1R1W SRAM has two clock pins, so the one with an arc to or from the
  # path's pin is taken.
  proc clock_pin {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      return {}
    }
    set clocks [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    if {[llength $clocks] < 2} {
      return $clocks
    }
    foreach clock $clocks {
      if {[get_full_name $clock] eq [get_full_name $pin]} {
        return $clock
      }
    }
    foreach clock $clocks {
      if {![catch {get_timing_edges -from $clock -to $pin} edges] && [llength $edges]} {
        return $clock
      }
    }
    return [lindex $clocks 0]
  }

  # Clock arrival at a register's clock pin on its active edge, late or early
  proc clock_arrival {pin side} {
    if {![llength $pin]} {
      return -
    }
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    if {$edge eq ""} {
      return -
    }
    return [format %.1f [get_property $pin arrival_${side}_$edge]]
  }

  # Delay buffers of the repair stage's useful skew are found by name on the
  # clock net walked up from the pin, through buffers only.
  proc delayed_by {pin pattern} {
    if {![llength $pin]} {
      return {}
    }
    set found {}
    set iterm [sta::sta_to_db_pin $pin]
    for {set step 0} {$step < 40} {incr step} {
      set net [$iterm getNet]
      if {$net eq "NULL"} break
      set driver {}
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[string match $pattern [$inst getName]]} {
        lappend found [$inst getName]
      }
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} break
      set iterm [lindex $inputs 0]
    }
    return $found
  }

  # Cells, logic cells, cell and wire delay, and length along the path
  proc path_shape {points} {
    set cells 0
    set logic 0
    set cell_delay 0.0
    set wire_delay 0.0
    set length 0.0
    lassign [lindex $points 0] previous_pin previous_arrival
    set previous_place [location $previous_pin]
    foreach point [lrange $points 1 end] {
      lassign $point pin_name arrival
      set delay [expr {$arrival - $previous_arrival}]
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] && [get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $delay}]
        incr cells
        if {![regexp {^(BUF|HB|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
          incr logic
        }
        set place [location $pin_name]
        set length [expr {$length + [distance $previous_place $place]}]
        set previous_place $place
      } else {
        set wire_delay [expr {$wire_delay + $delay}]
      }
      set previous_arrival $arrival
    }
    set length [expr {$length + [distance $previous_place [location [lindex $points end 0]]]}]
    return [list $cells $logic [format %.1f $cell_delay] [format %.1f $wire_delay] [format %.1f $length]]
  }

  proc path_row {kind record side pattern} {
    set capture_side [expr {$side eq "max" ? "min" : "max"}]
    set launch_pin  [clock_pin [dict get $record start]]
    set capture_pin [clock_pin [dict get $record end]]
    set delayed [concat [delayed_by $launch_pin $pattern] [delayed_by $capture_pin $pattern]]
    set points [dict get $record points]
    set span [distance [location [dict get $record start]] [location [dict get $record end]]]
    return [list $kind [format %.1f [dict get $record slack]] \
      [dict get $record launch] [clock_arrival $launch_pin $side] \
      [dict get $record capture] [clock_arrival $capture_pin $capture_side] \
      {*}[path_shape $points] [format %.1f $span] \
      [expr {[llength $delayed] ? [join $delayed ,] : "-"}] \
      [dict get $record start] [dict get $record end]]
  }

  # --------------------------------------------------------------------------
  # Worst paths
  # --------------------------------------------------------------------------
  set rows {}
  lappend rows [list meta $parasitics $unannotated $drivers $dangling]
  foreach record [worst_paths $side $count] {
    lappend rows [path_row path $record $side $skew_pattern]
  }
  if {[llength $rows] < 2} {
    fail "no $side paths in $mode mode at $corner"
  }

  # --------------------------------------------------------------------------
  # Delayed clock pins and watched registers, setup at SS
  # --------------------------------------------------------------------------
  # Every register behind a delay buffer is watched, with any named in
  # WATCH_REGISTERS, so a database from before the repair stage can be
  # read for the same registers.
  if {$side eq "max"} {
    set watched {}
    foreach inst [$block getInsts] {
      if {![string match $skew_pattern [$inst getName]]} continue
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set register [string map {\\ ""} [[$iterm getInst] getName]]
        lappend rows [list delayed [$inst getName] $register]
        lappend watched $register
      }
    }
    foreach register $::env(WATCH_REGISTERS) {
      if {![llength [get_cells -quiet $register]]} {
        fail "no register $register in $::env(INPUT)"
      }
      lappend watched $register
    }
    foreach register [lsort -unique $watched] {
      set inst [get_cells -quiet $register]
      set data_pins [get_pins -of_objects $inst -filter "direction == input && !is_clock"]
      set records [worst_paths max 1 -to $data_pins]
      if {![llength $records]} {
        fail "no setup path into $register"
      }
      lappend rows [path_row watch [lindex $records 0] max $skew_pattern]
    }
  }

  file mkdir $parts
  set part $parts/worst_${mode}_${corner}.txt
  set file [open $part.new w]
  puts $file [join $rows \n]
  close $file
  file rename -force $part.new $part
  puts "worst_paths: $mode at $corner written to $part"
  exit 0
}

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
set sections {
  func  ss "Setup, functional mode, SS"
  func  ff "Hold, functional mode, FF"
  shift ff "Hold, shift mode, FF"
}
set problems {}
set path_format  "%4s %8s %-11s %8s %-11s %8s %5s %5s %7s %7s %7s %7s  %-s"
set path_header  [list rank "slack" launch "arrival" capture "arrival" cells logic \
  "cell" "wire" "length" "span" "delayed clock pin"]

set report [open $out_dir/worst_paths.rpt w]
puts $report "Worst paths, ps and um"
puts $report [format "%-12s %s" input $::env(INPUT)]

set index 0
foreach {mode corner title} $sections {
  set part $parts/worst_${mode}_${corner}.txt
  incr index
  puts $report ""
  puts $report "$index $title"
  if {![file exists $part]} {
    lappend problems "$mode at $corner has no results (see its session log)"
    puts $report "  no results"
    continue
  }
  set file [open $part]
  set rows [split [string trim [read $file]] \n]
  close $file

  set paths {}
  set watched {}
  set delayed {}
  foreach row $rows {
    switch [lindex $row 0] {
      meta {
        lassign $row - parasitics unannotated drivers dangling
        puts $report [format "  parasitics %s, %d of %d drivers without, %d driving nothing" \
          $parasitics $unannotated $drivers $dangling]
      }
      path    { lappend paths $row }
      watch   { lappend watched $row }
      delayed { lappend delayed $row }
      default { lappend problems "$mode at $corner: unreadable row '$row'" }
    }
  }
  foreach row [concat $paths $watched] {
    if {[llength $row] != 15 || ![string is double -strict [lindex $row 1]]} {
      lappend problems "$mode at $corner: unreadable path '$row'"
    }
  }
  if {![llength $paths]} {
    lappend problems "$mode at $corner: no paths"
  }

  puts $report [format "  $path_format" {*}$path_header]
  set rank 0
  foreach row $paths {
    lassign $row - slack launch launch_arrival capture capture_arrival cells logic \
      cell_delay wire_delay length span pins start end
    puts $report [format "  $path_format" [incr rank] $slack $launch $launch_arrival \
      $capture $capture_arrival $cells $logic $cell_delay $wire_delay $length $span $pins]
    puts $report "       from $start"
    puts $report "       to   $end"
  }

  if {$mode eq "func" && $corner eq "ss"} {
    incr index
    puts $report ""
    puts $report "$index Delayed clock pins"
    if {![llength $delayed]} {
      puts $report "  none in this database"
    }
    foreach row $delayed {
      puts $report [format "  %-28s %s" [lindex $row 1] [lindex $row 2]]
    }

    incr index
    puts $report ""
    puts $report "$index Worst setup path into each watched register, SS"
    if {![llength $watched]} {
      puts $report "  none watched"
    } else {
      puts $report [format "  $path_format" {*}$path_header]
    }
    set rank 0
    foreach row $watched {
      lassign $row - slack launch launch_arrival capture capture_arrival cells logic \
        cell_delay wire_delay length span pins start end
      puts $report [format "  $path_format" [incr rank] $slack $launch $launch_arrival \
        $capture $capture_arrival $cells $logic $cell_delay $wire_delay $length $span $pins]
      puts $report "       from $start"
      puts $report "       to   $end"
    }
  }
}

puts $report ""
puts $report "Arrivals are clock arrivals at the launch and capture clock pins, late"
puts $report "for the launch and early for the capture of a setup path and the"
puts $report "reverse for hold. Logic counts the cells other than buffers, delay"
puts $report "cells and inverters. Cell and wire are the data path's delays from"
puts $report "the launch pin, length runs through every cell of the path and span"
puts $report "is the distance from launch to capture."
foreach problem $problems {
  puts $report "FAIL  $problem"
}
close $report

set file [open $out_dir/worst_paths.rpt]
puts -nonewline [read $file]
close $file
if {[llength $problems]} {
  puts "WORST PATHS FAIL"
  exit 1
}
puts "worst_paths: report in $out_dir/worst_paths.rpt"

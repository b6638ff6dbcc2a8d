# ============================================================================
# useful_skew.tcl : later capture clock for the last setup misses
# ============================================================================
# Capture flops of setup misses get their clock one buffer later, round by
# round, where the paths that they launch and the skew budget of their
# domain leave room for it. Hold at their data and scan inputs is left to
# the hold repair that follows. Both modes clock a flop through the same
# leaf, so the functional repair of the scan input covers shift as well.
proc clock_arrival_ps {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    return {}
  }
  set arrivals [::clock_arrival::at_vertex $vertex $edge]
  if {[dict size $arrivals] != 1} {
    return {}
  }
  set corners [lindex [dict values $arrivals] 0]
  return [list [lindex [dict keys $arrivals] 0] [expr {[dict get $corners $corner] * 1e12}]]
}

proc useful_skew {buffer_cell rounds step_ps skew_limit_ps launch_margin_ps} {
  set earliest {}
  dict for {clock pins} [lindex [clock_latencies] 0] {
    set times {}
    dict for {pin corners} $pins {
      lappend times [expr {[dict get $corners ss] * 1e12}]
    }
    dict set earliest $clock [tcl::mathfunc::min {*}$times]
  }

  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner ss -slack_max [expr {$::env(ECO_SETUP_MARGIN_PS) * 1e-12}] \
      -group_path_count 100000 -endpoint_path_count 1]
    set ends {}
    foreach path $paths {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
    set inserted 0
    foreach end $ends {
      set cell [get_cells -of_objects [get_pins $end]]
      set inst [sta::sta_to_db_inst $cell]
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      lassign [clock_arrival_ps $clock_pin ss] clock arrival
      if {$clock eq "" || ![dict exists $earliest $clock]} continue
      if {$arrival + $step_ps - [dict get $earliest $clock] > $skew_limit_ps} {
        puts "useful_skew: $end arrival [format %.1f $arrival] ps, earliest [format %.1f [dict get $earliest $clock]] ps"
        continue
      }
      set launch [get_property [get_pins -of_objects $cell -filter "lib_pin_name == QN"] slack_max]
      if {$launch < $step_ps + $launch_margin_ps} {
        puts "useful_skew: $end launch slack [format %.1f $launch] ps"
        continue
      }
      set net [get_full_name [get_nets -of_objects $clock_pin]]
      lassign [$inst getLocation] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $clock_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name skew_buffer_${round}_$inserted
      incr inserted
    }
    puts "useful_skew: round $round, [llength $ends] setup misses, $inserted clock pins delayed"
    incr total $inserted
    if {!$inserted} break
  }
  return $total
}

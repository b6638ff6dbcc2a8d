# ============================================================================
# vt_swap.tcl : setup repair by threshold-voltage swap
# ============================================================================
# A cell and its SLVT twin share one footprint and one pin layout, so a swap
# leaves the routing and the extracted parasitics as they are. Cells on
# every failing path at SS go to SLVT, round by round, unless an output pin
# would be left with less hold slack than the guard.
proc faster_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*)_(L|R)$} $name -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_SL]
}

proc vt_swap {rounds hold_guard_ps} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner ss -slack_max [expr {$::env(ECO_SETUP_MARGIN_PS) * 1e-12}] \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} break
    # Path ends go stale once hold slack is asked for, so the cells are
    # collected first and judged afterwards.
    set names {}
    foreach path $paths {
      foreach point [get_property $path points] {
        dict set names [get_full_name [get_cells -of_objects [get_property $point pin]]] 1
      }
    }
    set chosen {}
    foreach name [dict keys $names] {
      set cell [get_cells $name]
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] && ![string match SDFH* [$master getName]]} continue
      set twin [faster_twin $master]
      if {$twin eq "NULL"} continue
      set safe 1
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set hold [get_property $output slack_min]
        if {$hold ne "INF" && $hold < $hold_guard_ps} {
          set safe 0
        }
      }
      if {$safe} {
        dict set chosen $name [list $inst $twin]
      }
    }
    if {![dict size $chosen]} break
    dict for {name entry} $chosen {
      lassign $entry inst twin
      $inst swapMaster $twin
    }
    incr total [dict size $chosen]
    puts [format "vt_swap: round %d, %d failing endpoints, %d cells to SLVT, worst setup now %.1f ps" \
      $round [llength $paths] [dict size $chosen] [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
  return $total
}

# Drivers of nets over the slew limit go to SLVT, which drives harder on
# the same footprint.
proc slew_swap {} {
  set report [sta::with_output_to_variable text { report_check_types -max_slew -violators }]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set twin [faster_twin [$inst getMaster]]
      if {$twin eq "NULL" || [[$inst getMaster] isSequential]} continue
      $inst swapMaster $twin
      incr count
    }
  }
  return $count
}

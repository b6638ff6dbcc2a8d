# ============================================================================
# unit_table.tcl : cell boxes by top-level unit, for the unit picture
# ============================================================================
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Units and their registers
# ----------------------------------------------------------------------------
# A unit is a top-level name prefix that holds at least one clocked cell.
# Synthesis flattens the design, so only the registers and a few hand-placed
# cells keep such a prefix. The memory wrappers hold only ties and are no unit.
proc name_prefix {name} {
  if {[regexp {^([A-Za-z][A-Za-z0-9_]*)\\?[/.\[]} $name match prefix]} {
    return $prefix
  }
  return ""
}

proc is_clocked {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set cells {}
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lappend cells $inst
  if {[$master getType] eq "CORE" && [is_clocked $master]} {
    set prefix [name_prefix [$inst getName]]
    if {$prefix ne "" && $prefix ni $units} { lappend units $prefix }
  }
}
set units [lsort $units]
if {[llength $units] == 0} {
  puts "UNIT TABLE FAIL: no register carries a unit name"
  exit 1
}

# ----------------------------------------------------------------------------
# Nets left out of the walk
# ----------------------------------------------------------------------------
# Supply and clock nets, every net on a clock pin, and the buffer and
# inverter trees of the clock, scan enable and scan mode ports would join
# every unit to every other.
set tree_ports {clk_core aclk scan_clk scan_en scan_mode}

proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    set excluded([$net getId]) 1
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set excluded([$net getId]) 1
      break
    }
  }
}

set pending {}
foreach port $tree_ports {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set excluded([$net getId]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![is_repeater [$inst getMaster]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" \
            && ![info exists excluded([[$out getNet] getId])]} {
        lappend pending [$out getNet]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Cell graph over the remaining signal nets
# ----------------------------------------------------------------------------
set index 0
foreach inst $cells {
  set id($inst) $index
  set kind($index) [[$inst getMaster] getType]
  set unit($index) ""
  set nets($index) {}
  set touches_excluded($index) 0
  incr index
}
foreach inst $cells {
  set cell $id($inst)
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set net_id [$net getId]
    if {[info exists excluded($net_id)]} {
      set touches_excluded($cell) 1
      continue
    }
    lappend nets($cell) $net_id
    lappend members($net_id) $cell
  }
}

# ----------------------------------------------------------------------------
# Breadth-first walk from the unit registers
# ----------------------------------------------------------------------------
# The walk moves one net per step from every unit at once. A cell reached by
# several units in the same step takes the unit with the most connections to
# it, and an equal count goes to the first unit in name order.
set frontier {}
foreach inst $cells {
  set prefix [name_prefix [$inst getName]]
  if {$prefix in $units} {
    set unit($id($inst)) $prefix
    lappend frontier $id($inst)
  }
}

while {[llength $frontier]} {
  array unset votes
  foreach cell $frontier {
    foreach net_id $nets($cell) {
      foreach other $members($net_id) {
        if {$unit($other) eq ""} { dict incr votes($other) $unit($cell) }
      }
    }
  }
  set frontier {}
  foreach other [array names votes] {
    set best ""
    set best_count 0
    foreach name $units {
      if {[dict exists $votes($other) $name] && [dict get $votes($other) $name] > $best_count} {
        set best $name
        set best_count [dict get $votes($other) $name]
      }
    }
    set unit($other) $best
    lappend frontier $other
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# Cells the walk never reached are split into physical cells (fill, taps,
# decaps, end caps), clock tree cells on excluded nets only, and the rest.
proc microns {box dbu} {
  format "%.3f %.3f %.3f %.3f" \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

set table [open $::env(TABLE) w]
puts $table "die [microns [$block getDieArea] $dbu]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $table "macro [microns [$inst getBBox] $dbu] [string map {\\ {}} [$inst getName]]"
  }
}

set counts [dict create]
foreach inst $cells {
  set cell $id($inst)
  set label $unit($cell)
  if {$label eq ""} {
    set master_name [[$inst getMaster] getName]
    if {$kind($cell) ne "CORE" && ![string match CORE_TIE* $kind($cell)] \
          || [string match -nocase *DECAP* $master_name]} {
      set label physical
    } elseif {$touches_excluded($cell) && [llength $nets($cell)] == 0} {
      set label tree
    } else {
      set label unreached
    }
  }
  dict incr counts $label
  puts $table "cell [microns [$inst getBBox] $dbu] $label"
}
close $table

set logic 0
foreach name $units { incr logic [dict get $counts $name] }
foreach name [concat $units {tree unreached physical}] {
  set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  set share [expr {$name in $units ? [format "%5.1f%%" [expr {100.0 * $count / $logic}]] : ""}]
  puts [format "units: %-16s %7d %s" $name $count $share]
}

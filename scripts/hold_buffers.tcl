# ============================================================================
# hold_buffers.tcl : where the hold buffers sit and what they feed
# ============================================================================
read_db $::env(INPUT)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
if {$prefix eq ""} {
  puts "HOLD BUFFERS FAIL: SPARE_PREFIX is empty"
  exit 1
}

# Cells and hold buffers
# Spare cells and their ties are left out. They carry no path until a metal
# fix uses them, so they belong neither in the cell count behind the share
# nor, as the spare delay cells would, among the hold buffers of the limit.
set cells 0
set holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} continue
  if {[string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  if {[string match $prefix* [$inst getName]]} continue
  incr cells
  if {[string match hold* [$inst getName]]} {
    lappend holds $inst
  }
}

# End of a hold chain: follow buffer outputs until a load is no hold buffer
proc chain_end {inst} {
  set depth 1
  while {1} {
    set net [[$inst findITerm Y] getNet]
    set next ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        set next $load
      } else {
        lappend sinks $iterm
      }
    }
    if {$next eq "" || [llength $sinks]} {
      return [list $depth $sinks]
    }
    set inst $next
    incr depth
  }
}

# Classes by what the chain feeds
set classes [dict create sram 0 scan_in 0 data 0 other 0]
set heads 0
set longest 0
foreach inst $holds {
  set driver_is_hold 0
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match hold* [[$iterm getInst] getName]]} {
      set driver_is_hold 1
    }
  }
  if {$driver_is_hold} continue
  incr heads
  lassign [chain_end $inst] depth sinks
  set longest [expr {max($longest, $depth)}]
  set class other
  foreach sink $sinks {
    set master [[$sink getInst] getMaster]
    set pin [[$sink getMTerm] getName]
    if {[$master isBlock]} {
      set class sram
    } elseif {$pin eq "SI" && $class ne "sram"} {
      set class scan_in
    } elseif {[string match SDF* [$master getName]] && $pin eq "D" && $class eq "other"} {
      set class data
    }
  }
  dict incr classes $class $depth
}

puts [format "hold buffers: %d of %d cells (%.1f%%), %d chains, longest %d" \
  [llength $holds] $cells [expr {100.0 * [llength $holds] / $cells}] $heads $longest]
dict for {class count} $classes {
  puts [format "  feeding %-8s %6d" $class $count]
}

# Density by 20 um tile
set tiles [dict create]
foreach inst $holds {
  lassign [$inst getLocation] x y
  dict incr tiles "[expr {int($x / $dbu / 20) * 20}] [expr {int($y / $dbu / 20) * 20}]"
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $tiles]
puts "densest 20 um tiles (x y count):"
foreach {tile count} [lrange $ranked 0 15] {
  puts "  $tile $count"
}

# ----------------------------------------------------------------------------
# Limit
# ----------------------------------------------------------------------------
set limit $::env(HOLD_BUFFER_LIMIT)
if {[llength $holds] > $limit} {
  puts "HOLD BUFFERS FAIL: [llength $holds] above the limit of $limit"
  exit 1
}
puts "HOLD BUFFERS PASS: [llength $holds] within the limit of $limit"

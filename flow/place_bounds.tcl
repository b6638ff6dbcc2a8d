# ============================================================================
# place_bounds.tcl : placement clusters ahead of global placement
# ============================================================================
# Each word of PLACE_BOUNDS is NAME=PATTERN[,PATTERN...]. The registers that
# match the patterns and the logic of their data input cones, up to the
# next register or port, form one placement cluster.
#
# Regions are not used. This placer counts every fixed cell of the core
# against a region's own area, which gave a 1,015 um2 region a target
# density of -0.06 and an overflow that stayed at 1.09 for 330 iterations.
# Net weights in the database are ignored by it. A placement cluster is
# moved as one cell and leaves global placement with all its cells on one
# point, so the cells are set out again around that point, in the order
# that the initial placement gave them, before legalization.

proc place_bounds_register {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# Buffers and tie cells are walked through but left out, because buffers
# are removed ahead of global placement and ties are placed beside their
# loads.
proc place_bounds_cone {registers} {
  set members {}
  set seen    {}
  set pending {}
  foreach inst $registers {
    dict set members [$inst getName] $inst
    set pin [$inst findITerm D]
    if {$pin ne "NULL"} {
      lappend pending $pin
    }
  }
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set master [$inst getMaster]
      if {[place_bounds_register $master]} continue
      if {![regexp {^(BUF|HB|TIE)} [$master getName]]} {
        dict set members $name $inst
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return [dict values $members]
}

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bounds    {}
set clustered {}

foreach word $::env(PLACE_BOUNDS) {
  if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $word -> name patterns]} {
    error "place_bounds: '$word' is not NAME=PATTERN\[,PATTERN...\]"
  }
  set registers {}
  foreach pattern [split $patterns ,] {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      error "place_bounds: $name pattern $pattern matches no cell"
    }
    foreach cell $cells {
      lappend registers [sta::sta_to_db_inst $cell]
    }
  }

  set members {}
  set area 0.0
  foreach inst [place_bounds_cone $registers] {
    set inst_name [$inst getName]
    if {[dict exists $clustered $inst_name]} {
      error "place_bounds: $inst_name is in [dict get $clustered $inst_name] and $name"
    }
    dict set clustered $inst_name $name
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  lappend bounds [list $name $members $area]
  puts [format "place_bounds: %s %d registers, %d cells, %.0f um2" $name \
    [llength $registers] [llength $members] [expr {$area / $dbu / $dbu}]]
}

# ----------------------------------------------------------------------------
# Order inside each cluster
# ----------------------------------------------------------------------------
# The initial placement alone sets the cells out by their connections, and
# global placement starts again from it.
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

set place_bounds_order {}
foreach bound $bounds {
  lassign $bound name members area
  set by_x {}
  set by_y {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend by_x [list $inst $x]
    lappend by_y [list $inst $y]
  }
  set by_x [lmap entry [lsort -integer -index 1 $by_x] {lindex $entry 0}]
  set by_y [lmap entry [lsort -integer -index 1 $by_y] {lindex $entry 0}]
  set side [expr {round(sqrt($area / $::env(PLACE_DENSITY)))}]
  lappend place_bounds_order [list $name $by_x $by_y $side]
  placement_cluster [lmap inst $members {$inst getName}]
}

# The initial placement leaves a cluster's cells bunched within a micron or
# two with a few far out, so only their order is kept. Each cell takes the
# place of its rank in x and in y across a square sized at the placement
# density.
proc place_bounds_spread {args} {
  trace remove execution global_placement leave place_bounds_spread
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  foreach entry $::place_bounds_order {
    lassign $entry name by_x by_y side
    set sum_x 0
    set sum_y 0
    foreach inst $by_x {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $by_x]}]
    set centre_y [expr {$sum_y / [llength $by_x]}]
    set x0 [expr {min(max($centre_x - $side / 2, [$core xMin]), [$core xMax] - $side)}]
    set y0 [expr {min(max($centre_y - $side / 2, [$core yMin]), [$core yMax] - $side)}]
    set last [expr {max([llength $by_x] - 1, 1)}]
    set rank 0
    foreach inst $by_x {
      lassign [$inst getLocation] - y
      $inst setLocation [expr {$x0 + $side * $rank / $last}] $y
      incr rank
    }
    set rank 0
    foreach inst $by_y {
      lassign [$inst getLocation] x -
      $inst setLocation $x [expr {$y0 + $side * $rank / $last}]
      incr rank
    }
    puts [format "place_bounds: %s set out over %.1f um square at (%.1f, %.1f) um" \
      $name [expr {double($side) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
  }
}

trace add execution global_placement leave place_bounds_spread

# ============================================================================
# spares.tcl : spare cell clusters on a grid
# ============================================================================
# Sourced by place.tcl after global placement, with block and dbu set.

set spare_prefix $::env(SPARE_PREFIX)
set spare_pitch  [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
set spare_span   [expr {round($::env(SPARE_SPAN_UM) * $dbu)}]
set tie_loads    $::env(SPARE_TIE_LOADS)
set tie_master   [[ord::get_db] findMaster $::env(SPARE_TIE)]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set tie_pin [$mterm getName]
  }
}

# ----------------------------------------------------------------------------
# Keep-out areas
# ----------------------------------------------------------------------------
# Macros with their halos, and every placement blockage, hard or soft: the
# soft ones are the channels and the strips in front of macro pins.
set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
  lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside_any {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Fixed cells (taps, clock generation group, port buffers) by row band
set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] $row]
}
set rows [lsort -integer -index 0 $rows]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# Each entry is a kind and its cell. Logic spares share tie cells, and each
# flop gets a tie cell of its own beside it.
set logic_cells {}
set flop_cells  {}
foreach {kind cell} $::env(SPARE_CELLS) {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  if {[$master isSequential]} {
    lappend flop_cells $kind $master
  } else {
    lappend logic_cells $kind $master
  }
}

proc input_terms {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend terms $iterm
    }
  }
  return $terms
}

# ----------------------------------------------------------------------------
# Placement of one cluster
# ----------------------------------------------------------------------------
# Cells are packed left to right in rows of SPARE_SPAN_UM around the grid
# point, nearest rows first, on sites free of fixed cells and keep-outs.
# Global-placed logic may lie beneath them and is legalized around them.
proc place_cluster {instances grid_x grid_y} {
  global rows spare_span keep_out fixed dbu
  set reach [expr {$spare_span + 10 * $dbu}]
  set near {}
  foreach box [concat $keep_out $fixed] {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $grid_x - $reach && $bx0 < $grid_x + $reach &&
        $by1 > $grid_y - $reach && $by0 < $grid_y + $reach} {
      lappend near $box
    }
  }
  set order {}
  foreach entry $rows {
    lassign $entry y row
    set height [[$row getSite] getHeight]
    lappend order [list [expr {abs($y + $height / 2 - $grid_y)}] $row]
  }
  set order [lsort -integer -index 0 $order]
  set taken {}
  set pending $instances
  foreach entry [lrange $order 0 11] {
    set row  [lindex $entry 1]
    set box  [$row getBBox]
    set step [[$row getSite] getWidth]
    set x0   [expr {max([$box xMin], $grid_x - $spare_span / 2)}]
    set x    [expr {[$box xMin] + (($x0 - [$box xMin] + $step - 1) / $step) * $step}]
    set last [expr {min([$box xMax], $grid_x + $spare_span / 2)}]
    while {[llength $pending]} {
      set inst  [lindex $pending 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $last} break
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {[inside_any $x $y0 [expr {$x + $width}] $y1 $near] ||
          [inside_any $x $y0 [expr {$x + $width}] $y1 $taken]} {
        incr x $step
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y0
      $inst setPlacementStatus FIRM
      lappend taken [list $x $y0 [expr {$x + $width}] $y1]
      set pending [lrange $pending 1 end]
      incr x $width
    }
    if {![llength $pending]} break
  }
  if {[llength $pending]} {
    error "spares: no room for [llength $pending] cells of the cluster at\
      ([expr {$grid_x / 1000.0}], [expr {$grid_y / 1000.0}])"
  }
}

# ----------------------------------------------------------------------------
# Clusters on the grid
# ----------------------------------------------------------------------------
proc tie_inputs {cluster inputs tie_index_name keep} {
  global block tie_master tie_pin tie_loads
  upvar $tie_index_name tie_index
  set ties {}
  for {set start 0} {$start < [llength $inputs]} {incr start $tie_loads} {
    set tie [odb::dbInst_create $block $tie_master ${cluster}_tie$tie_index]
    set net [odb::dbNet_create $block ${cluster}_low$tie_index]
    incr tie_index
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs $start [expr {$start + $tie_loads - 1}]] {
      $iterm connect $net
    }
    if {$keep} {
      lappend ::held $tie $net
    }
    lappend ties $tie
  }
  return $ties
}

# A grid point inside a keep-out gives its cluster to the nearest point of
# its square, on a 1 um lattice, that a square of SPARE_SPAN_UM around it
# leaves clear, so that the standard cells beside the macros and channels
# keep the block's cluster density.
proc cluster_site {grid_x grid_y} {
  global core keep_out spare_pitch spare_span dbu
  set half   [expr {$spare_span / 2}]
  set reach  [expr {$spare_pitch / 2 / $dbu}]
  set points {}
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      lappend points [list [expr {$i * $i + $j * $j}] [expr {$grid_x + $i * $dbu}] [expr {$grid_y + $j * $dbu}]]
    }
  }
  foreach point [lsort -integer -index 0 $points] {
    lassign $point distance x y
    if {$x - $half < [$core xMin] || $x + $half > [$core xMax] ||
        $y - $half < [$core yMin] || $y + $half > [$core yMax]} continue
    if {![inside_any [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] $keep_out]} {
      return [list $x $y]
    }
  }
  return ""
}

set core     [$block getCoreArea]
# The grid covers the core with whole pitches and is centred on it, so no
# edge strip is farther than half a pitch from a column or line.
set width    [expr {[$core xMax] - [$core xMin]}]
set height   [expr {[$core yMax] - [$core yMin]}]
set columns  [expr {($width + $spare_pitch - 1) / $spare_pitch}]
set lines    [expr {($height + $spare_pitch - 1) / $spare_pitch}]
set first_x  [expr {[$core xMin] + ($width - ($columns - 1) * $spare_pitch) / 2}]
set first_y  [expr {[$core yMin] + ($height - ($lines - 1) * $spare_pitch) / 2}]

# Registers by unit, for the squares of the dense units
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(u_[a-z_]+)} $name -> unit]} continue
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $unit]
}

proc dense_share {x y} {
  global registers spare_pitch
  set half  [expr {$spare_pitch / 2}]
  set all   0
  set dense 0
  foreach register $registers {
    lassign $register rx ry unit
    if {abs($rx - $x) <= $half && abs($ry - $y) <= $half} {
      incr all
      if {$unit in $::env(SPARE_DENSE_UNITS)} {
        incr dense
      }
    }
  }
  return [expr {$all ? double($dense) / $all : 0.0}]
}

# Cluster points are named on a lattice of half a pitch. Every grid point
# is one, and so is every centre of four grid points whose square holds at
# least half its registers in the dense units, so the units where most
# fixes are expected get twice the clusters.
set points {}
for {set row_index 0} {$row_index < $lines} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list [expr {2 * $column}] [expr {2 * $row_index}] \
      [expr {$first_x + $column * $spare_pitch}] [expr {$first_y + $row_index * $spare_pitch}]]
  }
}
for {set row_index 0} {$row_index < $lines - 1} {incr row_index} {
  for {set column 0} {$column < $columns - 1} {incr column} {
    set x [expr {$first_x + $column * $spare_pitch + $spare_pitch / 2}]
    set y [expr {$first_y + $row_index * $spare_pitch + $spare_pitch / 2}]
    if {[dense_share $x $y] < 0.3} continue
    lappend points [list [expr {2 * $column + 1}] [expr {2 * $row_index + 1}] $x $y]
  }
}

set held     {}
set clusters 0
set spares   0
set ties     0
foreach point $points {
  lassign $point column row_index grid_x grid_y
  set site [cluster_site $grid_x $grid_y]
  if {$site ne ""} {
    lassign $site grid_x grid_y

    set cluster [format "%sx%02dy%02d" $spare_prefix $column $row_index]
    set tie_index 0
    set logic {}
    set count [dict create]
    foreach {kind master} $logic_cells {
      set index [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
      dict set count $kind [expr {$index + 1}]
      lappend logic [odb::dbInst_create $block $master ${cluster}_$kind$index]
    }
    set inputs {}
    foreach inst $logic {
      lappend inputs {*}[input_terms $inst]
    }
    set members [concat $logic [tie_inputs $cluster $inputs tie_index 1]]
    lappend held {*}$logic

    # The flops hang on the clock nets ahead of the tree, so that the tree
    # builder balances them and sign-off times their clock pins. A
    # dont_touch flop stops the tree builder (ODB-0370), so the flops and
    # their tie cell stay free and are held by their FIRM placement alone.
    set flops {}
    foreach {kind master} $flop_cells clock $::env(SPARE_FLOP_CLOCKS) {
      set index [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
      dict set count $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block $master ${cluster}_$kind$index]
      [$inst findITerm CLK] connect [$block findNet $clock]
      lappend flops $inst
    }
    set inputs {}
    foreach inst $flops {
      foreach iterm [input_terms $inst] {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          lappend inputs $iterm
        }
      }
    }
    lappend members {*}$flops {*}[tie_inputs $cluster $inputs tie_index 0]

    place_cluster $members $grid_x $grid_y
    incr clusters
    incr ties $tie_index
    incr spares [expr {[llength $members] - $tie_index}]
  }
}
# Supplies first, since no pin of a dont_touch cell can be connected
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

puts [format "spares: %d clusters at %.1f um pitch, %d spare cells, %d tie cells" \
  $clusters [expr {double($spare_pitch) / $dbu}] $spares $ties]

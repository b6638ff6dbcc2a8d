# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# Called by 'make check-floorplan', which passes the flow settings, the
# placed database (PLACED) and the floorplan database (FLOORPLAN).

set failures 0

proc result {ok name detail} {
  global failures
  puts [format "%-4s  %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set limits [read [set handle [open signoff/demod.limits.toml]]]
close $handle
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

# ----------------------------------------------------------------------------
# Starting utilization and outline
# ----------------------------------------------------------------------------
# The synthesized area is read from the floorplan database, which holds the
# netlist before scan, taps and buffering.
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $::env(FLOORPLAN)
set area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu  [[$synthesized getTech] getDbUnitsPerMicron]
set area [expr {$area / $dbu / $dbu}]
odb::dbDatabase_destroy $synthesized

read_db $::env(PLACED)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set width  [um [$core dx]]
set height [um [$core dy]]
set start  [expr {100.0 * $area / ($width * $height)}]
set target [expr {100.0 * $::env(CORE_UTILIZATION)}]
result [expr {abs($start - $target) <= 2.0}] "starting utilization" \
  [format "%.1f%% (cells and macros %.0f um2 in %.1f x %.1f um), target %.0f%% +-2" \
    $start $area $width $height $target]
set aspect [expr {$height / $width}]
result [expr {abs($aspect - $::env(CORE_ASPECT)) <= 0.05}] "outline" \
  [format "height / width %.3f, target %s +-0.05, west edge the long one" $aspect $::env(CORE_ASPECT)]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
set cells 0
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / [um [$core dx]] / [um [$core dy]]}]
result [expr {$unplaced == 0}] "placement" \
  [format "%d cells, %.0f um2, %d unplaced, %.1f%% of the core with macros" \
    $cells $cell_area $unplaced $placed_utilization]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [plain [$inst getName]] $inst
  }
}
result [expr {[dict size $macros] == 10}] "macro count" "[dict size $macros] of 10"

set wrong {}
foreach {name inst} $macros {
  set box [$inst getBBox]
  set west_pins 1
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[um [[$mterm getBBox] xMin]] > 1.0} {
      set west_pins 0
    }
  }
  if {[$inst getOrient] ne "R0" || !$west_pins || [$inst getPlacementStatus] ni {FIRM LOCKED COVER} ||
      [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend wrong "$name [$inst getOrient] [$inst getPlacementStatus]"
  }
}
result [expr {![llength $wrong]}] "macro orientation" \
  [expr {[llength $wrong] ? [join $wrong ", "] : "all R0 with pins west, fixed, inside the core"}]

proc edges {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] west south east north

lassign [edges [dict get $macros u_history/u_macro]] x0 y0 x1 y1
# Macros stand on a 2.16 um grid in y, so their edges may fall short of
# the core edge or of the bank base by less than one step.
set macro_step 2.16
result [expr {$north - $y1 >= 0 && $north - $y1 < $macro_step &&
  abs($x0 - $west - $::env(HISTORY_WEST_UM)) <= 0.3}] \
  "history position" [format "west edge %.2f um in, north edge %.2f um below the core" \
    [expr {$x0 - $west}] [expr {$north - $y1}]]

set columns {}
foreach bank {0 1 2 3 4 5} {
  lassign [edges [dict get $macros "u_buffer_bank\[$bank\].u_ram/u_macro"]] x0 y0 x1 y1
  dict lappend columns [format %.3f $x0] [list $y0 $x1]
}
set column_x [lsort -real [dict keys $columns]]
set ok [expr {[llength $column_x] == 2}]
if {$ok} {
  lassign $column_x inner outer
  set inner_east [lindex [dict get $columns $inner] 0 1]
  set outer_east [lindex [dict get $columns $outer] 0 1]
  set channel [expr {$outer - $inner_east}]
  set lowest [tcl::mathfunc::min {*}[lmap entry [concat {*}[dict values $columns]] {lindex $entry 0}]]
  set ok [expr {[llength [dict get $columns $inner]] == 3 && abs($east - $outer_east) <= 0.3 &&
    abs($channel - $::env(BANK_CHANNEL_UM)) <= 0.1 &&
    $lowest - $south > $::env(BANK_SOUTH_UM) - $macro_step}]
  set detail [format "two columns of three, channel %.2f um, east gap %.2f um, lowest at %.2f um" \
    $channel [expr {$east - $outer_east}] [expr {$lowest - $south}]]
} else {
  set detail "[llength $column_x] bank columns"
}
result $ok "bank columns" $detail

set row {}
foreach name {u_taps[0].u_ram/u_macro u_taps[1].u_ram/u_macro u_delay/u_macro} {
  lappend row [edges [dict get $macros $name]]
}
set gaps {}
for {set i 1} {$i < 3} {incr i} {
  lappend gaps [format %.2f [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 2]}]]
}
set ok [expr {abs($east - [lindex $row 2 2]) <= 0.3}]
foreach entry $row {
  set ok [expr {$ok && abs([lindex $entry 1] - $south) <= 0.01}]
}
foreach gap $gaps {
  set ok [expr {$ok && abs($gap - $::env(SOUTH_CHANNEL_UM)) <= 0.1}]
}
result $ok "south macro row" "on the south edge, channels [join $gaps { and }] um, east gap [format %.2f [expr {$east - [lindex $row 2 2]}]] um"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  } else {
    lappend hard [$blockage getBBox]
  }
}

proc covers {boxes x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box $boxes {
    if {[$box xMin] <= round($x0 * $dbu) + 1 && [$box yMin] <= round($y0 * $dbu) + 1 &&
        [$box xMax] >= round($x1 * $dbu) - 1 && [$box yMax] >= round($y1 * $dbu) - 1} {
      return 1
    }
  }
  return 0
}

set halo $::env(MACRO_HALO_UM)
set missing {}
foreach {name inst} $macros {
  lassign [edges $inst] x0 y0 x1 y1
  if {![covers $hard [expr {max($west, $x0 - $halo)}] [expr {max($south, $y0 - $halo)}] \
      [expr {min($east, $x1 + $halo)}] [expr {min($north, $y1 + $halo)}]]} {
    lappend missing "halo of $name"
  }
  if {![covers $soft [expr {$x0 - $halo - $::env(BUFFER_ROOM_UM)}] $y0 [expr {$x0 - $halo}] $y1]} {
    lappend missing "buffer strip of $name"
  }
}
if {![covers $soft $inner_east $lowest $outer [expr {$lowest + 3 * 42.0}]]} {
  lappend missing "bank channel"
}
foreach entry $row {
  if {![covers $soft [expr {[lindex $entry 0] - $::env(SOUTH_CHANNEL_UM)}] $south [lindex $entry 0] [lindex $entry 3]]} {
    lappend missing "channel west of the south macro at [format %.1f [lindex $entry 0]] um"
  }
}
result [expr {![llength $missing]}] "keep-outs" \
  [expr {[llength $missing] ? "missing: [join $missing {, }]" : "halos, channels and buffer strips all blocked"}]

# Global placement is not legal yet, so a cell that only straddles a halo
# edge is left to the legalizer and only cell centres are judged.
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach blockage $hard {
    if {$x > [$blockage xMin] && $x < [$blockage xMax] && $y > [$blockage yMin] && $y < [$blockage yMax]} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] "cells in halos" "$intruders standard cells centred inside a macro halo"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set order {}
set file [open $::env(PIN_ORDER)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge group port
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> name msb lsb]} {
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      dict lappend order $edge "$name\[$bit\]"
    }
  } else {
    dict lappend order $edge $port
  }
}
close $file

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set listed [expr {[llength [dict get $order west]] + [llength [dict get $order south]]}]
result [expr {$listed == $signal_ports}] "pin list" "$listed listed, $signal_ports signal ports"

foreach {edge layer axis sense} [list west $::env(PIN_LAYER_WEST) y -1 south $::env(PIN_LAYER_SOUTH) x 1] {
  set problems {}
  set previous ""
  foreach name [dict get $order $edge] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      lappend problems "$name missing"
      continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    set at_edge [expr {$edge eq "west" ? [$box xMin] == [$die xMin] : [$box yMin] == [$die yMin]}]
    if {!$at_edge || [[$box getTechLayer] getName] ne $layer} {
      lappend problems "$name off the $edge edge or not on $layer"
    }
    set position [expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {$previous ne "" && ($position - $previous) * $sense <= 0} {
      lappend problems "$name out of order"
    }
    set previous $position
  }
  result [expr {![llength $problems]}] "$edge pins" \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "[llength [dict get $order $edge]] pins in file order on $layer"}]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set problems {}
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  lappend problems "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) against $top_layer"
}
if {$::env(MIN_ROUTING_LAYER) ne "M2"} {
  lappend problems "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) against M2"
}
foreach pin_layer [list $::env(PIN_LAYER_WEST) $::env(PIN_LAYER_SOUTH)] {
  if {[level $pin_layer] < [level M2] || [level $pin_layer] > [level $top_layer]} {
    lappend problems "pins on $pin_layer"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend problems "[plain [$net getName]] is routed before routing"
    break
  }
}
result [expr {![llength $problems]}] "signal layers" \
  [expr {[llength $problems] ? [join $problems ", "] : "M2 to $top_layer"}]

set problems {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set top ""
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set top [[$box getTechLayer] getName]
      }
    }
  }
  if {$top ne $top_supply_layer} {
    lappend problems "$name pins on '$top'"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [level $top_supply_layer]} {
        lappend problems "$name strap on [$layer getName]"
        break
      }
    }
  }
}
result [expr {![llength $problems]}] "supply layers" \
  [expr {[llength $problems] ? [join $problems ", "] : "grid up to $top_supply_layer, supply pins on it"}]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set scan_enable [$block findNet scan_en]
set scanned 0
set spare_flops 0
set problems {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {[string match SDFH* $master] && [string match "$::env(SPARE_PREFIX)*" $name]} {
    # Spare flops hold SE low until a metal fix uses them
    incr spare_flops
  } elseif {[string match SDFH* $master]} {
    incr scanned
    if {$excluded} {
      lappend problems "$name is on a chain"
    }
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      lappend problems "$name SE not on scan_en"
    }
  } elseif {[string match DFF* $master] && !$excluded} {
    lappend problems "$name is no scan flop"
  }
}
result [expr {![llength $problems] && $scanned > 0}] "scan flops" \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "$scanned SDFH on scan_en, exclusions off the chains, $spare_flops spare flops left out"}]

# ----------------------------------------------------------------------------
# Clock generation group
# ----------------------------------------------------------------------------
set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set pin_y   [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set side    $::env(CLOCK_GROUP_UM)
set ys {}
set xs {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  foreach pattern $::env(CLOCK_GROUP) {
    if {[string match $pattern $name]} {
      set box [$inst getBBox]
      lappend xs [um [$box xMin]] [um [$box xMax]]
      lappend ys [um [$box yMin]] [um [$box yMax]]
      break
    }
  }
}
set ok [expr {[llength $xs] > 0}]
if {$ok} {
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  set ok [expr {$spread_x <= $side && $spread_y <= $side && abs($centre_y - $pin_y) <= $side / 2}]
  set detail [format "%d cells in %.1f x %.1f um, centre %.1f um from the clk_core pin height" \
    [expr {[llength $xs] / 2}] $spread_x $spread_y [expr {abs($centre_y - $pin_y)}]]
} else {
  set detail "no clock generation cells found"
}
result $ok "clock generation" $detail

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]

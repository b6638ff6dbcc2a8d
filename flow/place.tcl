# ============================================================================
# place.tcl : timing-driven global placement
# ============================================================================
source flow/load.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Clock generation group
# ----------------------------------------------------------------------------
# Divider, gates, muxes and the root buffer sit together at the height of
# the clk_core pin, a third of the core width in from the west edge, so the
# three related trees start from one point. At that height the sync history
# covers the third-width point, so the group slides west until it clears the
# macro, its halo and its buffer strip.
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set clock_y   [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]
set clock_x   [expr {[$core xMin] + ([$core xMax] - [$core xMin]) / 3}]
set half_side [expr {round($::env(CLOCK_GROUP_UM) * $dbu / 2)}]
set keep_out  [expr {round(($::env(MACRO_HALO_UM) + $::env(BUFFER_ROOM_UM)) * $dbu)}]

proc overlaps_macro {x y half_side keep_out} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x + $half_side > [$box xMin] - $keep_out && $x - $half_side < [$box xMax] + $keep_out &&
        $y + $half_side > [$box yMin] - $keep_out && $y - $half_side < [$box yMax] + $keep_out} {
      return 1
    }
  }
  return 0
}

while {[overlaps_macro $clock_x $clock_y $half_side $keep_out]} {
  set clock_x [expr {$clock_x - $dbu}]
  if {$clock_x - $half_side < [$core xMin]} {
    error "place: no room for the clock generation group at the clk_core pin height"
  }
}

# The placer's regions count every fixed cell of the core against a small
# region and diverge (GPL-0304), so the group is placed legally here on free
# sites nearest the centre and held FIRM through global placement.
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend occupied [$inst getBBox]
  }
}

proc free {x0 y0 x1 y1 occupied} {
  foreach box $occupied {
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      return 0
    }
  }
  return 1
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($centre - $clock_y) <= $half_side} {
    lappend rows [list [expr {abs($centre - $clock_y)}] $row]
  }
}
set rows [lsort -integer -index 0 $rows]

set members {}
foreach pattern $::env(CLOCK_GROUP) {
  foreach cell [get_cells -quiet $pattern] {
    lappend members [sta::sta_to_db_inst $cell]
  }
}

foreach inst $members {
  set width [[$inst getMaster] getWidth]
  set done 0
  foreach entry $rows {
    set row  [lindex $entry 1]
    set box  [$row getBBox]
    set step [[$row getSite] getWidth]
    set x0   [expr {max([$box xMin], $clock_x - $half_side)}]
    set x0   [expr {[$box xMin] + (($x0 - [$box xMin] + $step - 1) / $step) * $step}]
    set last [expr {min([$box xMax], $clock_x + $half_side) - $width}]
    for {set x $x0} {$x <= $last} {incr x $step} {
      if {[free $x [$box yMin] [expr {$x + $width}] [$box yMax] $occupied]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        lappend occupied [$inst getBBox]
        set done 1
        break
      }
    }
    if {$done} break
  }
  if {!$done} {
    error "place: no free site for [$inst getName] in the clock generation group"
  }
}
puts [format "place: %d clock generation cells at (%.1f, %.1f) um" [llength $members] \
  [expr {double($clock_x) / $dbu}] [expr {double($clock_y) / $dbu}]]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Synthesis buffers are taken out ahead of timing-driven placement, which
# buffers again where it needs to. The hand-placed clock cells are held
# while the buffers go and released before the placer's own repair, which
# stops on dont_touch loads (RSZ-3006).
if {$::env(PLACE_BOUNDS) ne ""} {
  source flow/place_bounds.tcl
}

set clock_cells [get_cells -quiet $::env(CLOCK_GROUP)]
set_dont_touch $clock_cells
remove_buffers
unset_dont_touch $clock_cells

# The resizer runs virtually inside the placer and none of its changes are
# kept. The netlist is buffered once, on the final placement.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind for the whole netlist, and the
# low one drove 66 flop inputs and the constant ports at a slew of 2.84 ns.
# Each load now gets a tie cell of its own beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  if {![llength [get_cells -quiet -filter "ref_name == $cell" *]]} continue
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  set library  [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# They go in ahead of every hold repair, so that the shift-mode repair after
# the tree sees the scan ports' final wiring.
source flow/port_buffers.tcl
puts "place: [buffer_bare_ports $::env(PORT_BUFFER)] port buffers"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# They go in after the tie repair, which would take up their tie cells, and
# ahead of legalization, which moves the placed logic off them.
source flow/spares.tcl

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
# A 90-load net passed repair here and broke the slew limit by 7% once
# routed, so wide nets are split and repair keeps a margin.
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
detailed_placement

# Sizing and buffering on the worst paths, then legalize again
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 0 -max_utilization 70
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
check_placement

# Buffers from repair come without supply connections
global_connect
report_design_area

write_db $stage_dir/placed.odb

# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================
source flow/load.tcl

# Parasitics, then the constraints, then the parasitics again, in the order
# of the sign-off timing check. The SDC sets the port budgets against the
# mean register clock arrival at the time it is read, so read ahead of the
# SPEF a port path came out 4 ps better than sign-off's (hold at FF +9.9
# against +5.6 ps). The second read reaches the nets whose models the SDC's
# arrival query fixed.
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
source flow/pnr_report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set summary [open $stage_dir/eco.rpt w]
puts $summary "shift-mode hold repair (flow/eco_shift.tcl)"
set shift_report [open $stage_dir/eco_shift.rpt]
foreach line [split [string trim [read $shift_report]] "\n"] {
  puts $summary "  $line"
}
close $shift_report
puts $summary "functional repair, extracted parasitics (WNS ps, TNS ps, endpoints)"
puts $summary "before  setup at SS [pair_slack * * max ss]  hold at FF [pair_slack * * min ff]"

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
# Each standard cell's master, place and nets are noted, so that only the
# nets of new, resized, moved or removed cells lose their wires below.
set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [$master getName] [$inst getLocation] $nets]
}

# The shift-mode session before this one (flow/eco_shift.tcl) added hold
# buffers on the routed database without legalizing or routing them. They
# are dropped from the snapshot, so that they count as new cells here and
# their nets are routed with the rest.
set shift_cells 0
set shift_list [open $::env(SHIFT_CELLS)]
foreach name [split [string trim [read $shift_list]] "\n"] {
  if {$name eq ""} continue
  if {![dict exists $before $name]} {
    error "eco: $name from the shift-mode repair is not a standard cell of the database"
  }
  dict unset before $name
  incr shift_cells
}
close $shift_list
puts "eco: $shift_cells cells from the shift-mode hold repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# scan_mode is held by case analysis, so no repair buffered its wire from
# the south edge to the clock muxes (414 ps of slew at global route). One
# strong buffer beside the pin left 463 ps after routing, so the wire gets
# a repeater every 40 um, placed from the loads back to the pin.
set repeater_spacing 40.0
foreach port $::env(ECO_BUFFER_PORTS) {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set load_x 0.0
  set load_y 0.0
  set loads [$block findNet $port]
  foreach iterm [$loads getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set load_x [expr {$load_x + double($x) / $dbu / [llength [$loads getITerms]]}]
    set load_y [expr {$load_y + double($y) / $dbu / [llength [$loads getITerms]]}]
  }
  set length [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
  set count  [expr {max(1, int(ceil($length / $repeater_spacing)))}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set fraction [expr {($index - 0.5) / $count}]
    set location [list [expr {$pin_x + $fraction * ($load_x - $pin_x)}] \
      [expr {$pin_y + $fraction * ($load_y - $pin_y)}]]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $port -location $location \
      -buffer_name ${port}_repeater_$index
  }
  puts [format "eco: %s %.0f um from pin to loads, %d repeaters" $port $length $count]
}

# Port buffers are placed with the cells. Any port left bare by a later
# repair gets one here, after which shift-mode hold is no longer repaired,
# so the count must stay zero.
source flow/port_buffers.tcl
set port_buffers [buffer_bare_ports $::env(PORT_BUFFER)]
puts "eco: $port_buffers port buffers"
if {$port_buffers > 0} {
  puts "eco: warning, $port_buffers ports were bare after placement"
}

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------
# A few carry chains in sync miss setup with every cell on them already
# SLVT, so their capture flops take a later clock. The hold repair below
# then covers their data and scan inputs.
source flow/useful_skew.tcl
set skewed [useful_skew $::env(SKEW_BUFFER) $::env(SKEW_ROUNDS) $::env(SKEW_STEP_PS) \
  $::env(SKEW_LIMIT_PS) $::env(SKEW_LAUNCH_MARGIN_PS)]
puts $summary "clock pins delayed for setup $skewed"

# Setup and slew are left to the swaps after extraction. Repairs here see
# only estimated wires for the nets that they change, and in a trial a
# setup and electrical repair here took the worst setup from -40 to -93 ps.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) \
  -max_utilization $::env(REPAIR_UTILIZATION)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# Unchanged cells are locked, so legalization moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Wires of touched nets
# ----------------------------------------------------------------------------
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_location
    if {$old_master eq [$master getName] && $old_location eq [$inst getLocation]} continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set removed_cells 0
dict for {name entry} $before {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed_cells
  foreach net_name [lindex $entry 2] {
    dict set touched $net_name 1
  }
}
set destroyed 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed_cells new, resized or moved cells, $removed_cells removed, $destroyed nets unrouted"
puts $summary "cells new, resized or moved $changed_cells, removed $removed_cells, nets rerouted $destroyed"

# ----------------------------------------------------------------------------
# Wires cut on a pin at a gcell edge
# ----------------------------------------------------------------------------
# Detailed route cuts its wires at the edges of its routing windows, which
# are gcell edges. The incremental route takes a pin as reached wherever a
# cut of its net lies on the pin's metal, and stops with DRT-1231 when the
# window on that side of the edge holds none of the pin's access points
# (the M2 scan enable bar of SDFHx1 spans three gcells). Such nets lose
# their wires here, so that they are routed again from the access points.
set grid [$block getGCellGrid]
if {$grid eq "NULL" || ![llength [$grid getGridX]] || ![llength [$grid getGridY]]} {
  error "eco: the database has no gcell grid"
}
set edge_x {}
foreach x [$grid getGridX] {
  dict set edge_x $x 1
}
set edge_y {}
foreach y [$grid getGridY] {
  dict set edge_y $y 1
}

set decoder [odb::dbWireDecoder]
set cut_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue

  set cuts {}
  set layer ""
  set x ""
  set y ""
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
        || $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[dict exists $edge_x $x] || [dict exists $edge_y $y]} {
        lappend cuts [list $layer $x $y]
      }
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      if {$x ne "" && ([dict exists $edge_x $x] || [dict exists $edge_y $y])} {
        lappend cuts [list [[$via getBottomLayer] getName] $x $y]
        lappend cuts [list [[$via getTopLayer] getName] $x $y]
      }
      set layer [[$decoder getLayer] getName]
    }
  }
  if {$cuts eq {}} continue

  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape pin_layer rect
      set pin_layer [$pin_layer getName]
      foreach cut $cuts {
        lassign $cut cut_layer x y
        if {$cut_layer eq $pin_layer && $x >= [$rect xMin] && $x <= [$rect xMax]
            && $y >= [$rect yMin] && $y <= [$rect yMax]} {
          dict set cut_pins [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
dict for {net_name pin} $cut_pins {
  odb::dbWire_destroy [[$block findNet $net_name] getWire]
  incr destroyed
  puts "eco: [string map {\\ ""} $pin] on $net_name cut at a gcell edge, unrouted"
}
puts "eco: [dict size $cut_pins] nets cut on a pin at a gcell edge unrouted"
puts $summary "nets cut on a pin at a gcell edge [dict size $cut_pins]"

# Pins on which a route still stopped with DRT-1231 are listed in the
# settings, or found by flow/eco_run.sh in an earlier attempt, and their
# nets lose their wires so that the route starts them afresh. A second
# route in the same session after the error went on with thousands of
# violations, so the stage is not retried in place.
set unroute_pins $::env(ECO_UNROUTE_PINS)
if {[file exists $stage_dir/unroute_pins.txt]} {
  set found_pins [open $stage_dir/unroute_pins.txt]
  lappend unroute_pins {*}[split [string trim [read $found_pins]] "\n"]
  close $found_pins
}
foreach pin $unroute_pins {
  if {$pin eq ""} continue
  regexp {^(.*)/([^/]+)$} $pin -> cell_name term_name
  set found 0
  foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] ne $cell_name} continue
    set net [[$inst findITerm $term_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    puts "eco: $pin on [$net getName] unrouted"
    set found 1
  }
  if {!$found} {
    error "eco: no cell $cell_name for the pins to unroute"
  }
}

global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------
if {$destroyed > 0} {
  detailed_route \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -output_drc $stage_dir/drc.rpt \
    -verbose 1
}
check_antennas -report_file $stage_dir/antennas.rpt

set fill_cells {}
foreach cell $::env(FILL_CELLS) {
  foreach vt $::env(VT_TAGS) {
    lappend fill_cells [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement $fill_cells
global_connect
check_placement

# extract_parasitics rewrites every wire as ordered paths and drops the
# router's patches, so the database is written here and the swaps run on
# a fresh read of it in flow/eco_swap.tcl.
write_db $stage_dir/routed.odb

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef -corner ss $stage_dir/final.spef
read_spef -corner ff $stage_dir/final.spef

puts $summary "routed  setup at SS [pair_slack * * max ss]  hold at FF [pair_slack * * min ff]"
close $summary

# ============================================================================
# macros.tcl : SRAM placement, keep-outs and tap cells
# ============================================================================
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set west  [expr {double([$core xMin]) / $dbu}]
set south [expr {double([$core yMin]) / $dbu}]
set east  [expr {double([$core xMax]) / $dbu}]
set north [expr {double([$core yMax]) / $dbu}]
set halo  $::env(MACRO_HALO_UM)

# Macro corners go on the site grid in x and, in y, on a grid of 2.16 um,
# which is eight rows and 45 M4 tracks. The SRAM signal pins stand on every
# M4 track of the west face, 12 nm above a multiple of the 48 nm pitch from
# the macro's origin, as the M4 tracks do from the die's. A macro between
# those steps puts every pin off its track, and the detailed router then
# finds no path to some of them (DRT-0255). Corners are rounded toward the
# south-west so that a macro on the north or east edge stays inside the core.
set macro_step_y 2.16

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc macro {pattern} {
  set found [get_cells $pattern]
  if {[llength $found] != 1} {
    error "macros: '$pattern' matches [llength $found] instances"
  }
  return [sta::sta_to_db_inst $found]
}

proc size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place {inst x y} {
  global west south macro_step_y
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [snap $x $west 0.054] [snap $y $south $macro_step_y]]
}

# ----------------------------------------------------------------------------
# Sync history on the north edge
# ----------------------------------------------------------------------------
set history [macro u_history/u_macro]
lassign [size $history] history_width history_height
place $history [expr {$west + $::env(HISTORY_WEST_UM)}] [expr {$north - $history_height}]

# ----------------------------------------------------------------------------
# Buffer banks in two columns on the east edge
# ----------------------------------------------------------------------------
set bank_width  [lindex [size [macro {u_buffer_bank[0].u_ram/u_macro}]] 0]
set bank_height [lindex [size [macro {u_buffer_bank[0].u_ram/u_macro}]] 1]
set east_column [expr {$east - $bank_width}]
set west_column [expr {$east_column - $::env(BANK_CHANNEL_UM) - $bank_width}]
set bank_base   [expr {$south + ceil($::env(BANK_SOUTH_UM) / 0.27) * 0.27}]

# 42 um is no whole number of steps, so each bank starts on the first step
# above the one below it.
set bank_pitch [expr {ceil($bank_height / $macro_step_y - 1e-6) * $macro_step_y}]
for {set bank 0} {$bank < 6} {incr bank} {
  set x [expr {$bank < 3 ? $west_column : $east_column}]
  set y [expr {$bank_base + ($bank % 3) * $bank_pitch}]
  place [macro "u_buffer_bank\[$bank\].u_ram/u_macro"] $x $y
}

# ----------------------------------------------------------------------------
# Tap banks and delay line along the south edge
# ----------------------------------------------------------------------------
set south_row [list [macro {u_taps[0].u_ram/u_macro}] [macro {u_taps[1].u_ram/u_macro}] \
  [macro u_delay/u_macro]]
set regfile_width  [lindex [size [lindex $south_row 0]] 0]
set regfile_height [lindex [size [lindex $south_row 0]] 1]
set x [expr {$east - 3 * $regfile_width - 2 * $::env(SOUTH_CHANNEL_UM)}]
foreach inst $south_row {
  place $inst $x $south
  set x [expr {$x + $regfile_width + $::env(SOUTH_CHANNEL_UM)}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Pins on tracks
# ----------------------------------------------------------------------------
# Every horizontal signal pin of every macro must be centred on a track of
# its layer. The stage stops otherwise.
proc track_offsets {layer} {
  foreach grid [[ord::get_db_block] getTrackGrids] {
    if {[[$grid getTechLayer] getName] ne $layer} continue
    set patterns {}
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend patterns [$grid getGridPatternY $i]
    }
    return $patterns
  }
  error "macros: no track grid on $layer"
}

set off_track 0
set checked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
        if {$layer ni {M2 M4 M6}} continue
        set centre [expr {[lindex [$inst getLocation] 1] + ([$geometry yMin] + [$geometry yMax]) / 2}]
        set on 0
        foreach pattern [track_offsets $layer] {
          lassign $pattern origin count step
          if {($centre - $origin) % $step == 0} {
            set on 1
          }
        }
        incr checked
        if {!$on} {
          incr off_track
        }
      }
    }
  }
}
puts "macros: $checked horizontal macro pin shapes checked, $off_track off their tracks"
if {$checked == 0 || $off_track > 0} {
  error "macros: macro pins off the routing tracks"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Hard halos keep cells off the macro edges. Soft blockages keep the global
# placer out of the channels and the strip in front of each macro's pins,
# which is left for the hold buffers that every SRAM input needs.
proc blockage {x0 y0 x1 y1 soft} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} {
    $box setSoft
  }
}

set room $::env(BUFFER_ROOM_UM)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  blockage [expr {max($west, $x0 - $halo)}] [expr {max($south, $y0 - $halo)}] \
    [expr {min($east, $x1 + $halo)}] [expr {min($north, $y1 + $halo)}] 0
  blockage [expr {$x0 - $halo - $room}] $y0 [expr {$x0 - $halo}] $y1 1
}

set banks [lmap bank {0 1 2 3 4 5} {[macro "u_buffer_bank\[$bank\].u_ram/u_macro"] getBBox}]
set channel_west  [expr {[tcl::mathfunc::max {*}[lmap box [lrange $banks 0 2] {$box xMax}]] / double($dbu)}]
set channel_east  [expr {[tcl::mathfunc::min {*}[lmap box [lrange $banks 3 5] {$box xMin}]] / double($dbu)}]
set channel_south [expr {[tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]] / double($dbu)}]
set channel_north [expr {[tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]] / double($dbu)}]
blockage $channel_west $channel_south $channel_east $channel_north 1

foreach inst $south_row {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  blockage [expr {$x0 - $::env(SOUTH_CHANNEL_UM)}] [expr {double([$box yMin]) / $dbu}] $x0 \
    [expr {double([$box yMax]) / $dbu}] 1
}

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------
set tap_cell TAPCELL_ASAP7_75t_[lindex $::env(VT_TAGS) 0]
tapcell -distance $::env(TAP_DISTANCE_UM) -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

write_db $stage_dir/macros.odb

# ============================================================================
# check_spares.tcl : spare clusters against the spare convention
# ============================================================================
source [file join [file dirname [info script]] unit_bins.tcl]
read_db $::env(INPUT)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set pitch  $::env(SPARE_PITCH_UM)

set max_pitch_um   20
set max_tie_loads  $::env(SPARE_TIE_LOADS)
set min_share_pct  1.0
set bin_um         5.0
set dense_units    {u_equalizer u_coherent u_sync}

# Least mix of one cluster: class, cell name pattern, count
set mix {
  inverter {^INVx}        2
  nand2    {^NAND2x}      2
  nor2     {^NOR2x}       2
  aoi22    {^AOI22x}      1
  oai22    {^OAI22x}      1
  xor2     {^XN?OR2x}     1
  buffer   {^BUFx}        1
  delay    {^HB[0-9]}     1
  flop     {^(SDF|DFF)}   2
}

set failures {}
proc failure {text} {
  lappend ::failures $text
}

proc stop {text} {
  puts "CHECK FAIL: $text"
  exit 1
}

if {$prefix eq ""} {
  stop "SPARE_PREFIX is empty"
}
if {![string is double -strict $pitch] || $pitch <= 0} {
  stop "SPARE_PITCH_UM '$pitch' is no length"
}

# ----------------------------------------------------------------------------
# Used-spare list
# ----------------------------------------------------------------------------
# A patched database comes with the list that the metal-only ECO stage
# writes: a comment line, then spare, cell and function separated by tabs.
# An empty USED_SPARES stands for a database without a patch.
set used_file [expr {[info exists ::env(USED_SPARES)] ? [string trim $::env(USED_SPARES)] : ""}]
set used {}
if {$used_file ne ""} {
  if {![file isfile $used_file]} {
    stop "used-spare list $used_file does not exist"
  }
  set file [open $used_file]
  set lines [split [read $file] \n]
  close $file
  if {![string match "#*" [lindex $lines 0]]} {
    stop "used-spare list $used_file does not begin with a comment line"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {[string trim $line] eq ""} continue
    set fields [split $line \t]
    lassign $fields name cell function
    set name [string map {\\ {}} $name]
    if {[llength $fields] != 3 || $name eq "" || $cell eq "" || [string trim $function] eq ""} {
      stop "used-spare list $used_file, line $number is not spare, cell and function separated by tabs"
    }
    if {[dict exists $used $name]} {
      stop "used-spare list $used_file names $name twice"
    }
    dict set used $name [list $cell $function]
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc is_clocked {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc is_physical {master} {
  set name [$master getName]
  return [expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP} ||
                [regexp {^(FILLER|DECAP|TAPCELL)} $name]}]
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
set pattern    "^[string map {. \\.} $prefix]x\\d+y\\d+_\[a-z\]+\\d+\$"
set cells      0
set macros     {}
set registers  {}
set spares     {}
set ties       {}
set by_class   {}
set by_cell    {}
set tie_cells  {}
set clusters   {}
set cell_centres {}
set unparsed   {}
set spare_of   {}
set loose      0
set touchable  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[is_physical $master]} continue
  incr cells
  set name [$inst getName]
  if {![string match $prefix* $name]} {
    if {[$master getType] eq "CORE" && [is_clocked $master] && [$inst isPlaced]} {
      lappend registers [list [string map {\\ {}} $name] {*}[centre $inst]]
    }
    continue
  }
  if {![regexp $pattern $name]} {
    lappend unparsed $name
    continue
  }
  set cluster [string range $name 0 [expr {[string last _ $name] - 1}]]
  dict lappend cell_centres $cluster [centre $inst]
  if {![dict exists $clusters $cluster]} {
    dict set clusters $cluster {}
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    incr loose
  }
  set cell [$master getName]
  if {[regexp {^TIE(LO|HI)x} $cell]} {
    lappend ties $inst
    dict set tie_cells $cell 1
    continue
  }
  set class ""
  foreach {candidate cell_pattern count} $mix {
    if {[regexp $cell_pattern $cell]} {
      set class $candidate
      break
    }
  }
  if {$class eq ""} {
    failure "$name is a $cell, which is no cell of the spare mix"
    continue
  }
  lappend spares $inst
  dict set spare_of $name $inst
  if {$class ne "flop" && ![$inst isDoNotTouch]} {
    incr touchable
  }
  dict incr by_class $class
  dict set by_cell $class $cell 1
  dict update clusters $cluster entry {
    dict incr entry $class
  }
}
if {[llength $unparsed]} {
  stop "[llength $unparsed] names with the spare prefix are not <cluster>_<kind><index>:\
    [join [lrange $unparsed 0 4] {, }]"
}
if {![dict size $clusters]} {
  stop "no instance named $prefix* in $::env(INPUT)"
}
if {![llength $registers]} {
  stop "no placed register in $::env(INPUT)"
}

# Every listed spare must be a spare of the mix in this database, with the
# cell that the list gives.
dict for {name entry} $used {
  set cell [lindex $entry 0]
  if {![dict exists $spare_of $name]} {
    failure "$name is on the used-spare list, but is no spare of $::env(INPUT)"
  } elseif {[[[dict get $spare_of $name] getMaster] getName] ne $cell} {
    failure "$name is on the used-spare list as $cell, but is a\
      [[[dict get $spare_of $name] getMaster] getName]"
  }
}

# ----------------------------------------------------------------------------
# Mix of each cluster
# ----------------------------------------------------------------------------
foreach {class cell_pattern count} $mix {
  set short {}
  dict for {cluster entry} $clusters {
    if {![dict exists $entry $class] || [dict get $entry $class] < $count} {
      lappend short $cluster
    }
  }
  if {[llength $short]} {
    failure "[llength $short] clusters hold fewer than $count $class: [join [lrange $short 0 4] {, }]"
  }
}

# ----------------------------------------------------------------------------
# Ties and open outputs
# ----------------------------------------------------------------------------
# Every input of a spare must hang on a net driven by a tie cell alone, and
# every output must be without a net, so that the spare costs no timing.
# A spare flop's clock pin is the exception and must be on a clock net,
# because sign-off's constrained check fails a register clock pin that no
# clock reaches.
#
# With a used-spare list, a spare with an input off its tie net or an
# output on a net is in use, and is exempt from both rules when listed. A
# spare in use must be listed, and a listed spare must be in use.
set bare_inputs  {}
set untied       {}
set unclocked    {}
set clocked      0
set driven       {}
set tie_nets     {}
foreach inst [concat $spares $ties] {
  set is_tie      [expr {[lsearch -exact $ties $inst] >= 0}]
  set inst_untied {}
  set inst_driven {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend bare_inputs $pin
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[$net getSigType] eq "CLOCK"} {
          incr clocked
        } else {
          lappend unclocked "$pin on [$net getName]"
        }
        continue
      }
      set drivers [lmap other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        [[$other getInst] getMaster] getName
      }]
      if {[llength $drivers] != 1 || ![regexp {^TIE(LO|HI)x} [lindex $drivers 0]] ||
          [llength [$net getBTerms]]} {
        lappend inst_untied "$pin on [$net getName]"
        continue
      }
      dict set tie_nets [$net getName] $net
    } elseif {[$iterm isOutputSignal]} {
      if {$is_tie} {
        if {$net ne "NULL"} {
          dict set tie_nets [$net getName] $net
        }
      } elseif {$net ne "NULL"} {
        lappend inst_driven "$pin drives [$net getName]"
      }
    }
  }

  set name   [$inst getName]
  set in_use [expr {[llength $inst_untied] || [llength $inst_driven]}]
  if {$used_file eq "" || $is_tie} {
    lappend untied {*}$inst_untied
    lappend driven {*}$inst_driven
  } elseif {[dict exists $used $name]} {
    if {!$in_use} {
      failure "$name is on the used-spare list, but its inputs are all tied and its output is open"
    }
  } elseif {$in_use} {
    failure "$name is in use but not on the used-spare list: [join [concat $inst_untied $inst_driven] {, }]"
  }
}
set most_loads 0
set crowded {}
dict for {name net} $tie_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  set most_loads [expr {max($most_loads, $loads)}]
  if {$loads > $max_tie_loads} {
    lappend crowded "$name $loads"
  }
}
foreach {list text} [list $bare_inputs "spare inputs without a net" \
                          $untied "spare inputs on a net that no tie cell alone drives" \
                          $unclocked "spare clock pins on no clock net" \
                          $driven "spare outputs on a net" \
                          $crowded "tie nets with more than $max_tie_loads loads"] {
  if {[llength $list]} {
    failure "[llength $list] $text: [join [lrange $list 0 4] {, }]"
  }
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The grid is that of flow/spares.tcl, in database units: whole pitches
# that cover the core, centred on it. A point
# is open when some point of its square, on a 1 um lattice, leaves a square
# of SPARE_SPAN_UM clear of the core edge, the macros with their halos and
# the placement blockages, and its cluster must then lie in that square.
# The centres of four grid points may hold a cluster as well (the squares
# of the dense units), named on the lattice of half a pitch.
set core      [$block getCoreArea]
set step      [expr {round($pitch * $dbu)}]
set halo      [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set half_span [expr {round($::env(SPARE_SPAN_UM) * $dbu) / 2}]
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clear_square {x y half core keep_outs} {
  if {$x - $half < [$core xMin] || $x + $half > [$core xMax] ||
      $y - $half < [$core yMin] || $y + $half > [$core yMax]} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x - $half < $x1 && $x + $half > $x0 && $y - $half < $y1 && $y + $half > $y0} {
      return 0
    }
  }
  return 1
}

set points  {}
set middles {}
set reach   [expr {$step / 2 / $dbu}]
set width     [expr {[$core xMax] - [$core xMin]}]
set height    [expr {[$core yMax] - [$core yMin]}]
set columns   [expr {($width + $step - 1) / $step}]
set grid_rows [expr {($height + $step - 1) / $step}]
set first_x   [expr {[$core xMin] + ($width - ($columns - 1) * $step) / 2}]
set first_y   [expr {[$core yMin] + ($height - ($grid_rows - 1) * $step) / 2}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $step}]
    set y [expr {$first_y + $row * $step}]
    set open 0
    for {set i -$reach} {$i <= $reach && !$open} {incr i} {
      for {set j -$reach} {$j <= $reach} {incr j} {
        if {[clear_square [expr {$x + $i * $dbu}] [expr {$y + $j * $dbu}] $half_span $core $keep_outs]} {
          set open 1
          break
        }
      }
    }
    if {$open} {
      dict set points [format "%sx%02dy%02d" $prefix [expr {2 * $column}] [expr {2 * $row}]] \
        [list [microns $x] [microns $y]]
    }
    if {$row < $grid_rows - 1 && $column < $columns - 1} {
      dict set middles [format "%sx%02dy%02d" $prefix [expr {2 * $column + 1}] [expr {2 * $row + 1}]] \
        [list [microns [expr {$x + $step / 2}]] [microns [expr {$y + $step / 2}]]]
    }
  }
}

if {$pitch > $max_pitch_um} {
  failure "grid pitch $pitch um is above $max_pitch_um um"
}
set extra {}
dict for {cluster point} $points {
  if {![dict exists $clusters $cluster]} {
    lassign $point x y
    failure [format "grid point %s at (%.2f, %.2f) um holds no cluster" $cluster $x $y]
  }
}
dict for {cluster centres} $cell_centres {
  set x [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 0}]] / [llength $centres]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 1}]] / [llength $centres]}]
  dict set centre_of $cluster [list $x $y]
  if {[dict exists $points $cluster]} {
    lassign [dict get $points $cluster] grid_x grid_y
  } elseif {[dict exists $middles $cluster]} {
    lassign [dict get $middles $cluster] grid_x grid_y
  } else {
    lappend extra $cluster
    continue
  }
  if {abs($x - $grid_x) > $pitch / 2 || abs($y - $grid_y) > $pitch / 2} {
    failure [format "%s is centred at (%.2f, %.2f) um, more than half a pitch from its grid point" \
      $cluster $x $y]
  }
}
if {[llength $extra]} {
  failure "[llength $extra] clusters on no open grid point: [join [lrange $extra 0 4] {, }]"
}

# ----------------------------------------------------------------------------
# Share of the standard cells
# ----------------------------------------------------------------------------
# Only the free spares count, because a used spare is no longer available
# for a later fix. The cluster mix above still counts every spare.
set listed 0
dict for {name entry} $used {
  if {[dict exists $spare_of $name]} { incr listed }
}
set free  [expr {[llength $spares] - $listed}]
set share [expr {100.0 * $free / $cells}]
set share_text [expr {$used_file eq "" ? "spares" : "free spares"}]
if {$share < $min_share_pct} {
  failure [format "%s are %.2f%% of the standard cells, below %.1f%%" $share_text $share $min_share_pct]
}

# ----------------------------------------------------------------------------
# Clusters by unit area
# ----------------------------------------------------------------------------
# Each cell of the unit table counts its area in the 5 um bin that holds its
# centre, and a bin belongs to the unit with the most cell area in it. A
# unit's placed area is the area of its bins. The block's is that of every
# bin that belongs to a unit, and each cluster counts in the bin of its
# centre.
set table_cells 0
set bins        {}
set unit_bins   {}
set unit_clusters {}
set file [open $::env(UNIT_TABLE)]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    die {
      lassign [lrange $line 1 4] die_x die_y
    }
    cell {
      incr table_cells
      lassign [lrange $line 1 5] x0 y0 x1 y1 label
      if {![string match u_* $label]} continue
      unit_bins_add bins $x0 $y0 $x1 $y1 $label $die_x $die_y $bin_um
    }
    macro {}
    default {
      close $file
      stop "unit table line '$line' not understood"
    }
  }
}
close $file
set instances [expr {[llength [$block getInsts]] - [llength $macros]}]
if {![info exists die_x] || $table_cells != $instances} {
  stop "unit table $::env(UNIT_TABLE) lists $table_cells cells, the database $instances"
}

# Bins whose centre lies in a keep-out (the bank channel and pin strips,
# where detailed placement may still put cells) hold no cluster by rule, so
# they count for no unit.
set owner {}
dict for {bin areas} $bins {
  lassign $bin bin_x bin_y
  set centre_x [expr {round(($die_x + ($bin_x + 0.5) * $bin_um) * $dbu)}]
  set centre_y [expr {round(($die_y + ($bin_y + 0.5) * $bin_um) * $dbu)}]
  if {![clear_square $centre_x $centre_y 0 $core $keep_outs]} continue
  set best [unit_bins_owner $areas]
  dict set owner $bin $best
  dict incr unit_bins $best
}
dict for {cluster point} $centre_of {
  lassign $point x y
  set bin "[expr {int(floor(($x - $die_x) / $bin_um))}] [expr {int(floor(($y - $die_y) / $bin_um))}]"
  if {[dict exists $owner $bin]} {
    set unit [dict get $owner $bin]
    dict incr unit_clusters $unit
    dict incr unit_clusters block
    if {$unit ni $dense_units} {
      dict incr unit_clusters elsewhere
    }
  }
}
dict set unit_bins block [dict size $owner]
dict set unit_bins elsewhere 0
dict for {bin unit} $owner {
  if {$unit ni $dense_units} {
    dict incr unit_bins elsewhere
  }
}

proc density {unit} {
  set clusters [expr {[dict exists $::unit_clusters $unit] ? [dict get $::unit_clusters $unit] : 0}]
  set area [expr {[dict get $::unit_bins $unit] * $::bin_um * $::bin_um}]
  return [list $clusters $area [expr {1000.0 * $clusters / $area}]]
}

# The dense units are held to the bins of every other unit (elsewhere).
if {![dict get $unit_bins elsewhere]} {
  stop "no bin belongs to a unit outside the dense units"
}
set other_density [lindex [density elsewhere] 2]
foreach unit $dense_units {
  if {![dict exists $unit_bins $unit]} {
    failure "unit $unit owns no bin"
    continue
  }
  lassign [density $unit] count area value
  if {$value < $other_density} {
    failure [format "%s has %.3f clusters per 1000 um2, fewer than the %.3f of the other units" \
      $unit $value $other_density]
  }
}

# ----------------------------------------------------------------------------
# Distance from the registers
# ----------------------------------------------------------------------------
# Clusters are sorted by x, so the search from each register stops once the
# x distance alone exceeds the best found.
set sorted [lsort -real -index 0 [dict values $centre_of]]
set xs [lmap point $sorted {lindex $point 0}]
set farthest 0.0
foreach register $registers {
  lassign $register name x y
  set start [expr {max(0, [lsearch -sorted -real -bisect $xs $x])}]
  set best 1e30
  for {set i $start} {$i < [llength $sorted]} {incr i} {
    lassign [lindex $sorted $i] cx cy
    if {$cx - $x > $best} break
    set best [expr {min($best, hypot($cx - $x, $cy - $y))}]
  }
  for {set i [expr {$start - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $sorted $i] cx cy
    if {$x - $cx > $best} break
    set best [expr {min($best, hypot($cx - $x, $cy - $y))}]
  }
  if {$best > $farthest} {
    set farthest $best
    set farthest_at $register
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines {}
lappend lines "Spare cells by the spare convention"
lappend lines [format "%-24s %s" database $::env(INPUT)]
lappend lines [format "%-24s %s" "unit table" $::env(UNIT_TABLE)]
lappend lines [format "%-24s %s" prefix $prefix]
if {$used_file ne ""} {
  lappend lines [format "%-24s %s" "used-spare list" $used_file]
}
lappend lines ""
lappend lines "Spare cells by class, with the least count of any cluster against the mix."
lappend lines ""
lappend lines [format "%-10s %-44s %7s %9s %7s" class cells count "least" needed]
foreach {class cell_pattern count} $mix {
  set least [expr {1 << 30}]
  dict for {cluster entry} $clusters {
    set least [expr {min($least, [dict exists $entry $class] ? [dict get $entry $class] : 0)}]
  }
  set names [expr {[dict exists $by_cell $class] ? [join [lsort [dict keys [dict get $by_cell $class]]] " "] : "-"}]
  set total [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : 0}]
  lappend lines [format "%-10s %-44s %7d %9d %7d" $class $names $total $least $count]
}
lappend lines [format "%-10s %-44s %7d" tie [join [lsort [dict keys $tie_cells]] " "] [llength $ties]]
lappend lines ""
lappend lines "Figures of the block, with their limits."
lappend lines ""
lappend lines [format "%-44s %12s %12s" figure value limit]
lappend lines [format "%-44s %12d %12s" "clusters" [dict size $clusters] ""]
lappend lines [format "%-44s %12d %12s" "open grid points" [dict size $points] ""]
lappend lines [format "%-44s %12s %12s" "grid pitch, um" $pitch "at most $max_pitch_um"]
lappend lines [format "%-44s %12d %12s" "spare cells, ties apart" [llength $spares] ""]
if {$used_file ne ""} {
  lappend lines [format "%-44s %12d %12s" "  on the used-spare list" $listed ""]
  lappend lines [format "%-44s %12d %12s" "  free" $free ""]
}
lappend lines [format "%-44s %12d %12s" "standard cells" $cells ""]
set share_label [expr {$used_file eq "" ? "spare share" : "free spare share"}]
lappend lines [format "%-44s %11.2f%% %12s" "$share_label of the standard cells" $share "at least $min_share_pct%"]
lappend lines [format "%-44s %12d %12s" "spare and tie cells not FIRM" $loose ""]
lappend lines [format "%-44s %12d %12s" "logic spares without dont_touch" $touchable ""]
lappend lines [format "%-44s %12d %12s" "spare flop clock pins on a clock net" $clocked ""]
lappend lines [format "%-44s %12d %12s" "tie nets of the spares" [dict size $tie_nets] ""]
lappend lines [format "%-44s %12d %12s" "most loads on a tie net" $most_loads "at most $max_tie_loads"]
lappend lines [format "%-44s %12d %12s" "registers" [llength $registers] ""]
lappend lines [format "%-44s %12.2f %12s" "farthest register from a cluster centre, um" $farthest ""]
lappend lines [format "%-44s %s" "  register" [format "%s at (%.2f, %.2f) um" {*}$farthest_at]]
lappend lines ""
if {$used_file ne ""} {
  if {[dict size $used]} {
    lappend lines "Spares on the used-spare list, with the function that the patch gave them."
    lappend lines ""
    lappend lines [format "%-24s %-24s %s" spare cell function]
    dict for {name entry} $used {
      lappend lines [format "%-24s %-24s %s" $name {*}$entry]
    }
  } else {
    lappend lines "The used-spare list names no spare."
  }
  lappend lines ""
}
lappend lines "Clusters by placed area of the densest units, of the other units (elsewhere)"
lappend lines "and of the block. A unit's placed area is that of the 5 um bins, counted from"
lappend lines "the die origin, in which its cells have more area than those of any other"
lappend lines "unit, each cell counting in the bin of its centre. Bins centred in a keep-out"
lappend lines "count for no unit. A cluster counts in the bin of its centre."
lappend lines ""
lappend lines [format "%-14s %10s %16s %26s" unit clusters "placed area um2" "clusters per 1000 um2"]
foreach unit [concat block elsewhere $dense_units] {
  if {![dict exists $unit_bins $unit]} continue
  lassign [density $unit] count area value
  lappend lines [format "%-14s %10d %16.0f %26.3f" $unit $count $area $value]
}
lappend lines ""
foreach text $failures {
  lappend lines "CHECK FAIL: $text"
}
lappend lines [expr {[llength $failures] ? "SPARES FAIL" : "SPARES PASS"}]

set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
# Print line by line, because the tool's log garbles one write of more than
# 4 kB.
foreach line $lines {
  puts $line
}
exit [expr {[llength $failures] > 0}]

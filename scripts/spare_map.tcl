# ============================================================================
# spare_map.tcl : spare cells with their place and unit
# ============================================================================
read_db $::env(INPUT)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set out    $::env(OUT_FILE)

# A cluster takes the unit that holds most of its nearest registers.
set voters 8

proc fail {reason} {
  puts "spare_map: $reason"
  puts "SPARE MAP FAIL"
  exit 1
}

if {$prefix eq ""} {
  fail "SPARE_PREFIX is empty"
}

# ----------------------------------------------------------------------------
# Used-spare list
# ----------------------------------------------------------------------------
# The list of a patched database, as the metal-only ECO stage writes it: a
# comment line, then spare, cell and function separated by tabs. An empty
# USED_SPARES leaves the used column out.
set used_file [expr {[info exists ::env(USED_SPARES)] ? [string trim $::env(USED_SPARES)] : ""}]
set used {}
if {$used_file ne ""} {
  if {![file isfile $used_file]} {
    fail "used-spare list $used_file does not exist"
  }
  set file [open $used_file]
  set lines [split [read $file] \n]
  close $file
  if {![string match "#*" [lindex $lines 0]]} {
    fail "used-spare list $used_file does not begin with a comment line"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {[string trim $line] eq ""} continue
    set fields [split $line \t]
    lassign $fields name cell function
    set name [string map {\\ {}} $name]
    if {[llength $fields] != 3 || $name eq "" || $cell eq "" || [string trim $function] eq ""} {
      fail "used-spare list $used_file, line $number is not spare, cell and function separated by tabs"
    }
    if {[dict exists $used $name]} {
      fail "used-spare list $used_file names $name twice"
    }
    dict set used $name [list $cell $function]
  }
}

# ----------------------------------------------------------------------------
# Spares and registers
# ----------------------------------------------------------------------------
# Unit names as in unit_table.tcl: a register keeps its top-level prefix.
proc name_prefix {name} {
  if {[regexp {^([A-Za-z][A-Za-z0-9_]*)\\?[/.\[]} $name match unit]} {
    return $unit
  }
  return ""
}

proc is_clocked {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set spares    {}
set registers {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set x      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[string match $prefix* $name]} {
    if {![regexp "^([string map {. \\.} $prefix]x\\d+y\\d+)_(\[a-z\]+)\\d+\$" $name -> cluster kind]} {
      fail "spare name '$name' does not follow <cluster>_<kind><index>"
    }
    if {![$inst isPlaced]} {
      fail "$name is not placed"
    }
    lappend spares [list $cluster $name [$master getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
    dict lappend members $cluster [list $x $y]
    continue
  }
  if {[$master getType] ne "CORE" || ![is_clocked $master] || ![$inst isPlaced]} continue
  set unit [name_prefix $name]
  if {$unit ne ""} {
    lappend registers [list $x $y $unit]
  }
}
if {![llength $spares]} {
  fail "no instance named $prefix* in $::env(INPUT)"
}
if {![llength $registers]} {
  fail "no placed register carries a unit name"
}
dict for {name entry} $used {
  set spare [lsearch -inline -exact -index 1 $spares $name]
  if {![llength $spare] || [regexp {^TIE(LO|HI)x} [lindex $spare 2]]} {
    fail "$name is on the used-spare list, but is no spare of $::env(INPUT)"
  }
  if {[lindex $spare 2] ne [lindex $entry 0]} {
    fail "$name is on the used-spare list as [lindex $entry 0], but is a [lindex $spare 2]"
  }
}

# ----------------------------------------------------------------------------
# Unit of each cluster
# ----------------------------------------------------------------------------
# Registers are binned by 10 um, and the search window around the cluster's
# centre grows until it holds enough registers to vote.
set bin 10.0
foreach register $registers {
  lassign $register x y
  dict lappend bins "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]" $register
}

dict for {cluster points} $members {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set column [expr {int(floor($x / $bin))}]
  set row    [expr {int(floor($y / $bin))}]
  for {set reach 1} {1} {incr reach} {
    set near {}
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
      for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
        if {![dict exists $bins "$i $j"]} continue
        foreach register [dict get $bins "$i $j"] {
          lassign $register rx ry unit
          lappend near [list [expr {hypot($rx - $x, $ry - $y)}] $unit]
        }
      }
    }
    # Only registers within reach whole bins are sure to be the nearest.
    set near [lsort -real -index 0 $near]
    set sure {}
    foreach entry $near {
      if {[lindex $entry 0] <= $reach * $bin} { lappend sure $entry }
    }
    if {[llength $near] == [llength $registers]} {
      set sure $near
    }
    if {[llength $sure] >= $voters || [llength $near] == [llength $registers]} break
  }
  set votes {}
  foreach entry [lrange $sure 0 [expr {$voters - 1}]] {
    dict incr votes [lindex $entry 1]
  }
  set best ""
  foreach unit [lsort [dict keys $votes]] {
    if {$best eq "" || [dict get $votes $unit] > [dict get $votes $best]} {
      set best $unit
    }
  }
  dict set units $cluster $best
}

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
set sum [lindex [exec md5sum $::env(INPUT)] 0]
set file [open $out.new w]
puts $file "# generated by scripts/spare_map.tcl from $::env(INPUT) (md5 $sum), do not edit"
if {$used_file eq ""} {
  puts $file "instance,cell,x_um,y_um,orient,cluster,unit"
} else {
  puts $file "instance,cell,x_um,y_um,orient,cluster,unit,used"
}
# The hand-off read-back splits rows at every comma, so commas in a
# function are written as semicolons.
foreach spare [lsort -index 1 $spares] {
  lassign $spare cluster name cell x y orient
  set row [format "%s,%s,%.3f,%.3f,%s,%s,%s" $name $cell $x $y $orient $cluster [dict get $units $cluster]]
  if {$used_file ne ""} {
    append row , [expr {[dict exists $used $name] ? [string map {, ;} [lindex [dict get $used $name] 1]] : ""}]
  }
  puts $file $row
}
close $file
file rename -force $out.new $out
puts [format "spare_map: %d spare and tie cells in %d clusters written to %s" \
  [llength $spares] [dict size $members] $out]
if {$used_file ne ""} {
  puts "spare_map: [dict size $used] used spares marked from $used_file"
}
puts "SPARE MAP PASS"

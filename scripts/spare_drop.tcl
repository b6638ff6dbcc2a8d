# ============================================================================
# spare_drop.tcl : copy of a database without one spare cluster
# ============================================================================
read_db $::env(INPUT)
set block  [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)

if {$prefix eq ""} {
  error "spare_drop: SPARE_PREFIX is empty"
}

# First cluster in name order
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp "^([string map {. \\.} $prefix]x\\d+y\\d+)_" [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {![dict size $clusters]} {
  error "spare_drop: no cluster named $prefix* in $::env(INPUT)"
}

# Without DROP_UNIT, the first cluster in name order. With it, every cluster
# on a centre of four grid points (odd column index) whose nearest register
# belongs to that unit, which leaves the unit the grid points alone.
if {![info exists ::env(DROP_UNIT)] || $::env(DROP_UNIT) eq ""} {
  set chosen [list [lindex [lsort [dict keys $clusters]] 0]]
} else {
  set registers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(u_[a-z_]+)} $name -> unit]} continue
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $unit]
  }
  set chosen {}
  dict for {cluster members} $clusters {
    if {![regexp {x(\d+)y\d+$} $cluster -> column] || [scan $column %d] % 2 == 0} continue
    set box [[lindex $members 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best -1
    foreach register $registers {
      lassign $register rx ry unit
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $unit
      }
    }
    if {$nearest eq $::env(DROP_UNIT)} {
      lappend chosen $cluster
    }
  }
  if {![llength $chosen]} {
    error "spare_drop: no cluster of $::env(DROP_UNIT) on a centre of four grid points"
  }
}

# Logic spares, their ties and tie nets are dont_touch, which must be
# cleared before any of them can be removed.
set cells {}
foreach cluster $chosen {
  lappend cells {*}[dict get $clusters $cluster]
}
set nets  {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    foreach cluster $chosen {
      if {$net ne "NULL" && [string match ${cluster}_* [$net getName]]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
foreach object [concat $cells [dict values $nets]] {
  $object setDoNotTouch 0
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
foreach net [dict values $nets] {
  odb::dbNet_destroy $net
}

write_db $::env(OUTPUT)
puts "spare_drop: removed [join $chosen { }] ([llength $cells] cells,\
  [dict size $nets] tie nets) and wrote $::env(OUTPUT)"

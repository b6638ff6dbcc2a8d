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
set cluster [lindex [lsort [dict keys $clusters]] 0]

# Logic spares, their ties and tie nets are dont_touch, which must be
# cleared before any of them can be removed.
set cells [dict get $clusters $cluster]
set nets  {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match ${cluster}_* [$net getName]]} {
      dict set nets [$net getName] $net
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
puts "spare_drop: removed $cluster ([llength $cells] cells,\
  [dict size $nets] tie nets) and wrote $::env(OUTPUT)"

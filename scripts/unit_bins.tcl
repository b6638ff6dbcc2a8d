# ============================================================================
# unit_bins.tcl : cell area by unit in square bins, and the owner of a bin
# ============================================================================
# Sourced by check_spares.tcl, and by unit_bins_test.tcl, which runs it on a
# small table with a known answer.

# Adds a cell's area to the bin that holds its centre. bins_name is the
# name, in the caller, of a dictionary {bin {label area}}.
proc unit_bins_add {bins_name x0 y0 x1 y1 label die_x die_y bin_um} {
  upvar 1 $bins_name bins
  set bin "[expr {int(floor((($x0 + $x1) / 2.0 - $die_x) / $bin_um))}]\
           [expr {int(floor((($y0 + $y1) / 2.0 - $die_y) / $bin_um))}]"
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  if {[dict exists $bins $bin $label]} {
    set area [expr {$area + [dict get $bins $bin $label]}]
  }
  dict set bins $bin $label $area
  return $bin
}

# The label with the most area in a bin; of equal areas, the first in
# alphabetical order.
proc unit_bins_owner {areas} {
  set best ""
  foreach label [lsort [dict keys $areas]] {
    if {$best eq "" || [dict get $areas $label] > [dict get $areas $best]} {
      set best $label
    }
  }
  return $best
}

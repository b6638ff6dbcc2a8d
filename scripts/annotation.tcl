# ============================================================================
# annotation.tcl : drivers left without parasitics after a SPEF read
# ============================================================================

# Returns the number of listed unannotated drivers that have a load. An
# output that drives nothing, such as a spare cell's, has no wire to
# annotate and is left out.
proc loaded_bare_drivers {} {
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    error "no parasitic annotation count"
  }
  set bare 0
  set open 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      if {![llength [get_ports -quiet $name]]} {
        error "unannotated driver '$name' is neither a pin nor a port"
      }
      incr bare
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] < 2} {
      incr open
    } else {
      incr bare
    }
  }
  if {$bare + $open != $listed} {
    error "$listed unannotated drivers counted, [expr {$bare + $open}] listed"
  }
  return $bare
}

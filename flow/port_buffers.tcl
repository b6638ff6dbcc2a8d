# ============================================================================
# port_buffers.tcl : a buffer at every bare signal port
# ============================================================================
# Every signal port that switches must meet a buffer or an inverter. An
# input whose net reaches other cells directly gets a buffer beside its
# pin, and an output driven straight from logic gets one in front of its
# pin. Clock ports are left alone, and so are scan_en and scan_mode, which
# case analysis holds in both modes.
proc buffer_bare_ports {buffer_cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    if {$name in $clock_ports || $name in {scan_en scan_mode}} continue
    set direction [$bterm getIoType]
    set bare 0
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[string match TIE* $cell]} {
        set bare 0
        break
      }
      if {$direction eq "INPUT" || [$iterm getIoType] eq "OUTPUT"} {
        if {![string match BUF* $cell] && ![string match INV* $cell]} {
          set bare 1
        }
      }
    }
    if {!$bare} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -location $location \
      -buffer_name [regsub -all {[][]} $name _]port_buffer
    incr port_buffers
  }
  return $port_buffers
}

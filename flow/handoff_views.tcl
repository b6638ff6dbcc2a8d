# ============================================================================
# handoff_views.tcl : LEF abstract and netlist of the final block
# ============================================================================
read_db $::env(INPUT)

set block    [ord::get_db_block]
set out_dir  $::env(OUT_DIR)
set design   [$block getName]

# ----------------------------------------------------------------------------
# Physical-only cells
# ----------------------------------------------------------------------------
# Fillers, decaps, taps and end caps carry no logic, so they are left out of
# the netlist. Decaps are CORE masters in the kit LEF, so they go by name.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isFiller] || [$master isEndCap] ||
      [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
      [string match DECAP* $name] || [string match TAPCELL* $name] ||
      [string match FILLER* $name]} {
    dict incr physical $name
  }
}
set removed [lsort [dict keys $physical]]
puts "handoff_views: physical-only masters left out of the netlist"
foreach name $removed {
  puts [format "  %-28s %8d" $name [dict get $physical $name]]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_verilog -remove_cells $removed $out_dir/$design.v
write_abstract_lef $out_dir/$design.lef

# ----------------------------------------------------------------------------
# Upper metal
# ----------------------------------------------------------------------------
# The abstract takes M8 and M9 as they are drawn, so the straps and supply
# pins on them are counted here for the integration notes.
set tech [ord::get_db_tech]
foreach layer_name {M8 M9} {
  set layer [$tech findLayer $layer_name]
  set counts {}
  foreach net [$block getNets] {
    set wire_count 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          incr wire_count
        }
      }
    }
    if {$wire_count} {
      dict set counts [$net getName] $wire_count
    }
  }
  puts "handoff_views: special wires on $layer_name by net: $counts"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  puts "handoff_views: supply pin [$bterm getName] shapes by layer: $layers"
}

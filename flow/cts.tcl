# ============================================================================
# cts.tcl : clock trees, root balancing and post-tree repair
# ============================================================================
source flow/load.tcl
read_sdc $::env(SDC_FILE)
source flow/pnr_report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire (51 ohm/um) is far above M5's, so the tree is
# sized for M5.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Clock generation cells
# ----------------------------------------------------------------------------
# The RTL instantiates the clock buffer, gates and muxes in RVT. They are
# swapped to their SLVT twins, since every tree's insertion runs through
# one of them.
foreach cell [get_cells $::env(CLOCK_CELLS)] {
  set inst   [sta::sta_to_db_inst $cell]
  set name   [[$inst getMaster] getName]
  set faster [[ord::get_db] findMaster [regsub {_[A-Z]+$} $name _$::env(CLOCK_CELL_VT)]]
  if {$faster eq "NULL"} {
    error "cts: no $::env(CLOCK_CELL_VT) twin of $name"
  }
  $inst swapMaster $faster
  puts "cts: [$inst getName] $name -> [$faster getName]"
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own and clocks them well
# ahead of the flops. Their clock pins are taken off the net here and each
# is hung on the nearest leaf of its register tree once the tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $::env(SRAM_CLOCK_PINS)} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off their nets"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The trees are built without non-default rules, because repair_timing on
# a tree with them stops at ODB-0445. The tree builder's own latency
# balancing is off (-no_insertion_delay): on this clock group it chained 31
# buffers ahead of the two clock gates. The trees are balanced at their
# roots below instead. Only the nets after the scan clock muxes get a
# tree. The clk_core port net reaches the seven cells of the clock group
# alone, where two tree levels took about 50 ps of every insertion.
clock_tree_synthesis \
  -clk_nets $::env(CTS_NETS) \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_UM) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
  -balance_levels \
  -repair_clock_nets \
  -no_insertion_delay \
  -apply_ndr none
report_cts -out_file $stage_dir/cts.rpt

# ----------------------------------------------------------------------------
# SRAM pins onto the register tree
# ----------------------------------------------------------------------------
proc leaf_nets {net} {
  set leaves {}
  set is_leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    } else {
      set is_leaf 1
    }
  }
  if {$is_leaf} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set sram_count 0
foreach entry $sram_pins {
  lassign $entry iterm root_name
  set box   [[$iterm getInst] getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance 1e30
  foreach leaf [leaf_nets [$block findNet $root_name]] {
    if {[string match sram_clock_* [$leaf getName]]} continue
    set location [driver_location $leaf]
    if {![llength $location]} continue
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # A pin hung on the leaf net itself took that net's slew at TT to 139 ps,
  # so each SRAM pin gets a leaf buffer of its own beside it. The buffer is
  # driven from SRAM_CLOCK_LEVELS levels above the chosen leaf, which puts
  # the pin among the flops of its domain. The macros need 50 ps of hold at
  # every input, so a pin later than the flops costs hold buffers and one
  # earlier than them costs skew.
  set leaf_buffer {}
  foreach candidate [$best getITerms] {
    if {[$candidate getIoType] eq "OUTPUT"} {
      set leaf_buffer [$candidate getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  for {set level 1} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set upper {}
    foreach candidate [$parent getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set upper [$candidate getInst]
      }
    }
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} break
    set parent [[$upper findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] sram_clock_drive_$sram_count]
  set net    [odb::dbNet_create $block sram_clock_$sram_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set pin_box [$iterm getBBox]
  $buffer setLocation [expr {[$pin_box xMin] - round(3 * $dbu)}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr sram_count
  puts [format "cts: %s/%s behind %s from %s, leaf driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$parent getName] [expr {$best_distance / $dbu}]]
}

# ----------------------------------------------------------------------------
# Root drive
# ----------------------------------------------------------------------------
# Each scan clock mux (AO22x2) drives the wire from the clock group to its
# tree root, about 120 um, so a tree buffer is put at every mux output.
foreach net_name {core_clk half_clk quarter_clk} {
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
  set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $net_name -location $location \
    -buffer_name ${net_name}_root_drive
}

# ----------------------------------------------------------------------------
# Divider branch
# ----------------------------------------------------------------------------
# The divider and its synchronizer launch the clock gates' enables and must
# stay ahead of the trees, so they get one buffer of their own on the
# clk_core port net rather than a tree leaf.
set divider_pins [get_pins -of_objects [get_cells $::env(CLOCK_ROOT_SINKS)] -filter "name == CLK"]
set sum_x 0.0
set sum_y 0.0
foreach pin $divider_pins {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set sum_x [expr {$sum_x + double($x) / $dbu / [llength $divider_pins]}]
  set sum_y [expr {$sum_y + double($y) / $dbu / [llength $divider_pins]}]
}
insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net clk_core -load_pins $divider_pins \
  -location [list $sum_x $sum_y] -buffer_name divider_clock_drive -net_name divider_clk
puts "cts: [llength $divider_pins] divider clock pins behind divider_clock_drive"

detailed_placement
write_db $stage_dir/tree.odb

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
# roots below instead.
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_UM) \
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

foreach entry $sram_pins {
  lassign $entry iterm root_name
  set box   [[$iterm getInst] getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance 1e30
  foreach leaf [leaf_nets [$block findNet $root_name]] {
    set location [driver_location $leaf]
    if {![llength $location]} continue
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / $dbu}]]
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Root drive and balancing
# ----------------------------------------------------------------------------
# Each scan clock mux (AO22x2) drives the wire from the clock group to its
# tree root, about 120 um, so a tree buffer is put at every mux output.
set related   {clk_core clk_half clk_quarter}
set root_nets {clk_core core_clk clk_half half_clk clk_quarter quarter_clk}

proc root_buffer {net_name cell name} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
  set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
  insert_buffer -buffer_cell $cell -net $net_name -location $location -buffer_name $name
}

foreach clock $related {
  root_buffer [dict get $root_nets $clock] $::env(CTS_ROOT_BUFFER) ${clock}_root_drive
}
estimate_parasitics -placement

# clk_core, clk_half and clk_quarter leave one group at the clk_core pin and
# are timed single-cycle against each other, so the smaller trees are
# delayed at their roots until their mean register latency at SS meets the
# largest tree's. One buffer is tried first to learn its delay. aclk is
# balanced too: in shift mode scan_clk clocks its registers and the modem
# registers alike, and its short tree failed hold by 155 ps on 1,126 paths
# into the configuration registers.
set related [concat $related aclk]
dict set root_nets aclk axi_clk
set means  [mean_latencies $related ss]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "cts: mean latency at SS %s, target %.1f ps" $means $target]

foreach clock $related {
  set net_name [dict get $root_nets $clock]
  set short    [expr {$target - [dict get $means $clock]}]
  if {$short <= $::env(CTS_BALANCE_PS)} continue
  root_buffer $net_name $::env(CTS_DELAY_BUFFER) ${clock}_root_delay_0
  estimate_parasitics -placement
  set after [dict get [mean_latencies $related ss] $clock]
  set step  [expr {max(1.0, $after - [dict get $means $clock])}]
  set count [expr {min($::env(CTS_BALANCE_MAX), round($short / $step))}]
  for {set index 1} {$index < $count} {incr index} {
    root_buffer $net_name $::env(CTS_DELAY_BUFFER) ${clock}_root_delay_$index
  }
  puts [format "cts: %s %d root delay buffers of %.1f ps" $clock $count $step]
}

detailed_placement
estimate_parasitics -placement
puts [format "cts: mean latency at SS %s" [mean_latencies $related ss]]
write_db $stage_dir/tree.odb

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------
# The SDC is read again with the tree in place, so the port delays count
# from the mean register latency of each clock.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report $stage_dir/clocks_built.rpt {clk_core clk_half clk_quarter aclk} \
  {{clk_core clk_half} {clk_core clk_quarter} {clk_half clk_quarter}}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS) \
  -max_utilization $::env(REPAIR_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
  -max_utilization $::env(REPAIR_UTILIZATION)
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_connect
write_db $stage_dir/func_repaired.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
design_report $stage_dir/design.rpt
clock_report $stage_dir/clocks.rpt {clk_core clk_half clk_quarter aclk} \
  {{clk_core clk_half} {clk_core clk_quarter} {clk_half clk_quarter}}
timing_report $stage_dir {clk_core clk_half clk_quarter aclk}

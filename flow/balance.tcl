# ============================================================================
# balance.tcl : root delays of the clock trees, slow corner alone
# ============================================================================
# With both corners loaded, OpenSTA gave clk_half about 20 ps less latency
# at SS than a session with the slow corner alone, as the sign-off reads it.
# The trees are therefore measured and balanced here with only SS loaded.
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

define_corners ss
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ss $lib
}
read_db $::env(INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set stage_dir $::env(STAGE_DIR)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/pnr_report.tcl

set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Root delays
# ----------------------------------------------------------------------------
# clk_core, clk_half and clk_quarter leave one group at the clk_core pin and
# are timed single-cycle against each other, so the smaller trees are
# delayed at their roots until their mean register latency meets the
# largest tree's. aclk is balanced too, because in shift mode scan_clk
# clocks its registers and the modem registers alike. A buffer goes in one
# at a time, since the first one also takes over the mux's long wire and
# adds far less than the rest.
set clocks    {clk_core clk_half clk_quarter aclk}
set root_nets {clk_core core_clk clk_half half_clk clk_quarter quarter_clk aclk axi_clk}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set means  [mean_latencies $clocks ss]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "balance: mean latency at SS %s, target %.1f ps" $means $target]

foreach clock $clocks {
  set net_name [dict get $root_nets $clock]
  set mean  [dict get $means $clock]
  set step  0.0
  set count 0
  while {$target - $mean > max($::env(CTS_BALANCE_PS), $step / 2) && $count < $::env(CTS_BALANCE_MAX)} {
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net $net_name -location $location \
      -buffer_name ${clock}_root_delay_$count
    incr count
    estimate_parasitics -placement
    set after [dict get [mean_latencies [list $clock] ss] $clock]
    set step  [expr {$after - $mean}]
    set mean  $after
  }
  puts [format "balance: %s %d root delay buffers, mean %.1f ps" $clock $count $mean]
}

detailed_placement
estimate_parasitics -placement
set means [mean_latencies $clocks ss]
puts [format "balance: mean latency at SS %s" $means]
set out [open $stage_dir/balance.rpt w]
puts $out [format "%-12s %12s" clock "mean SS ps"]
dict for {clock mean} $means {
  puts $out [format "%-12s %12.1f" $clock $mean]
}
close $out

write_db $stage_dir/balanced.odb

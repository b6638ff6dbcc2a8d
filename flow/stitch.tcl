# ============================================================================
# stitch.tcl : scan chains stitched by location
# ============================================================================
source flow/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
# Before the tree is built, every clock pin hangs directly on the output of
# one of the four clock muxes, so the mux names the domain.
set domains {core half quarter axi}
foreach domain $domains {
  set members($domain) {}
}

# Spare flops have no clock and join a chain only through a later metal fix.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set domain ""
  foreach term [$clock_net getITerms] {
    if {[$term getIoType] ne "OUTPUT"} continue
    regexp {u_clock_reset/u_(core|half|quarter|axi)_mux/} [string map {\\ ""} [[$term getInst] getName]] -> domain
  }
  if {$domain eq ""} {
    error "stitch: [$inst getName] is clocked by no clock mux"
  }
  set box [$inst getBBox]
  lappend members($domain) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------
# The two large domains share the chains in proportion to their flops. The
# quarter and AXI domains are too small for a chain each, so they share the
# last one behind a lockup latch.
set total [expr {[llength $members(core)] + [llength $members(half)]}]
set core_chains [expr {round(double($chains - 1) * [llength $members(core)] / $total)}]
set half_chains [expr {$chains - 1 - $core_chains}]

# Serpentine order: bands of equal count from south to north, each walked in
# strips of STRIP_UM that turn at the core edge.
proc serpentine {flops count strip} {
  set flops [lsort -integer -index 2 $flops]
  set size  [expr {int(ceil(double([llength $flops]) / $count))}]
  set bands {}
  for {set start 0} {$start < [llength $flops]} {incr start $size} {
    set band [lrange $flops $start [expr {$start + $size - 1}]]
    set keyed {}
    foreach flop $band {
      set row [expr {[lindex $flop 2] / $strip}]
      set x   [lindex $flop 1]
      if {$row % 2} {
        set x [expr {-$x}]
      }
      lappend keyed [list $row $x [lindex $flop 0]]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
    lappend bands $ordered
  }
  return $bands
}

set strip [expr {round($::env(SCAN_STRIP_UM) * [$block getDbUnitsPerMicron])}]
set plan {}
foreach band [serpentine $members(core) $core_chains $strip] {
  lappend plan [list core $band]
}
foreach band [serpentine $members(half) $half_chains $strip] {
  lappend plan [list half $band]
}
set quarter_order [lindex [serpentine $members(quarter) 1 $strip] 0]
set axi_order     [lindex [serpentine $members(axi) 1 $strip] 0]
lappend plan [list quarter $quarter_order axi $axi_order]

if {[llength $plan] != $chains} {
  error "stitch: [llength $plan] chains planned, $chains wanted"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
set latch_master  [$db findMaster $::env(SCAN_LOCKUP)]

# The scan outputs share the constant-low net of the RTL until now.
set low_net [[$block findBTerm "scan_out\[0\]"] getNet]
$low_net rename scan_tie_low

proc place_near {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

set report [open $stage_dir/chains.rpt w]
puts $report [format "%-6s %-14s %7s %8s" chain domains flops lockups]
set lockups 0

for {set chain 0} {$chain < $chains} {incr chain} {
  set entry   [lindex $plan $chain]
  # Input buffer beside the pin, ahead of the shift-mode hold repair
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_box  [[lindex [$in_port getBPins] 0] getBBox]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set source  [odb::dbNet_create $block scan_in_$chain]
  [$in_buffer findITerm A] connect [$in_port getNet]
  [$in_buffer findITerm Y] connect $source
  $in_buffer setLocation [$in_box xMin] [$in_box yMin]
  $in_buffer setPlacementStatus PLACED
  set flops   0
  set latches 0
  set names   {}
  set last    ""

  foreach {domain order} $entry {
    lappend names $domain

    # Lockup latch where the chain leaves one domain for the next
    if {$last ne ""} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set source [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $source
      place_near $latch $last
      incr latches
      incr lockups
    }

    foreach inst $order {
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $source
      set source [[$inst findITerm QN] getNet]
      set last $inst
      incr flops
    }
  }

  # Output buffer keeps the port load off the functional net
  set port   [$block findBTerm "scan_out\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  set out_net [odb::dbNet_create $block scan_out_$chain]
  $port disconnect
  $port connect $out_net
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $out_net
  place_near $buffer $last

  puts $report [format "%-6d %-14s %7d %8d" $chain [join $names +] $flops $latches]
}
close $report

# ----------------------------------------------------------------------------
# Legalization and supplies
# ----------------------------------------------------------------------------
detailed_placement
check_placement
global_connect

puts [format "stitch: %d chains, %d lockup latches" $chains $lockups]
write_db $stage_dir/stitched.odb

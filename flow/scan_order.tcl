# ============================================================================
# scan_order.tcl : scan chains re-ordered by leaf and clock arrival
# ============================================================================
# Hold binds at FF in shift mode, so the arrivals are taken in a session
# with the FF corner alone and the shift SDC, as the sign-off reads it.
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

define_corners ff
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ff $lib
}
read_db $::env(INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set stage_dir $::env(STAGE_DIR)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source flow/pnr_report.tcl
estimate_parasitics -placement

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set chains    $::env(SCAN_CHAINS)
set tolerance $::env(SCAN_ORDER_TOLERANCE_PS)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# A chain is traced from its input buffer and split into segments at the
# lockup latch. The step stops on a net with other than one scan load.
proc scan_load {net} {
  set loads {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set cell [[$inst getMaster] getName]
    set pin  [[$term getMTerm] getName]
    if {([string match SDFH* $cell] && $pin eq "SI") ||
        ([string match DLL* $cell] && $pin eq "D") ||
        ([string match scan_out_buffer_* [$inst getName]] && $pin eq "A")} {
      lappend loads $inst
    }
  }
  if {[llength $loads] != 1} {
    error "scan_order: [llength $loads] scan loads on net [$net getName]"
  }
  return [lindex $loads 0]
}

set lockup ""
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set segment 0
  set stitched($chain) {{}}
  while {1} {
    set inst [scan_load $net]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      lset stitched($chain) $segment [concat [lindex $stitched($chain) $segment] [list $inst]]
      set net [[$inst findITerm QN] getNet]
    } elseif {[string match DLL* $cell]} {
      if {$lockup ne ""} {
        error "scan_order: more than one lockup latch"
      }
      set lockup [list $chain $inst]
      lappend stitched($chain) {}
      incr segment
      set net [[$inst findITerm Q] getNet]
    } else {
      break
    }
  }
}

# Domain of a clock net, found by walking up the tree to a clock mux
proc domain_of {net} {
  global net_domain
  set walked {}
  set domain ""
  while {$net ne "NULL"} {
    if {[info exists net_domain($net)]} {
      set domain $net_domain($net)
      break
    }
    lappend walked $net
    set driver ""
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} break
    if {[regexp {u_clock_reset/u_(core|half|quarter|axi)_mux/} [string map {\\ ""} [$driver getName]] -> domain]} break
    set net "NULL"
    foreach term [$driver getITerms] {
      if {[$term getIoType] eq "INPUT" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
        set net [$term getNet]
        break
      }
    }
  }
  foreach net $walked {
    set net_domain($net) $domain
  }
  return $domain
}

# Chains with one domain pool their flops. A chain that crosses domains
# keeps its own segments.
set pools [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set names {}
  foreach segment $stitched($chain) {
    set domain [domain_of [[[lindex $segment 0] findITerm CLK] getNet]]
    foreach inst $segment {
      if {[domain_of [[$inst findITerm CLK] getNet]] ne $domain} {
        error "scan_order: [$inst getName] is not in domain $domain of chain $chain"
      }
    }
    lappend names $domain
  }
  set domains($chain) $names
  if {[llength $names] == 1} {
    dict lappend pools $names $chain
  }
}

# ----------------------------------------------------------------------------
# Clock arrival of every scan flop
# ----------------------------------------------------------------------------
lassign [clock_latencies] registers
dict for {clock pins} $registers {
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set arrival([$inst getName]) [expr {[dict get $corners ff] * 1e12}]
  }
}

for {set chain 0} {$chain < $chains} {incr chain} {
  foreach segment $stitched($chain) {
    foreach inst $segment {
      if {![info exists arrival([$inst getName])]} {
        error "scan_order: no clock arrival at [$inst getName]"
      }
      set place($inst) [centre $inst]
      set leaf($inst)  [[$inst findITerm CLK] getNet]
    }
  }
}

# Wire of every link from scan_in to scan_out, and the flop to flop hops
# whose capture is clocked later than launch by more than the tolerance
proc chain_figures {chain segments} {
  global block place arrival tolerance lockup
  set from [centre [$block findInst scan_in_buffer_$chain]]
  set wire 0
  set hops 0
  set late 0
  set worst -1e9
  set previous ""
  foreach segment $segments {
    if {$previous ne ""} {
      set latch [centre [lindex $lockup 1]]
      set wire [expr {$wire + [distance $from $latch]}]
      set from $latch
      set previous ""
    }
    foreach inst $segment {
      set wire [expr {$wire + [distance $from $place($inst)]}]
      if {$previous ne ""} {
        set step [expr {$arrival([$inst getName]) - $arrival([$previous getName])}]
        set worst [expr {max($worst, $step)}]
        incr hops
        if {$step > $tolerance} {
          incr late
        }
      }
      set from $place($inst)
      set previous $inst
    }
  }
  set out [centre [$block findInst scan_out_buffer_$chain]]
  set wire [expr {$wire + [distance $from $out]}]
  return [list $wire $hops $late $worst]
}

proc all_figures {plan} {
  global chains dbu
  set wire 0
  set hops 0
  set late 0
  set worst -1e9
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [chain_figures $chain [dict get $plan $chain]] chain_wire chain_hops chain_late chain_worst
    set wire  [expr {$wire + $chain_wire}]
    set hops  [expr {$hops + $chain_hops}]
    set late  [expr {$late + $chain_late}]
    set worst [expr {max($worst, $chain_worst)}]
  }
  return [list [expr {double($wire) / $dbu}] $hops $late $worst]
}

set before [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set before $chain $stitched($chain)
}
set figures_before [all_figures $before]
for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_before($chain) [chain_figures $chain [dict get $before $chain]]
}

# ----------------------------------------------------------------------------
# Order within a region
# ----------------------------------------------------------------------------
# Each chain is walked backwards from its scan_out pin, from the earliest
# leaf to the latest, and then reversed. The output port paths have the
# tight budget in functional mode, so the chain must end near its port.
# The next leaf is the nearest one whose arrival lies between the earliest
# leaf left plus the tolerance and the current leaf minus the tolerance.
# That window never strands an earlier leaf behind, so no hop between
# leaves rises by more than the tolerance.
proc order_region {flops start} {
  global place leaf arrival tolerance
  set members [dict create]
  foreach inst $flops {
    dict lappend members $leaf($inst) $inst
  }
  set leaves [dict create]
  dict for {net insts} $members {
    set sum 0.0
    set x 0
    set y 0
    foreach inst $insts {
      set sum [expr {$sum + $arrival([$inst getName])}]
      lassign $place($inst) px py
      incr x $px
      incr y $py
    }
    set count [llength $insts]
    dict set leaves $net [list [expr {-$sum / $count}] \
      [list [expr {$x / $count}] [expr {$y / $count}]]]
  }

  # Leaves are keyed by their negated mean arrival (lead).
  set order {}
  set here  $start
  set current 1e9
  while {[dict size $leaves]} {
    set earliest -1e9
    dict for {net entry} $leaves {
      set earliest [expr {max($earliest, [lindex $entry 0])}]
    }
    set best ""
    set best_distance 0
    dict for {net entry} $leaves {
      lassign $entry lead middle
      if {$lead < $earliest - $tolerance || $lead > $current + $tolerance} continue
      set gap [distance $here $middle]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
    set current [lindex [dict get $leaves $best] 0]
    dict unset leaves $best

    # Nearest neighbour inside the leaf
    set left [dict get $members $best]
    while {[llength $left]} {
      set pick 0
      set pick_distance -1
      set index 0
      foreach inst $left {
        set gap [distance $here $place($inst)]
        if {$pick_distance < 0 || $gap < $pick_distance} {
          set pick $index
          set pick_distance $gap
        }
        incr index
      }
      set inst [lindex $left $pick]
      lappend order $inst
      set here $place($inst)
      set left [lreplace $left $pick $pick]
    }
  }
  return [lreverse $order]
}

# ----------------------------------------------------------------------------
# Regions of a pool
# ----------------------------------------------------------------------------
# The pool is bisected along the longer side of its flops' extent until
# each region holds exactly one chain's flops. Flops sort by their leaf's
# centre first, so at most one leaf is split at each cut.
proc regions {flops lengths} {
  global place leaf
  if {[llength $lengths] == 1} {
    return [list $flops]
  }
  set half   [expr {[llength $lengths] / 2}]
  set target [tcl::mathop::+ {*}[lrange $lengths 0 [expr {$half - 1}]]]

  set keyed {}
  set xs {}
  set ys {}
  foreach inst $flops {
    lappend keyed [list $inst {*}$place($inst) [$leaf($inst) getName]]
  }
  foreach entry $keyed {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]

  foreach entry $keyed {
    lassign $entry inst x y net
    dict lappend sums $net [lindex $entry $axis]
  }
  dict for {net values} $sums {
    set middle($net) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set sorted {}
  foreach entry [lsort -integer -index $axis $keyed] {
    lappend sorted [list [lindex $entry 0] $middle([lindex $entry 3]) [lindex $entry 3]]
  }
  set sorted [lsort -integer -index 1 [lsort -index 2 $sorted]]
  set ordered [lmap entry $sorted {lindex $entry 0}]

  return [concat [regions [lrange $ordered 0 [expr {$target - 1}]] [lrange $lengths 0 [expr {$half - 1}]]] \
                 [regions [lrange $ordered $target end] [lrange $lengths $half end]]]
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------
proc port_place {chain} {
  set box [[lindex [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set after [dict create]
dict for {domain members} $pools {
  set flops {}
  foreach chain $members {
    set flops [concat $flops [lindex $stitched($chain) 0]]
  }
  set count   [llength $members]
  set size    [expr {[llength $flops] / $count}]
  set longer  [expr {[llength $flops] % $count}]
  set lengths {}
  for {set index 0} {$index < $count} {incr index} {
    lappend lengths [expr {$size + ($index < $longer)}]
  }
  foreach chain $members region [regions $flops $lengths] {
    dict set after $chain [list [order_region $region [port_place $chain]]]
  }
}

for {set chain 0} {$chain < $chains} {incr chain} {
  if {[dict exists $after $chain]} continue
  set start [port_place $chain]
  set segments {}
  foreach segment [lreverse $stitched($chain)] {
    set segment [order_region $segment $start]
    set segments [linsert $segments 0 $segment]
    set start $place([lindex $segment 0])
  }
  dict set after $chain $segments
}

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------
# Only scan inputs move: SI pins, the latch D and the output buffer A. Every
# flop still drives one scan load from its own QN net, so the nets are reused.
# The latch and the output buffers are moved and legalized.
set old_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set source [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set last ""
  foreach segment [dict get $after $chain] {
    if {$last ne ""} {
      lassign $lockup lockup_chain latch
      set term [$latch findITerm D]
      lappend old_nets [$term getNet]
      $term disconnect
      $term connect $source

      # The latch moves beside the new last flop of the first domain and
      # takes that flop's leaf, so it stays on the launching clock.
      set clock [$latch findITerm CLK]
      $clock disconnect
      $clock connect [[$last findITerm CLK] getNet]
      set box [$last getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      set source [[$latch findITerm Q] getNet]
    }
    foreach inst $segment {
      set term [$inst findITerm SI]
      lappend old_nets [$term getNet]
      $term disconnect
      $term connect $source
      set source [[$inst findITerm QN] getNet]
      set last $inst
    }
  }
  # Output buffer beside the new last flop, as stitched
  set buffer [$block findInst scan_out_buffer_$chain]
  set term [$buffer findITerm A]
  lappend old_nets [$term getNet]
  $term disconnect
  $term connect $source
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

set removed 0
foreach net [lsort -unique $old_nets] {
  set loads 0
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed
  }
}

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
foreach inst [array names place] {
  set place($inst) [centre $inst]
}
set figures_after [all_figures $after]

set report [open $stage_dir/chains.rpt w]
puts $report [format "%-6s %-14s %7s %8s" chain domains flops lockups]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops 0
  foreach segment [dict get $after $chain] {
    incr flops [llength $segment]
  }
  puts $report [format "%-6d %-14s %7d %8d" $chain [join $domains($chain) +] $flops \
    [expr {[llength [dict get $after $chain]] - 1}]]
}
close $report

set report [open $stage_dir/scan_order.rpt w]
puts $report [format "shift mode at FF, placement parasitics, tolerance %s ps" $tolerance]
puts $report [format "%-8s %14s %8s %10s %14s" order "SI wire um" hops "late hops" "worst rise ps"]
foreach {name figures} [list stitched $figures_before ordered $figures_after] {
  lassign $figures wire hops late worst
  puts $report [format "%-8s %14.1f %8d %10d %14.1f" $name $wire $hops $late $worst]
}
puts $report ""
puts $report [format "%-6s %12s %12s %10s %10s" chain "wire before" "wire after" "late before" "late after"]
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign $chain_before($chain) wire_before - late_before
  lassign [chain_figures $chain [dict get $after $chain]] wire_after - late_after
  puts $report [format "%-6d %12.1f %12.1f %10d %10d" $chain [expr {double($wire_before) / $dbu}] \
    [expr {double($wire_after) / $dbu}] $late_before $late_after]
}
close $report

puts [format "scan_order: SI wire %.1f um to %.1f um, late hops %d to %d of %d, %d nets removed" \
  [lindex $figures_before 0] [lindex $figures_after 0] [lindex $figures_before 2] \
  [lindex $figures_after 2] [lindex $figures_after 1] $removed]

global_connect
write_db $stage_dir/ordered.odb

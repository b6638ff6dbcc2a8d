# ============================================================================
# check_chains.tcl : scan chain structure of a database
# ============================================================================
read_db $::env(INPUT)

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set failures {}

# Clock domain of a clock pin, found by walking up the tree to a clock mux
proc domain_of {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [string map {\\ ""} [[$driver getInst] getName]]
    if {[regexp {u_clock_reset/u_(core|half|quarter|axi)_mux/} $name -> domain]} {
      return $domain
    }
    set input ""
    foreach candidate [[$driver getInst] getITerms] {
      set type [[$candidate getMTerm] getSigType]
      if {$input eq "" && [$candidate getIoType] eq "INPUT" && $type ne "POWER" && $type ne "GROUND"} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan-input load of a net: SI of a scan flop, D of a lockup latch or A of an
# output buffer. Buffers and HB delay cells are looked through, because the
# hold repairs after the tree put them ahead of scan inputs.
proc chain_loads {net {depth 0}} {
  set loads {}
  foreach term [$net getITerms] {
    set inst   [$term getInst]
    set pin    [[$term getMTerm] getName]
    set cell   [[$inst getMaster] getName]
    if {([string match SDFH* $cell] && $pin eq "SI") ||
        ([string match DLL* $cell] && $pin eq "D") ||
        ([string match scan_out_buffer_* [$inst getName]] && $pin eq "A")} {
      lappend loads $term
    } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A" && $depth < 32} {
      set loads [concat $loads [chain_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]]
    }
  }
  return $loads
}

# A net and the nets that it reaches through buffers and delay cells
proc buffered_nets {net {depth 0}} {
  set nets [list $net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {$depth < 32 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "A"} {
      set nets [concat $nets [buffered_nets [[$inst findITerm Y] getNet] [expr {$depth + 1}]]]
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Trace every chain
# ----------------------------------------------------------------------------
set visited [dict create]
set report  [open $::env(STAGE_DIR)/check_chains.rpt w]
puts $report [format "%-6s %-14s %7s %8s" chain domains flops lockups]

for {set chain 0} {$chain < $chains} {incr chain} {
  set net     [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set in_buffer [$block findInst scan_in_buffer_$chain]
  if {$in_buffer eq "NULL" || [[$in_buffer findITerm A] getNet] ni [buffered_nets $net]} {
    lappend failures "chain $chain: scan_in\[$chain\] does not drive its input buffer"
    continue
  }
  set net [[$in_buffer findITerm Y] getNet]
  set flops   0
  set latches 0
  set domains {}
  set domain  ""
  set last    ""
  set ended   0
  set latches_since_flop 0

  while {!$ended} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend failures "chain $chain: [llength $loads] scan loads on net [$net getName]"
      break
    }
    set term [lindex $loads 0]
    set inst [$term getInst]
    set cell [[$inst getMaster] getName]

    if {[string match SDFH* $cell]} {
      set here [domain_of [$inst findITerm CLK]]
      if {$here eq ""} {
        lappend failures "chain $chain: no clock domain for [$inst getName]"
      }
      if {$domain ne "" && $here ne $domain && $latches_since_flop == 0} {
        lappend failures "chain $chain: $domain to $here at [$inst getName] without a lockup latch"
      }
      if {$here ne $domain} {
        lappend domains $here
      }
      if {[dict exists $visited [$inst getName]]} {
        lappend failures "chain $chain: [$inst getName] already on a chain"
        break
      }
      dict set visited [$inst getName] $chain
      set domain $here
      set last   $inst
      set latches_since_flop 0
      incr flops
      set net [[$inst findITerm QN] getNet]
    } elseif {[string match DLL* $cell]} {
      if {$last eq "" || [[$inst findITerm CLK] getNet] ne [[$last findITerm CLK] getNet]} {
        lappend failures "chain $chain: lockup [$inst getName] not on the launching clock"
      }
      incr latches
      set latches_since_flop 1
      set net [[$inst findITerm Q] getNet]
    } else {
      set port_net [[$inst findITerm Y] getNet]
      set port [$block findBTerm "scan_out\[$chain\]"]
      if {[$port getNet] ni [buffered_nets $port_net]} {
        lappend failures "chain $chain: output buffer does not drive scan_out\[$chain\]"
      }
      set ended 1
    }
  }

  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    lappend failures "chain $chain: ends on a synchronizer first stage"
  }
  if {$flops > 0 && $latches > [expr {[llength $domains] - 1}]} {
    lappend failures "chain $chain: $latches lockup latches for [llength $domains] domains"
  }
  puts $report [format "%-6d %-14s %7d %8d" $chain [join $domains +] $flops $latches]
}
close $report

# ----------------------------------------------------------------------------
# Every scan flop on exactly one chain
# ----------------------------------------------------------------------------
# Spare flops are on no chain until a metal fix puts them there.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
    incr spare_flops
    continue
  }
  incr scan_flops
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    lappend failures "[$inst getName] shifts into itself"
  }
}
if {[dict size $visited] != $scan_flops} {
  lappend failures "[dict size $visited] of $scan_flops scan flops on the chains"
}

puts "chains: [dict size $visited] of $scan_flops scan flops on $chains chains, $spare_flops spare flops left out"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "CHECK FAIL: $failure"
  }
  if {[llength $failures] > 20} {
    puts "CHECK FAIL: [expr {[llength $failures] - 20}] more"
  }
  exit 1
}
puts "CHECK CHAINS PASS"

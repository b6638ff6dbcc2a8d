# ============================================================================
# hold_causes.tcl : clock arrivals around sampled hold buffer chains
# ============================================================================
set mode   $::env(MODE)
set corner $::env(CORNER)
foreach path [list $::env(INPUT) $::env(SDC_FILE) $::env(SPEF)] {
  if {![file exists $path]} {
    puts "hold_causes: $path not found"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Session: one corner
# ----------------------------------------------------------------------------
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains and classes
# ----------------------------------------------------------------------------
proc is_hold {inst} { string match hold* [$inst getName] }

proc chain_of {head} {
  set chain [list $head]
  set inst $head
  while {1} {
    set next ""
    set sinks {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[is_hold [$iterm getInst]]} { set next [$iterm getInst] } else { lappend sinks $iterm }
    }
    if {$next eq "" || [llength $sinks]} { return [list $chain $sinks] }
    set inst $next
    lappend chain $inst
  }
}

set holds [dict create]
foreach inst [$block getInsts] {
  if {[is_hold $inst]} { dict set holds [$inst getName] $inst }
}
set chains [dict create sram {} scan_in {} data {} other {}]
foreach name [lsort [dict keys $holds]] {
  set inst [dict get $holds $name]
  set from_hold 0
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [is_hold [$iterm getInst]]} { set from_hold 1 }
  }
  if {$from_hold} continue
  lassign [chain_of $inst] chain sinks
  set class other
  set sink [lindex $sinks 0]
  foreach candidate $sinks {
    set master [[$candidate getInst] getMaster]
    set pin [[$candidate getMTerm] getName]
    if {[$master isBlock]} {
      set class sram
      set sink $candidate
    } elseif {$pin eq "SI" && $class ne "sram"} {
      set class scan_in
      set sink $candidate
    } elseif {[string match SDF* [$master getName]] && $pin eq "D" && $class eq "other"} {
      set class data
      set sink $candidate
    }
  }
  dict lappend chains $class [list $chain $sink]
}
dict for {class list} $chains {
  puts "hold_causes: $class [llength $list] chains"
}

# ----------------------------------------------------------------------------
# Sample
# ----------------------------------------------------------------------------
# Each class gives SAMPLE chains drawn with a fixed seed, and its WORST
# longest chains beside them.
set classes [expr {$mode eq "shift" ? {scan_in} : {sram data other scan_in}}]
expr {srand($::env(SEED))}
set picked {}
foreach class $classes {
  set list [dict get $chains $class]
  set order {}
  foreach entry $list { lappend order [list [expr {rand()}] $entry] }
  set random [lrange [lsort -real -index 0 $order] 0 [expr {$::env(SAMPLE) - 1}]]
  foreach item $random { lappend picked [list $class random [lindex $item 1]] }
  set by_length [lsort -integer -decreasing -index 0 \
    [lmap entry $list { list [llength [lindex $entry 0]] $entry }]]
  foreach item [lrange $by_length 0 [expr {$::env(WORST) - 1}]] {
    lappend picked [list $class longest [lindex $item 1]]
  }
}

# ----------------------------------------------------------------------------
# Clock branch of a clock pin
# ----------------------------------------------------------------------------
# The walk goes back through buffers, inverters and gates and stops at the
# first cell with more inputs, which is a scan clock mux or the port.
proc branch_of {iterm} {
  set nets {}
  set leaf ""
  set level 0
  set root ""
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    lappend nets [$net getName]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} { set driver $candidate }
    }
    if {$driver eq ""} {
      set root port
      break
    }
    set inst [$driver getInst]
    if {$leaf eq ""} { set leaf [$inst getName] }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      set root [$inst getName]
      break
    }
    incr level
  }
  list $leaf [lindex $nets 0] $level $root [join [lreverse $nets] >]
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string tolower [[$iterm getMTerm] getName]] in {clk clock}} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set out [open $::env(OUT_FILE) w]
set columns {class pick mode corner buffers endpoint sink startpoint launch_clock capture_clock
  slack_ps margin_ps chain_ps launch_ps capture_ps crpr_ps launch_leaf launch_net launch_level
  launch_root capture_leaf capture_net capture_level capture_root launch_branch capture_branch}
puts $out [join $columns \t]
set uncertainty 8e-12
set failures 0
foreach item $picked {
  lassign $item class pick entry
  lassign $entry chain sink
  set head [lindex $chain 0]
  set tail [lindex $chain end]
  set head_pin [sta_pin [$head findITerm A]]
  set tail_pin [sta_pin [$tail findITerm Y]]
  set end_pin  [sta_pin $sink]
  # A chain that feeds logic is timed through its sink to the register
  # behind it.
  if {[clock_iterm [$sink getInst]] ne ""} {
    set ends [find_timing_paths -path_delay min -through $head_pin -to $end_pin]
  } else {
    set ends [find_timing_paths -path_delay min -through $head_pin -through $end_pin]
  }
  if {![llength $ends]} {
    puts "hold_causes: no hold path through [$head getName] to [get_full_name $end_pin]"
    incr failures
    continue
  }
  set end [lindex $ends 0]
  set head_arrival ""
  set tail_arrival ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {$pin eq $head_pin} { set head_arrival [sta::time_ui_sta [get_property $point arrival]] }
    if {$pin eq $tail_pin} { set tail_arrival [sta::time_ui_sta [get_property $point arrival]] }
  }
  if {$head_arrival eq "" || $tail_arrival eq ""} {
    puts "hold_causes: chain of [$head getName] not on its own path"
    incr failures
    continue
  }
  set start_pin [get_property $end startpoint]
  set start_clock_iterm ""
  if {![$start_pin is_top_level_port]} {
    set start_clock_iterm [clock_iterm [sta::sta_to_db_inst [$start_pin instance]]]
  }
  set end_pin [get_property $end endpoint]
  set end_clock_iterm ""
  if {![$end_pin is_top_level_port]} {
    set end_clock_iterm [clock_iterm [sta::sta_to_db_inst [$end_pin instance]]]
  }
  if {$start_clock_iterm eq ""} {
    set launch_branch [list - - - - -]
  } else {
    set launch_branch [branch_of $start_clock_iterm]
  }
  if {$end_clock_iterm eq ""} {
    set capture_branch [list - - - - -]
  } else {
    set capture_branch [branch_of $end_clock_iterm]
  }
  # Clock arrivals at the launch and capture clock pins, and the
  # reconvergence credit that the check takes back from their difference.
  set launch_ps -
  if {$start_clock_iterm ne ""} {
    set vertex [lindex [[sta_pin $start_clock_iterm] vertices] 0]
    set start_clock_path [sta::vertex_worst_arrival_path $vertex min]
    if {$start_clock_path ne "NULL"} { set launch_ps [ps [$start_clock_path arrival]] }
  }
  set capture_path [$end target_clk_path]
  set capture_arrival [expr {$capture_path eq "NULL" ? 0.0 : [$capture_path arrival]}]
  set capture_ps [ps $capture_arrival]
  set crpr [expr {$capture_arrival + $uncertainty + [$end margin] - [$end data_required_time]}]
  set launch_clock  [get_property $end startpoint_clock]
  set capture_clock [get_property $end endpoint_clock]
  set row [list $class $pick $mode $corner [llength $chain] \
    [get_full_name $end_pin] [[$sink getInst] getName]/[[$sink getMTerm] getName] [get_full_name $start_pin] \
    [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}] \
    [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}] \
    [ps [$end slack]] [ps [$end margin]] [ps [expr {$tail_arrival - $head_arrival}]] \
    $launch_ps $capture_ps [ps $crpr]]
  lappend row {*}[lrange $launch_branch 0 3] {*}[lrange $capture_branch 0 3] \
    [lindex $launch_branch 4] [lindex $capture_branch 4]
  puts $out [join $row \t]
}
close $out
puts "hold_causes: [llength $picked] chains, $failures without a path"
if {$failures} { exit 1 }

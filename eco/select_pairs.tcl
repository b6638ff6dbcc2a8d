# ============================================================================
# select_pairs.tcl : nets for the neutral inverter-pair patch
# ============================================================================
source flow/load.tcl
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
source flow/metal_eco_edit.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set units {u_equalizer u_coherent u_sync}
set setup_min_ps 150.0
set hold_min_ps  10.0

# ----------------------------------------------------------------------------
# Clusters with two unused inverters
# ----------------------------------------------------------------------------
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp "^($::env(SPARE_PREFIX)x\\d+y\\d+)_inv\\d+\$" [$inst getName] -> cluster]} continue
  if {![metal_eco::unused $inst]} continue
  dict lappend clusters $cluster $inst
}
set centres {}
dict for {cluster inverters} $clusters {
  if {[llength $inverters] < 2} continue
  lassign [metal_eco::centre [lindex $inverters 0]] x y
  dict set centres $cluster [list $x $y [lmap inst [lrange $inverters 0 1] {$inst getName}]]
}
puts "select_pairs: [dict size $centres] clusters with two unused inverters"
if {![dict size $centres]} {
  error "select_pairs: no cluster has two unused inverters"
}

# ----------------------------------------------------------------------------
# Register-to-register nets
# ----------------------------------------------------------------------------
# SDFHx1 has only QN, and every QN also carries the scan chain, so no net
# runs from a QN straight to a D pin. A net qualifies when its only load is
# the D pin of a flop of the unit and its worst setup path at SS starts at
# another flop of the same unit.
proc flop {inst} {
  return [expr {[regexp {^(SDFH|DFFH|DFFL)} [[$inst getMaster] getName]] &&
                ![string match $::env(SPARE_PREFIX)* [$inst getName]]}]
}

set candidates {}
foreach inst [$block getInsts] {
  set name [metal_eco::plain [$inst getName]]
  set unit [lindex [split $name /] 0]
  if {[lsearch -exact $units $unit] < 0 || ![flop $inst]} continue
  set load [$inst findITerm D]
  set net [$load getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  set others [lsearch -all -inline -not -exact [$net getITerms] $load]
  if {[llength $others] != 1 || ![[lindex $others 0] isOutputSignal]} continue
  set driver [lindex $others 0]
  set driver_inst [$driver getInst]

  lassign [metal_eco::centre $driver_inst] x0 y0
  lassign [metal_eco::centre $inst] x1 y1
  dict lappend candidates $unit [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [$net getName] \
    [metal_eco::plain [$driver_inst getName]]/[[$driver getMTerm] getName] $name/D]
}
foreach unit $units {
  set count [expr {[dict exists $candidates $unit] ? [llength [dict get $candidates $unit]] : 0}]
  puts "select_pairs: $unit, $count flop D pins on a net of their own"
}

# ----------------------------------------------------------------------------
# Timing and choice
# ----------------------------------------------------------------------------
proc worst {net side corner} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $side -corner $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  return [list [get_property $path slack] [regsub {/[^/]+$} $start ""]]
}

# Units take their clusters in turn, so each cluster serves one net.
set chosen {}
foreach unit $units {
  if {![dict exists $candidates $unit]} continue
  set ranked {}
  foreach candidate [dict get $candidates $unit] {
    lassign $candidate mid_x mid_y
    set nearest {}
    dict for {cluster entry} $centres {
      lassign $entry x y
      set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $cluster]
      }
    }
    lappend ranked [concat $nearest [lrange $candidate 2 end]]
  }
  set tried 0
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry distance cluster net driver load
    lassign [worst $net max ss] setup launch
    lassign [worst $net min ff] hold
    incr tried
    if {$setup eq "" || $hold eq "" || $setup < $setup_min_ps || $hold < $hold_min_ps} continue
    set launch [string map {\\ ""} $launch]
    if {[lindex [split $launch /] 0] ne $unit || $launch eq [regsub {/D$} $load ""] ||
        ![flop [metal_eco::instance $launch]]} continue
    dict set chosen $unit [list $net $driver $load $cluster [expr {double($distance) / $dbu}] $setup $hold \
      [lindex [dict get $centres $cluster] 2] $launch]
    set centres [dict remove $centres $cluster]
    break
  }
  puts "select_pairs: $unit, $tried nets timed"
}
foreach unit $units {
  if {![dict exists $chosen $unit]} {
    error "select_pairs: no net of $unit qualifies"
  }
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set patch [open $::env(PATCH) w]
puts $patch "# [string repeat = 76]"
puts $patch "# [file tail $::env(PATCH)] : inverter pairs on three register-to-register nets"
puts $patch "# [string repeat = 76]"
puts $patch "# Nets chosen by eco/select_pairs.tcl on [file join {*}[lrange [file split $::env(INPUT)] end-2 end]]."
foreach unit $units {
  lassign [dict get $chosen $unit] net driver load cluster distance setup hold inverters launch
  puts [format "select_pairs: %-12s %-12s %-44s %-44s %s %5.1f um  setup %6.1f ps  hold %6.1f ps" \
    $unit $net $driver $load $cluster $distance $setup $hold]
  puts $patch ""
  puts $patch [format "# %s, net %s from %s: setup %+.1f ps at SS, hold %+.1f ps at FF, %s %.1f um away" \
    $unit $net $launch $setup $hold $cluster $distance]
  puts $patch "set spare \[spare_insert inv {$driver} {$load} [lindex $inverters 0]\]"
  puts $patch "spare_insert inv \$spare/Y {$load} [lindex $inverters 1]"
}
close $patch

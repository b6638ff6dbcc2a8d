# ============================================================================
# select_pairs.tcl : nets for the neutral inverter-pair patch
# ============================================================================
source flow/load.tcl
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
# runs from a QN straight to a D pin. A net qualifies when it is the output
# of the one inverter on a flop's QN and its only load is the D pin of
# another flop of the same unit.
proc flop {inst} {
  return [expr {[regexp {^(SDFH|DFFH|DFFL)} [[$inst getMaster] getName]] &&
                ![string match $::env(SPARE_PREFIX)* [$inst getName]]}]
}

proc only_load {net driver} {
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    return NULL
  }
  return [lindex $loads 0]
}

set candidates {}
foreach inst [$block getInsts] {
  set name [metal_eco::plain [$inst getName]]
  set unit [lindex [split $name /] 0]
  if {[lsearch -exact $units $unit] < 0 || ![flop $inst]} continue
  set launch [$inst findITerm QN]
  if {$launch eq "NULL" || [$launch getNet] eq "NULL"} continue
  foreach iterm [[$launch getNet] getITerms] {
    set inverter [$iterm getInst]
    if {![string match INV* [[$inverter getMaster] getName]] || ![$iterm isInputSignal]} continue
    set driver [lindex [metal_eco::signal_pins $inverter OUTPUT] 0]
    set net [$driver getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    set load [only_load $net $driver]
    if {$load eq "NULL" || [[$load getMTerm] getName] ne "D"} continue
    set load_inst [$load getInst]
    set load_name [metal_eco::plain [$load_inst getName]]
    if {![flop $load_inst] || [lindex [split $load_name /] 0] ne $unit} continue

    lassign [metal_eco::centre $inverter] x0 y0
    lassign [metal_eco::centre $load_inst] x1 y1
    set mid_x [expr {($x0 + $x1) / 2}]
    set mid_y [expr {($y0 + $y1) / 2}]
    set nearest {}
    dict for {cluster entry} $centres {
      lassign $entry x y
      set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $cluster]
      }
    }
    lappend candidates [list $unit [lindex $nearest 0] [lindex $nearest 1] [$net getName] \
      [metal_eco::plain [$inverter getName]]/[[$driver getMTerm] getName] $load_name/D $name]
  }
}
puts "select_pairs: [llength $candidates] register-to-register nets in [join $units {, }]"

# ----------------------------------------------------------------------------
# Timing and choice
# ----------------------------------------------------------------------------
proc worst {net side corner} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $side -corner $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set chosen {}
set seen {}
foreach candidate [lsort -real -index 1 $candidates] {
  lassign $candidate unit distance cluster net driver load launch
  if {[dict exists $chosen $unit] || ![dict exists $centres $cluster]} continue
  set setup [worst $net max ss]
  set hold  [worst $net min ff]
  dict lappend seen $unit [list $setup $hold]
  if {$setup eq "" || $hold eq "" || $setup < $setup_min_ps || $hold < $hold_min_ps} continue
  dict set chosen $unit [list $net $driver $load $cluster [expr {double($distance) / $dbu}] $setup $hold \
    [lindex [dict get $centres $cluster] 2] $launch]
  set centres [dict remove $centres $cluster]
  if {[dict size $chosen] == [llength $units]} break
}
foreach unit $units {
  if {![dict exists $chosen $unit]} {
    set tried [expr {[dict exists $seen $unit] ? [dict get $seen $unit] : {}}]
    error "select_pairs: none of the [llength $tried] nets of $unit tried qualifies, the first [lrange $tried 0 4]"
  }
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set patch [open $::env(PATCH) w]
puts $patch "# [string repeat = 76]"
puts $patch "# [file tail $::env(PATCH)] : inverter pairs on three register-to-register nets"
puts $patch "# [string repeat = 76]"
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

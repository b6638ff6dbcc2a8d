# ============================================================================
# utilization.tcl : starting and final utilization, outline, cell count
# ============================================================================

proc fail {reason} {
  puts "utilization: $reason"
  puts "UTILIZATION FAIL"
  exit 1
}

# Count and area (um2) by class, with die and core size (um). Fill and decap
# are CORE SPACER in the kit, and tap cells CORE WELLTAP.
proc contents {path} {
  if {![file exists $path]} {
    fail "$path not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu   [$block getDbUnitsPerMicron]
  set found [dict create cells {0 0.0} macros {0 0.0} taps {0 0.0} fill {0 0.0}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set class macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set class taps
    } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      set class fill
    } else {
      set class cells
    }
    lassign [dict get $found $class] count area
    dict set found $class [list [incr count] \
      [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
  }
  foreach name {die core} box [list [$block getDieArea] [$block getCoreArea]] {
    dict set found $name [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
  }
  odb::dbDatabase_destroy $db
  return $found
}

proc utilization {found} {
  lassign [dict get $found core] width height
  if {$width * $height <= 0} {
    fail "empty core area"
  }
  set area [expr {[lindex [dict get $found cells] 1] + [lindex [dict get $found macros] 1]}]
  return [expr {100.0 * $area / ($width * $height)}]
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
set start [contents $::env(FLOORPLAN)]
set final [contents $::env(INPUT)]
foreach name {start final} {
  if {[lindex [dict get [set $name] cells] 0] == 0} {
    fail "no standard cells in the $name database"
  }
}

set start_utilization [utilization $start]
set final_utilization [utilization $final]
set target    $::env(START_UTILIZATION_PCT)
set tolerance $::env(START_TOLERANCE_PCT)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(OUT_DIR)/utilization.rpt w]
puts $report "Utilization, um and um2"
puts $report [format "%-12s %s" start $::env(FLOORPLAN)]
puts $report [format "%-12s %s" final $::env(INPUT)]
puts $report ""
puts $report "Both databases are given in the next table. Utilization is standard-cell"
puts $report "plus macro area over core area. Tap, fill and decap cells are counted apart"
puts $report "and left out of the cells and of the utilization."
puts $report ""
puts $report [format "%-18s %24s %24s" "" start final]
foreach name {die core} {
  puts $report [format "%-18s %24s %24s" "$name size" \
    [format "%.2f x %.2f" {*}[dict get $start $name]] [format "%.2f x %.2f" {*}[dict get $final $name]]]
}
foreach {class label} {cells "standard cells" macros macros taps "tap cells" fill "fill and decap"} {
  puts $report [format "%-18s %24s %24s" $label \
    [format "%d, %.1f um2" {*}[dict get $start $class]] [format "%d, %.1f um2" {*}[dict get $final $class]]]
}
puts $report [format "%-18s %23.1f%% %23.1f%%" utilization $start_utilization $final_utilization]
puts $report ""

set ok [expr {abs($start_utilization - $target) <= $tolerance}]
set verdict [format "starting utilization %.1f%%, target %s%% +-%s" $start_utilization $target $tolerance]
puts $report "[expr {$ok ? "PASS" : "FAIL"}]  $verdict"
puts $report [expr {$ok ? "UTILIZATION PASS" : "UTILIZATION FAIL"}]
close $report

set file [open $::env(OUT_DIR)/utilization.rpt]
puts -nonewline [read $file]
close $file
puts "utilization: report in $::env(OUT_DIR)/utilization.rpt"
if {!$ok} {
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"

# ============================================================================
# floorplan.tcl : core outline from the synthesized area
# ============================================================================
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set aspect     $::env(CORE_ASPECT)

set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set height    [expr {sqrt($core_area * $aspect)}]

# The east bank columns set the least height: three banks stacked above
# the south macro row, plus a halo at the north edge.
set bank        [[ord::get_db] findMaster fakeram_256x64]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set least       [expr {$::env(BANK_SOUTH_UM) + 3 * $bank_height + $::env(MACRO_HALO_UM)}]
if {$height < $least} {
  puts "floorplan: height [format %.1f $height] um raised to the bank columns' $least um"
  set height $least
}

set height [expr {ceil($height / $row_height) * $row_height}]
set width  [expr {ceil($height / $aspect / $site_width) * $site_width}]

# From RTL freeze on, the outline stays fixed and a new synthesis moves only
# the utilization.
if {[llength $::env(CORE_SIZE_UM)] == 2} {
  lassign $::env(CORE_SIZE_UM) width height
  puts "floorplan: frozen core $width x $height um"
}
set margin $::env(CORE_MARGIN_UM)

initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "%-22s %10.1f um2" "synthesized cells" $cell_area]
puts $report [format "%-22s %10.1f um2" "macros" $macro_area]
puts $report [format "%-22s %10.2f um" "core width" $width]
puts $report [format "%-22s %10.2f um" "core height" $height]
puts $report [format "%-22s %10.1f %%" "starting utilization" $utilization]
close $report

write_db $stage_dir/floorplan.odb

# ============================================================================
# handoff_check.tcl : read-back of the hand-off views
# ============================================================================
set views  $::env(HANDOFF)
set design $::env(DESIGN)
set step   $::env(STEP)
set name   $step
foreach setting {MODE CORNER} {
  if {[info exists ::env($setting)]} {
    append name _$::env($setting)
  }
}
set part   $views/work/readback_$name.txt
set lines  {}

proc note {text} {
  lappend ::lines $text
  puts "handoff_check: $text"
}

proc fail {text} {
  puts "handoff_check: $::step: $text"
  puts "HANDOFF READBACK FAIL"
  exit 1
}

# Every message of a read is kept, and a warning or error fails the step
# unless it is named in allowed.
proc quiet_read {what script {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\nError: $result"
  }
  set kept {}
  set skipped {}
  foreach line [split $text \n] {
    if {![regexp -nocase {warning|error} $line]} continue
    set known 0
    foreach pattern $allowed {
      if {[regexp -- $pattern $line]} {
        set known 1
      }
    }
    if {$known} {
      lappend skipped $line
    } else {
      lappend kept $line
    }
  }
  if {[llength $kept]} {
    puts [join $kept \n]
    fail "$what: [llength $kept] warnings or errors"
  }
  return $skipped
}

proc bus_ports {netlist} {
  set file [open $netlist]
  set ports {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[llength $ports] && [regexp {^\s*wire} $line]} {
      break
    }
  }
  close $file
  return $ports
}

proc bit_names {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction range name
    if {[regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    } else {
      lappend bits $name
    }
  }
  return [lsort $bits]
}

if {$step ni {lef netlist model flat}} {
  fail "unknown step '$step'"
}

# ----------------------------------------------------------------------------
# LEF abstract (OpenROAD)
# ----------------------------------------------------------------------------
if {$step eq "lef"} {
  read_lef $::env(TECH_LEF)
  read_lef $views/$design.lef
  set library [lindex [[ord::get_db] getLibs] end]
  set master [$library findMaster $design]
  if {$master eq "NULL"} {
    fail "no macro $design in $design.lef"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "$design is of class [$master getType], not BLOCK"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]

  set signal {}
  set supply {}
  set west {}
  set south {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supply $name $layers
      continue
    }
    lappend signal $name
    if {[dict keys $layers] eq $::env(PIN_LAYER_WEST) && $x < 1.0} {
      lappend west [list $y $name]
    } elseif {[dict keys $layers] eq $::env(PIN_LAYER_SOUTH) && $y < 1.0} {
      lappend south [list $x $name]
    } else {
      fail "pin $name on [dict keys $layers] at ($x, $y) is on neither pin edge"
    }
  }
  foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $supply $name] || [dict keys [dict get $supply $name]] ne "M9"} {
      fail "supply pin $name is missing or not on M9 alone"
    }
  }

  # Pin order against the pin-order file
  set order {}
  set file [open $views/$design.pins]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge group port
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> name msb lsb]} {
      set step_bit [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step_bit} {incr bit $step_bit} {
        dict lappend order $edge "$name\[$bit\]"
      }
    } else {
      dict lappend order $edge $port
    }
  }
  close $file
  set found_west  [lmap pin [lsort -real -decreasing -index 0 $west] {lindex $pin 1}]
  set found_south [lmap pin [lsort -real -increasing -index 0 $south] {lindex $pin 1}]
  if {$found_west ne [dict get $order west] || $found_south ne [dict get $order south]} {
    fail "pins of the LEF are not in the order of $design.pins"
  }

  set obstructions {}
  foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
  }
  set file [open $views/work/lef_pins.txt w]
  puts $file [lsort $signal]
  close $file
  set file [open $views/work/lef_size.txt w]
  puts $file [format "%.3f %.3f" $width $height]
  close $file

  note [format "%-10s read_lef: macro %s, class BLOCK, %.3f um by %.3f um" LEF $design $width $height]
  note [format "%-10s %d signal pins, %d west on %s and %d south on %s, in the order of %s.pins" \
    "" [llength $signal] [llength $west] $::env(PIN_LAYER_WEST) [llength $south] \
    $::env(PIN_LAYER_SOUTH) $design]
  note [format "%-10s supply pins VDD %s and VSS %s" "" \
    [dict get $supply VDD] [dict get $supply VSS]]
  note [format "%-10s obstruction shapes by layer: %s" "" $obstructions]
}

# ----------------------------------------------------------------------------
# Netlist (OpenROAD with the platform)
# ----------------------------------------------------------------------------
if {$step eq "netlist"} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $views/$design.v
  link_design $design

  set block [ord::get_db_block]
  set cells 0
  set macros 0
  set scan_flops 0
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macros
    } else {
      incr cells
    }
    if {[string match SDF* $name]} {
      incr scan_flops
    }
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" ||
        [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      dict incr physical $name
    }
  }
  if {[dict size $physical]} {
    fail "physical-only cells in the netlist: $physical"
  }
  if {$macros != $::env(MACRO_COUNT)} {
    fail "$macros macros, not $::env(MACRO_COUNT)"
  }
  foreach chain_port {scan_in scan_out} {
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
      set net [[$block findBTerm "$chain_port\[$chain\]"] getNet]
      if {[llength [$net getITerms]] == 0} {
        fail "$chain_port\[$chain\] reaches no cell"
      }
    }
  }

  set ports {}
  foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
  }
  set file [open $views/work/lef_pins.txt]
  set lef_pins [string trim [read $file]]
  close $file
  if {[lsort $ports] ne $lef_pins} {
    fail "netlist ports and LEF pins differ"
  }

  note [format "%-10s read_verilog, link_design %s: %d cells, %d macros, %d scan flops" \
    Netlist $design $cells $macros $scan_flops]
  note [format "%-10s no filler, decap or tap cell; %d ports, the LEF's signal pins; %d scan chains reach cells" \
    "" [llength $ports] $::env(SCAN_CHAINS)]
}

# ----------------------------------------------------------------------------
# Spare map against the netlist
# ----------------------------------------------------------------------------
# Every row must name a cell of the netlist with its master, and every cell
# with the spare prefix must have its row.
if {$step eq "netlist"} {
  set prefix $::env(SPARE_PREFIX)
  set file [open $views/${design}_spares.csv]
  gets $file header
  gets $file columns
  set rows [split [string trim [read $file]] \n]
  close $file
  if {![string match "# generated by scripts/spare_map.tcl from *" $header]} {
    fail "${design}_spares.csv does not begin with its generator line"
  }
  # A map of a patched database may add a used column after the unit.
  set placed "instance,cell,x_um,y_um,orient,cluster,unit"
  if {$columns ni [list $placed $placed,used]} {
    fail "${design}_spares.csv has the columns '$columns'"
  }
  set width [llength [split $columns ,]]
  set listed {}
  set clusters {}
  foreach row $rows {
    set fields [split $row ,]
    lassign $fields name cell x y orient cluster unit
    if {[llength $fields] != $width || ![string is double -strict $x] || ![string is double -strict $y] ||
        ![string match ${cluster}_* $name] || ![string match u_* $unit]} {
      fail "${design}_spares.csv: row '$row' not understood"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "${design}_spares.csv lists $name, which is not in $design.v"
    }
    if {[[$inst getMaster] getName] ne $cell} {
      fail "${design}_spares.csv gives $name as $cell, $design.v as [[$inst getMaster] getName]"
    }
    dict set listed $name 1
    dict set clusters $cluster 1
  }
  set unlisted {}
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
      lappend unlisted [$inst getName]
    }
  }
  if {![dict size $listed] || [llength $unlisted]} {
    fail "${design}_spares.csv lists [dict size $listed] cells, and [llength $unlisted] spare cells of\
      $design.v are missing from it"
  }

  note [format "%-10s %s_spares.csv: %d spare and tie cells in %d clusters, each in %s.v with its cell" \
    "Spare map" $design [dict size $listed] [dict size $clusters] $design]
}

# ----------------------------------------------------------------------------
# Liberty model and SDC (OpenSTA)
# ----------------------------------------------------------------------------
# The model is instantiated in a wrapper with the block's own port names,
# so the SDC of its mode and corner reads as it does on the block. Clocks
# generated on pins inside the block have no pin in the model, so those
# commands are not read here. The flat step reads them on the netlist.
if {$step eq "model"} {
  set corner $::env(CORNER)
  set mode   $::env(MODE)
  set model  [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
  suppress_msg 1212
  define_corners $corner
  quiet_read "$model.lib" { read_liberty $views/$model.lib }
  set cell [get_lib_cells -quiet */$design]
  if {[llength $cell] != 1} {
    fail "$model.lib holds [llength $cell] cells named $design"
  }
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }

  # Scan port arcs on scan_clk
  set ports [bus_ports $views/$design.v]
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from eq "NULL"} continue
    dict lappend arcs "[$from name] [[$arc_set to] name]" [$arc_set role]
  }
  set scan_bits [lsearch -all -inline -regexp [bit_names $ports] {^scan_(in|out|en|mode)(\[|$)}]
  set bare {}
  foreach bit $scan_bits {
    set roles [expr {[dict exists $arcs "scan_clk $bit"] ? [dict get $arcs "scan_clk $bit"] : {}}]
    set needed [expr {[string match scan_out* $bit] ? {{Reg Clk to Q}} : {setup hold}}]
    foreach role $needed {
      if {$role ni $roles} {
        lappend bare $bit
        break
      }
    }
  }
  if {$mode eq "shift" && [llength $bare]} {
    fail "[llength $bare] of [llength $scan_bits] scan ports without their arcs on scan_clk: [join [lsort -dictionary $bare] {, }]"
  }

  set file [open $views/work/${design}_wrapper.v w]
  puts $file "module ${design}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction $range $name;"
  }
  puts $file "  $design u_$design ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $views/work/${design}_wrapper.v
  link_design ${design}_wrapper

  set file [open $views/${design}_${mode}_$corner.sdc]
  set text [read $file]
  close $file
  set commands {}
  set command ""
  set inside {}
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command] || [string match {*\\} $line]} continue
    if {[regexp {create_generated_clock\s+-name\s+(\w+).*get_pins} $command -> clock]} {
      lappend inside $clock
      set command ""
      continue
    }
    append commands $command
    set command ""
  }
  set model_sdc $views/work/${design}_${mode}_model_$corner.sdc
  set file [open $model_sdc w]
  puts -nonewline $file $commands
  close $file
  set allowed [lmap clock $inside {format {clock '%s' not found} $clock}]
  set skipped [quiet_read "${design}_${mode}_$corner.sdc" { read_sdc $model_sdc } $allowed]

  # Port arcs of the model
  set setup_ports 0
  set output_ports 0
  set untimed {}
  foreach port [get_ports -filter "direction == input"] {
    if {[llength [find_timing_paths -from $port -path_delay max]]} {
      incr setup_ports
    } else {
      lappend untimed [get_full_name $port]
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    if {[llength [find_timing_paths -to $port -path_delay max]]} {
      incr output_ports
    } else {
      lappend untimed [get_full_name $port]
    }
  }
  set groups {}
  foreach port [lsort -dictionary $untimed] {
    regexp {^([^\[]+)(\[(\d+)\])?$} $port -> base - bit
    dict lappend groups $base $bit
  }
  set untimed_text [lmap base [dict keys $groups] {
    set bits [lsort -integer [lsearch -all -inline -not [dict get $groups $base] {}]]
    expr {[llength $bits] ? "$base\[[join $bits ,]\]" : $base}
  }]
  if {!$setup_ports || !$output_ports} {
    fail "the model times $setup_ports inputs and $output_ports outputs"
  }

  # Slacks are read before the next search, which frees the path ends.
  if {$mode eq "func"} {
    set samples {
      "sample_valid setup" max {-from sample_valid}
      "sample_valid hold"  min {-from sample_valid}
      "sym_valid setup"    max {-to sym_valid}
      "sym_valid hold"     min {-to sym_valid}
      "s_axi_wvalid setup" max {-from s_axi_wvalid}
      "s_axi_rvalid hold"  min {-to s_axi_rvalid}
    }
  } else {
    set samples {
      "scan_in[0] setup"   max {-from {scan_in[0]}}
      "scan_in[15] hold"   min {-from {scan_in[15]}}
      "scan_out[0] setup"  max {-to {scan_out[0]}}
      "scan_out[15] hold"  min {-to {scan_out[15]}}
    }
  }
  set slacks {}
  foreach {label side filter} $samples {
    set path [lindex [find_timing_paths {*}$filter -path_delay $side] 0]
    if {$path eq ""} {
      fail "the model has no $label path"
    }
    lappend slacks [format "%s %.1f" $label [get_property $path slack]]
  }
  report_checks -path_delay min_max -group_path_count 2 > $views/work/readback_model_${mode}_$corner.rpt

  note [format "%-10s read_liberty %s.lib, wrapper linked, %s_%s_%s.sdc read" \
    "Model $mode $corner" $model $design $mode $corner]
  if {[llength $inside]} {
    note [format "%-10s not read with the model: clocks %s (pins inside the block), %d messages" \
      "" [join $inside { and }] [llength $skipped]]
  }
  if {$mode eq "shift"} {
    note [format "%-10s every one of the %d scan_in, scan_out, scan_en and scan_mode bits has its arcs on scan_clk" \
      "" [llength $scan_bits]]
  } else {
    note [format "%-10s scan ports without arcs on scan_clk: %d of %d" "" [llength $bare] [llength $scan_bits]]
  }
  note [format "%-10s %d inputs and %d outputs timed; slack ps: %s" \
    "" $setup_ports $output_ports [join $slacks {, }]]
  note [format "%-10s without a path in the model: %s" "" [join $untimed_text {, }]]
}

# ----------------------------------------------------------------------------
# SDC and SPEF on the flat netlist (OpenSTA)
# ----------------------------------------------------------------------------
if {$step eq "flat"} {
  set corner $::env(CORNER)
  set mode   $::env(MODE)
  suppress_msg 1212
  define_corners $corner
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design

  sta::with_output_to_variable before { report_parasitic_annotation }
  quiet_read "$design.spef" { read_spef $views/$design.spef }
  # Outputs without a load (the spare cells') have no wire to annotate and
  # are not counted.
  source scripts/annotation.tcl
  if {![regexp {Found (\d+) unannotated drivers} $before -> drivers] ||
      [catch {loaded_bare_drivers} bare]} {
    fail "no parasitic annotation count for $design.spef"
  }
  if {$bare > 0.01 * $drivers} {
    fail "$design.spef leaves $bare of $drivers drivers without parasitics"
  }

  set sdc ${design}_${mode}_$corner.sdc
  quiet_read $sdc { read_sdc $views/$sdc }

  set summary {}
  if {$mode eq "func"} {
    set related {clk_core clk_half clk_quarter}
    foreach from $related {
      foreach to $related {
        set count [llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
          -path_delay max -group_path_count 100000 -endpoint_path_count 1]]
        lappend summary "$from>$to $count"
        if {!$count && "$from:$to" in $::env(SLACK_REQUIRED_PAIRS)} {
          fail "no timed path from $from to $to"
        }
      }
    }
  }
  # Worst slack of the ports and of all endpoints; a negative or missing
  # figure fails the step once every figure is in the log.
  set worst {}
  set misses {}
  foreach {label side direction ports} {
    "input setup"  max -from all_inputs
    "input hold"   min -from all_inputs
    "output setup" max -to   all_outputs
    "output hold"  min -to   all_outputs
  } {
    set slacks {}
    foreach path [find_timing_paths $direction [$ports] -path_delay $side] {
      lappend slacks [get_property $path slack]
    }
    if {![llength $slacks]} {
      lappend worst "$label -"
      lappend misses "no $label path"
      continue
    }
    set slack [tcl::mathfunc::min {*}$slacks]
    lappend worst [format "%s %.1f" $label $slack]
    if {$slack < 0} {
      lappend misses [format "%s %.1f ps" $label $slack]
    }
  }
  set overall {}
  foreach {label side} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    lappend overall [format "%s %.1f" $label $slack]
    if {$slack < 0} {
      lappend misses [format "%s %.1f ps" $label $slack]
    }
  }
  report_checks -path_delay min_max -from [all_inputs] > $views/work/readback_flat_${mode}_$corner.rpt
  report_checks -path_delay min_max -to [all_outputs] >> $views/work/readback_flat_${mode}_$corner.rpt
  report_checks -path_delay min_max >> $views/work/readback_flat_${mode}_$corner.rpt

  note [format "%-10s %s.v linked, %s.spef read (%d of %d drivers bare), %s read" \
    "Flat $mode $corner" $design $design $bare $drivers $sdc]
  if {[llength $summary]} {
    note [format "%-10s paths among the related clocks: %s" "" [join $summary {, }]]
  }
  note [format "%-10s worst port slack ps: %s" "" [join $worst {, }]]
  note [format "%-10s worst slack of all endpoints ps: %s" "" [join $overall {, }]]
  if {[llength $misses]} {
    fail "with $sdc: [join $misses {, }]"
  }
}

set file [open $part w]
puts $file [join $lines \n]
close $file

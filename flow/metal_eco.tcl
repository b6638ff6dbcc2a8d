# ============================================================================
# metal_eco.tcl : spare-cell patch and incremental route
# ============================================================================
set_thread_count $::env(THREADS)
read_db $::env(INPUT)
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
source flow/metal_eco_edit.tcl

set steps [open $stage_dir/steps.txt a]
set clock_start [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  puts $::steps [format "%-28s %8.1f" $name [expr {($now - $::clock_start) / 1000.0}]]
  flush $::steps
  set ::clock_start $now
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
# Every cell's master and place, fill included, and every signal pin's net
proc snapshot {} {
  set places {}
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set places $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set pins $name/[[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list $places $pins]
}

proc placement_changes {before after} {
  set changes {}
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      lappend changes "$name removed"
    } elseif {[dict get $after $name] ne $entry} {
      lappend changes "$name was {$entry}, is {[dict get $after $name]}"
    }
  }
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      lappend changes "$name added ([lindex $entry 0])"
    }
  }
  return $changes
}

lassign [snapshot] places_before pins_before
step_done "read and snapshot"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

puts "metal_eco: patch $::env(PATCH)"
source $::env(PATCH)

# Used spares keep dont_touch, which the patch lifted to connect them
dict for {name function} $::metal_eco::used {
  [metal_eco::instance $name] setDoNotTouch 1
}

# Used spares with their new function, for the spare check and the map
set used_list [open $stage_dir/used_spares.txt w]
puts $used_list "# spare\tmaster\tfunction (written by flow/metal_eco.tcl from $::env(PATCH))"
dict for {name function} $::metal_eco::used {
  puts $used_list "[metal_eco::plain $name]\t[[[metal_eco::instance $name] getMaster] getName]\t$function"
}
close $used_list

lassign [snapshot] places_after pins_after
set changes [placement_changes $places_before $places_after]
if {[llength $changes]} {
  puts "metal_eco: the patch changed the placement"
  foreach change [lrange $changes 0 19] {
    puts "  $change"
  }
  error "metal_eco: [llength $changes] cells created, removed, moved or resized; a metal-only ECO keeps every cell"
}

set touched {}
dict for {pin net_name} $pins_before {
  if {![dict exists $pins_after $pin] || [dict get $pins_after $pin] ne $net_name} {
    dict set touched $net_name 1
  }
}
dict for {pin net_name} $pins_after {
  if {![dict exists $pins_before $pin] || [dict get $pins_before $pin] ne $net_name} {
    dict set touched $net_name 1
  }
}
if {![dict size $touched]} {
  error "metal_eco: the patch changed no connection"
}
step_done "patch"

# ----------------------------------------------------------------------------
# Wires of touched nets
# ----------------------------------------------------------------------------
set nets_before [lsort -unique [dict values $pins_before]]
set touched_list [open $stage_dir/touched_nets.txt w]
set destroyed 0
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts $touched_list [format "%-30s %-9s %d" [metal_eco::plain $net_name] removed 0]
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  set state [expr {[lsearch -exact $nets_before $net_name] >= 0 ? "rerouted" : "new"}]
  puts $touched_list [format "%-30s %-9s %d" [metal_eco::plain $net_name] $state $loads]
}

# Pins that the router found without access point (DRT-1231) in an earlier
# attempt lose their nets' wires as well, so that the route starts them
# afresh. flow/metal_eco_run.sh collects them.
set unroute_pins $::env(METAL_ECO_UNROUTE_PINS)
if {[file exists $stage_dir/unroute_pins.txt]} {
  set found_pins [open $stage_dir/unroute_pins.txt]
  lappend unroute_pins {*}[split [string trim [read $found_pins]] "\n"]
  close $found_pins
}
foreach pin $unroute_pins {
  if {$pin eq ""} continue
  set net [[metal_eco::iterm $pin] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts $touched_list [format "%-30s %-9s %s" [metal_eco::plain [$net getName]] rerouted "for $pin"]
}
close $touched_list
puts "metal_eco: [dict size $touched] nets touched, $destroyed nets unrouted"
step_done "unroute"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
step_done "global route"

detailed_route \
  -droute_end_iter $::env(DRT_END_ITERATION) \
  -output_drc $stage_dir/drc.rpt \
  -verbose 1
step_done "detailed route"

# The router writes an empty report when no violation is left.
if {![file exists $stage_dir/drc.rpt] || [file size $stage_dir/drc.rpt] > 0} {
  error "metal_eco: routing violations left or no report, see $stage_dir/drc.rpt"
}

lassign [snapshot] places_routed
set changes [placement_changes $places_before $places_routed]
if {[llength $changes]} {
  error "metal_eco: [llength $changes] cells differ from the start after routing, first [lindex $changes 0]"
}
set placement [open $stage_dir/placement.txt w]
puts $placement "[dict size $places_routed] cells, fill included, on the start's master, place and orientation"
close $placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Written before any extraction, which drops the router's patches
set fill_cells {}
foreach cell $::env(FILL_CELLS) {
  foreach vt $::env(VT_TAGS) {
    lappend fill_cells [regsub {_[A-Z]+$} $cell _$vt]
  }
}
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells $fill_cells $stage_dir/final.v
step_done "views"
close $steps

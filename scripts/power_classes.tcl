# ============================================================================
# power_classes.tcl : power group of every instance, final database
# ============================================================================
read_db $::env(INPUT)
set block [ord::get_db_block]

proc register_master {master} {
  expr {[regexp {^(DFF|SDF|DLL|DHL)} [$master getName]]}
}

# Clock network
# Every cell reached forward from a clock port through combinational cells
# and clock gate CLK pins is a clock cell. A gate is entered only at its CLK
# pin, and the mux selects are never reached, so scan_mode and the gate
# enables stay in the combinational group.
set clock_cells [dict create]
set pending {}
foreach port {clk_core aclk scan_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "power_classes: clock port $port not found"
    exit 1
  }
  lappend pending [$bterm getNet]
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [register_master $master]} continue
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Nets the flow marked CLOCK that the walk missed
set unmarked 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && ![dict exists $clock_cells [[$iterm getInst] getName]]} {
      incr unmarked
      puts "power_classes: CLOCK net [$net getName] driven outside the walk by [[$iterm getInst] getName]"
    }
  }
}

# Groups
set out [open $::env(OUT_FILE) w]
puts $out "instance\tgroup"
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[register_master $master]} {
    set group register
  } elseif {[string match hold* $name]} {
    set group hold
  } else {
    set group combinational
  }
  dict incr counts $group
  puts $out "[string map {\\ {}} $name]\t$group"
}
close $out
puts "power_classes: $counts, $unmarked CLOCK-net drivers outside the walk"

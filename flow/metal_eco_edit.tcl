# ============================================================================
# metal_eco_edit.tcl : spare-cell edits for metal-only ECO patches
# ============================================================================

namespace eval metal_eco {
  variable names {}
  variable claimed {}
  variable used {}
}

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------
# The database keeps hierarchy separators and brackets of flat names escaped
# (u_sync\/count\[3\]_reg), so every name is compared without backslashes.
proc metal_eco::plain {name} {
  return [string map {\\ ""} $name]
}

proc metal_eco::instance {name} {
  variable names
  if {![dict size $names]} {
    foreach inst [[ord::get_db_block] getInsts] {
      dict set names [plain [$inst getName]] $inst
    }
  }
  set name [plain $name]
  if {![dict exists $names $name]} {
    error "metal_eco: no instance $name"
  }
  return [dict get $names $name]
}

proc metal_eco::iterm {pin} {
  if {![regexp {^(.+)/([^/]+)$} [plain $pin] -> inst_name term_name]} {
    error "metal_eco: $pin is not INSTANCE/PIN"
  }
  set iterm [[instance $inst_name] findITerm $term_name]
  if {$iterm eq "NULL"} {
    error "metal_eco: $inst_name has no pin $term_name"
  }
  return $iterm
}

proc metal_eco::net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    foreach candidate [[ord::get_db_block] getNets] {
      if {[plain [$candidate getName]] eq [plain $name]} {
        return $candidate
      }
    }
    error "metal_eco: no net $name"
  }
  return $net
}

proc metal_eco::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc metal_eco::signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc metal_eco::on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    set other [$driver getInst]
    if {[$driver isOutputSignal] && [string match $::env(SPARE_PREFIX)* [$other getName]] &&
        [[$other getMaster] getType] eq "CORE_TIELOW"} {
      return 1
    }
  }
  return 0
}

# A spare is unused while its output is open and every input sits on a
# spare tie net. A spare flop's clock pin may also hang on a clock net.
proc metal_eco::unused {inst} {
  variable claimed
  if {[lsearch -exact $claimed [$inst getName]] >= 0} {
    return 0
  }
  foreach iterm [signal_pins $inst OUTPUT] {
    if {[$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  foreach iterm [signal_pins $inst INPUT] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} continue
    if {![on_tie $iterm]} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Procedures for patches
# ----------------------------------------------------------------------------
# Nearest unused spare of a kind (inv, nand, nor, aoi, oai, xor, buf, delay,
# flop) to an instance or to a point {x y} in um.
proc spare_nearest {kind where} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[llength $where] == 2 && [string is double [lindex $where 0]]} {
    lassign $where x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
  } else {
    lassign [metal_eco::centre [metal_eco::instance $where]] x y
  }
  set pattern "^[string map {. \\.} $::env(SPARE_PREFIX)]x\\d+y\\d+_${kind}\\d+\$"
  set best {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    if {![metal_eco::unused $inst]} continue
    lassign [metal_eco::centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance [$inst getName]]
    }
  }
  if {![llength $best]} {
    error "metal_eco: no unused spare of kind $kind"
  }
  return [lindex $best 1]
}

# Takes every tied input of the spare off its tie net and records the
# function that the spare takes on. Tie nets of the logic spares are
# dont_touch, so the flag is cleared for the change and set again.
proc spare_free {name function} {
  set inst [metal_eco::instance $name]
  if {![metal_eco::unused $inst]} {
    error "metal_eco: $name is not an unused spare"
  }
  $inst setDoNotTouch 0
  foreach iterm [metal_eco::signal_pins $inst INPUT] {
    if {![metal_eco::on_tie $iterm]} continue
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
  }
  lappend ::metal_eco::claimed [$inst getName]
  dict set ::metal_eco::used [$inst getName] $function
  puts "metal_eco: $name freed from its tie nets for $function"
}

proc pin_connect {pin net_name} {
  set iterm [metal_eco::iterm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "metal_eco: $pin is on [[$iterm getNet] getName], disconnect it first"
  }
  $iterm connect [metal_eco::net $net_name]
  puts "metal_eco: $pin to $net_name"
}

proc pin_disconnect {pin} {
  set iterm [metal_eco::iterm $pin]
  if {[$iterm getNet] eq "NULL"} {
    error "metal_eco: $pin is not connected"
  }
  set name [[$iterm getNet] getName]
  $iterm disconnect
  puts "metal_eco: $pin off $name"
  return $name
}

proc net_create {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "metal_eco: net $name exists"
  }
  odb::dbNet_create $block $name
  return $name
}

# Puts a spare of a one-input kind (inv, buf, delay) between a driver pin
# and some of its loads, and returns the spare's name. Without a name the
# nearest unused spare of the kind to the loads is taken.
proc spare_insert {kind driver loads {spare ""} {function ""}} {
  set driver_net [[metal_eco::iterm $driver] getNet]
  if {$driver_net eq "NULL"} {
    error "metal_eco: $driver drives no net"
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    set iterm [metal_eco::iterm $load]
    if {[$iterm getNet] ne $driver_net} {
      error "metal_eco: $load is not on the net of $driver"
    }
    lassign [metal_eco::centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {$spare eq ""} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $loads]
    set spare [spare_nearest $kind [list [expr {double($sum_x) / $count / $dbu}] \
      [expr {double($sum_y) / $count / $dbu}]]]
  } elseif {![regexp "_${kind}\\d+\$" $spare]} {
    error "metal_eco: $spare is not a spare of kind $kind"
  }
  set inst [metal_eco::instance $spare]
  set inputs [metal_eco::signal_pins $inst INPUT]
  set outputs [metal_eco::signal_pins $inst OUTPUT]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "metal_eco: a $kind spare has no single input and output"
  }
  if {$function eq ""} {
    set function "$kind on [metal_eco::plain [$driver_net getName]] ahead of [llength $loads] loads"
  }
  spare_free $spare $function

  set input_pin $spare/[[[lindex $inputs 0] getMTerm] getName]
  set output_term [[[lindex $outputs 0] getMTerm] getName]
  set load_net [net_create ${spare}_[string tolower $output_term]]
  foreach load $loads {
    pin_disconnect $load
    pin_connect $load $load_net
  }
  pin_connect $input_pin [$driver_net getName]
  pin_connect $spare/$output_term $load_net
  return $spare
}

# Frees a spare gate, connects its inputs (a list of pin and net pairs) and
# gives its output a new net, whose name it returns.
proc spare_gate {spare function inputs} {
  set inst [metal_eco::instance $spare]
  set outputs [metal_eco::signal_pins $inst OUTPUT]
  if {[llength $outputs] != 1} {
    error "metal_eco: $spare has no single output"
  }
  spare_free $spare $function
  foreach {pin net_name} $inputs {
    pin_connect $spare/$pin $net_name
  }
  set output_term [[[lindex $outputs 0] getMTerm] getName]
  set net_name [net_create ${spare}_[string tolower $output_term]]
  pin_connect $spare/$output_term $net_name
  return $net_name
}

# Moves a load pin to another net
proc pin_move {pin net_name} {
  pin_disconnect $pin
  pin_connect $pin $net_name
}

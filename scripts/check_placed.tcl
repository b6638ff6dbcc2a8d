# ============================================================================
# check_placed.tcl : CI gate on the placed database
# ============================================================================
# Fails on an unconstrained endpoint, an SDC object that matches nothing,
# an illegal or misplaced macro, or a supply pin on no supply net.
source flow/load.tcl

set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# OpenSTA only warns on an SDC name that matches nothing, so the warnings of
# the read are counted from the log by the make recipe (STA-0xxx "not found").
read_sdc $::env(SDC_FILE)

set report $::env(STAGE_DIR)/check_setup.rpt
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -verbose > $report
set handle [open $report]
set text [read $handle]
close $handle
set open_ends 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text match open_ends
puts "check: unconstrained endpoints $open_ends"
if {$open_ends > 0} {
  lappend failures "unconstrained endpoints: $open_ends"
}
if {[regexp {unclocked register|no clock|combinational loop} $text]} {
  lappend failures "check_setup reports unclocked registers, missing clocks or loops ($report)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr macros
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro outside the die: [$inst getName]"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro not fixed: [$inst getName] ([$inst getPlacementStatus])"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    if {[string compare [$inst getName] [$other getName]] >= 0} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macros overlap: [$inst getName] [$other getName]"
    }
  }
}
puts "check: macros $macros"
if {$macros != 10} {
  lappend failures "expected 10 macros, found $macros"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
    }
  }
}
puts "check: supply pins off their net $loose"
if {$loose > 0} {
  lappend failures "supply pins on no supply net: $loose"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK FAIL: $failure"
  }
  exit 1
}
puts "CHECK PLACED PASS"

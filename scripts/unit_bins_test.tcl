# ============================================================================
# unit_bins_test.tcl : bin areas and owners on a table with a known answer
# ============================================================================
# Bin 0 0 holds three cells of u_a (1, 1 and 1.5 um2) and one of u_b
# (2 um2): u_a owns it by 3.5 um2 against 2, although u_b has the largest
# single cell. Bin 1 0 holds one cell of each with equal area: the first
# name in order owns it. A cell centred on a bin edge counts in the bin
# above it. Exit status 1 on any wrong figure.
source [file join [file dirname [info script]] unit_bins.tcl]

set bins {}
unit_bins_add bins 0.0 0.0 1.0 1.0 u_a 0.0 0.0 5.0
unit_bins_add bins 1.0 0.0 2.0 1.0 u_a 0.0 0.0 5.0
unit_bins_add bins 0.0 2.0 2.0 3.0 u_b 0.0 0.0 5.0
unit_bins_add bins 2.0 2.0 3.0 3.5 u_a 0.0 0.0 5.0
unit_bins_add bins 6.0 0.0 7.0 1.0 u_d 0.0 0.0 5.0
unit_bins_add bins 6.0 1.0 7.0 2.0 u_c 0.0 0.0 5.0
set edge [unit_bins_add bins 9.0 0.0 11.0 1.0 u_e 0.0 0.0 5.0]

set errors {}
proc expect {what got want} {
  if {$got ne $want} {
    lappend ::errors "$what is $got, expected $want"
  }
}
expect "area of u_a in bin 0 0" [format %.2f [dict get $bins {0 0} u_a]] 3.50
expect "area of u_b in bin 0 0" [format %.2f [dict get $bins {0 0} u_b]] 2.00
expect "owner of bin 0 0" [unit_bins_owner [dict get $bins {0 0}]] u_a
expect "owner of bin 1 0" [unit_bins_owner [dict get $bins {1 0}]] u_c
expect "bin of a cell centred at x = 10" $edge {2 0}

foreach error $errors {
  puts "CHECK FAIL: $error"
}
puts [expr {[llength $errors] ? "UNIT BINS FAIL" : "UNIT BINS PASS"}]
exit [expr {[llength $errors] > 0}]

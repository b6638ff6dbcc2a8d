# ============================================================================
# revision2.tcl : PACKETS saturation and ID revision 0x02 on spares
# ============================================================================
# Written against the release 1.3 database, whose net names it uses. The
# registers whose next state the change reaches are packet_count[15:0] and
# response_data[1:0] of u_config_regs (make revision-cones).

# ----------------------------------------------------------------------------
# PACKETS saturates at 0xFFFF
# ----------------------------------------------------------------------------
# The counter is a ripple chain of inverted carries from the report pulse
# (_001473_, the QN of report_valid_reg) up to bit 15, about 560 ps at SS,
# and the pulse reaches its head with about 100 ps to spare. A count-full
# term at the head would come four gates later and miss setup, so the chain
# is split at the carry into bit 8 (_083110_). Bits 0 to 7 take a pulse that
# is dropped at 0xFFFF, and bits 8 to 15 a carry that the spares compute
# from the pulse and the count, dropped at 0xFFFF as well.
set count_qn {
  _000295_ _014513_ _014514_ _014515_ _014516_ _014517_ _014518_ _014519_
  _014520_ _014521_ _014522_ _014523_ _014524_ _014525_ _014526_ _001819_
}
proc count_bit {bit} {
  return [lindex $::count_qn $bit]
}

# Pairs of bits set (the flops have only QN)
set pair {}
foreach {bit spare} {
  0  spare_x00y12_nor0   2  spare_x00y12_nor1   4  spare_x00y14_nor0   6  spare_x00y14_nor1
  8  spare_x00y16_nor0  10  spare_x00y16_nor1  12  spare_x02y14_nor0  14  spare_x02y14_nor1
} {
  lappend pair [spare_gate $spare "PACKETS bits $bit and [expr {$bit + 1}] both set" \
                  [list A [count_bit $bit] B [count_bit [expr {$bit + 1}]]]]
}

# Nibbles not all set
set nibble_clear {}
foreach {index spare} {0 spare_x00y12_nand0 1 spare_x00y14_nand0 2 spare_x00y16_nand0 3 spare_x02y14_nand0} {
  lappend nibble_clear [spare_gate $spare "PACKETS bits [expr {4 * $index}] to [expr {4 * $index + 3}] not all set" \
                          [list A [lindex $pair [expr {2 * $index}]] B [lindex $pair [expr {2 * $index + 1}]]]]
}

# Bytes set and the full count
set low_set  [spare_gate spare_x01y13_nor0 "PACKETS bits 0 to 7 all set" \
                [list A [lindex $nibble_clear 0] B [lindex $nibble_clear 1]]]
set high_set [spare_gate spare_x01y13_nor1 "PACKETS bits 8 to 15 all set" \
                [list A [lindex $nibble_clear 2] B [lindex $nibble_clear 3]]]
set not_full [spare_gate spare_x01y13_nand0 "PACKETS below 0xFFFF" \
                [list A $low_set B $high_set]]

# Report pulse, dropped at 0xFFFF, into bits 0 to 7. A clearing write
# (_033679_) loads the report of its own cycle into bit 0 even at 0xFFFF,
# so the one pin of bit 0 that the clear passes takes a pulse that the
# clear lets through. The report_valid port and the scan input stay on the
# pulse as it is. The inverter sits next to report_valid_reg and drives the
# 80 um run to the counter, so that the QN, which also drives the port,
# keeps a short net. Taken at the counter, the QN net rose from 13.1 to
# 17.0 fF and the port's clock-to-output by 30 ps at SS.
set report       [spare_gate spare_x00y06_inv0 "report pulse, inverted QN of report_valid_reg" \
                    [list A _001473_]]
set report_count [spare_gate spare_x00y14_nand1 "report pulse to PACKETS bits 0 to 7, dropped at 0xFFFF" \
                    [list A $report B $not_full]]
set report_clear [spare_gate spare_x00y14_oai0 "report pulse to the clear of PACKETS bit 0, dropped at 0xFFFF but for a clearing write" \
                    [list A1 $report A2 $report B1 $not_full B2 _033679_]]
foreach pin {_144448_/A _144501_/A1 _178844_/A} {
  pin_move $pin $report_count
}
pin_move _178843_/B $report_clear

# Carry into bit 8, dropped at 0xFFFF: with bits 0 to 7 set and a report,
# it is clear only while bits 8 to 15 are not all set.
set low_report_n [spare_gate spare_x01y13_nand1 "report pulse with PACKETS bits 0 to 7 set, inverted" \
                    [list A $report B $low_set]]
set low_report   [spare_gate spare_x01y13_inv0 "report pulse with PACKETS bits 0 to 7 set" \
                    [list A $low_report_n]]
set carry_8_n    [spare_gate spare_x01y13_oai0 "carry into PACKETS bit 8, inverted, dropped at 0xFFFF" \
                    [list A1 [lindex $nibble_clear 2] A2 [lindex $nibble_clear 3] B1 $low_report B2 $low_report]]
foreach pin {_144453_/C _144485_/B} {
  pin_move $pin $carry_8_n
}

# ----------------------------------------------------------------------------
# ID reads 0xB07E0D02
# ----------------------------------------------------------------------------
# _108036_ is the access strobe and _108296_ the access to any word but ID,
# so their XOR is an access to ID. On that access bits 1:0 of the response
# register load 10 instead of 01, so both D inputs are inverted by it.
set id_access  [spare_gate spare_x00y14_xor0 "access to ID" \
                  [list A _108036_ B _108296_]]
set id_bit_0   [spare_gate spare_x01y13_xor0 "ID bit 0 cleared on an access to ID" \
                  [list A _021295_ B $id_access]]
set id_bit_1   [spare_gate spare_x00y12_xor0 "ID bit 1 set on an access to ID" \
                  [list A _021294_ B $id_access]]
pin_move {u_config_regs/response_data[0]_reg/D} $id_bit_0
pin_move {u_config_regs/response_data[1]_reg/D} $id_bit_1

# ============================================================================
# revision2.tcl : PACKETS saturation and ID revision 0x02 on spares
# ============================================================================
# Written against the release 1.3 database. The registers whose next state
# the change reaches are packet_count[15:0] and response_data[1:0] of
# u_config_regs (make revision-cones). Net names are those of that database.

# ----------------------------------------------------------------------------
# PACKETS saturates at 0xFFFF
# ----------------------------------------------------------------------------
# The counter flops have only QN, so a pair of ones is a NOR2 of two QN nets.
# Bits are paired by place, not by weight.
set count_qn {
  _000295_ _014513_ _014514_ _014515_ _014516_ _014517_ _014518_ _014519_
  _014520_ _014521_ _014522_ _014523_ _014524_ _014525_ _014526_ _001819_
}
proc count_bit {bit} {
  return [lindex $::count_qn $bit]
}

# Bits 0 to 3
set ones_0_1   [spare_gate spare_x00y12_nor0 "PACKETS bits 0 and 1 both set" \
                  [list A [count_bit 0] B [count_bit 1]]]
set ones_2_3   [spare_gate spare_x00y12_nor1 "PACKETS bits 2 and 3 both set" \
                  [list A [count_bit 2] B [count_bit 3]]]
set any_zero_a [spare_gate spare_x00y12_nand0 "PACKETS bits 0 to 3 not all set" \
                  [list A $ones_0_1 B $ones_2_3]]

# Bits 4 to 6 and 15
set ones_4_15  [spare_gate spare_x01y13_nor0 "PACKETS bits 4 and 15 both set" \
                  [list A [count_bit 4] B [count_bit 15]]]
set ones_5_6   [spare_gate spare_x00y14_nor0 "PACKETS bits 5 and 6 both set" \
                  [list A [count_bit 5] B [count_bit 6]]]
set any_zero_b [spare_gate spare_x00y14_nand0 "PACKETS bits 4 to 6 and 15 not all set" \
                  [list A $ones_4_15 B $ones_5_6]]

# Bits 7 to 10
set ones_7_8   [spare_gate spare_x00y14_nor1 "PACKETS bits 7 and 8 both set" \
                  [list A [count_bit 7] B [count_bit 8]]]
set ones_9_10  [spare_gate spare_x00y16_nor0 "PACKETS bits 9 and 10 both set" \
                  [list A [count_bit 9] B [count_bit 10]]]
set any_zero_c [spare_gate spare_x01y13_nand0 "PACKETS bits 7 to 10 not all set" \
                  [list A $ones_7_8 B $ones_9_10]]

# Bits 11 to 14
set ones_11_12 [spare_gate spare_x00y16_nor1 "PACKETS bits 11 and 12 both set" \
                  [list A [count_bit 11] B [count_bit 12]]]
set ones_13_14 [spare_gate spare_x02y14_nor0 "PACKETS bits 13 and 14 both set" \
                  [list A [count_bit 13] B [count_bit 14]]]
set any_zero_d [spare_gate spare_x01y13_nand1 "PACKETS bits 11 to 14 not all set" \
                  [list A $ones_11_12 B $ones_13_14]]

# Whole count
set ones_low   [spare_gate spare_x01y13_nor1 "PACKETS bits 0 to 6 and 15 all set" \
                  [list A $any_zero_a B $any_zero_b]]
set ones_high  [spare_gate spare_x02y14_nor1 "PACKETS bits 7 to 14 all set" \
                  [list A $any_zero_c B $any_zero_d]]
set not_full   [spare_gate spare_x00y14_nand1 "PACKETS below 0xFFFF" \
                  [list A $ones_low B $ones_high]]

# The report pulse reaches the counter as report_valid_reg/QN (_001473_),
# which also drives the report_valid port and a scan input. Only its four
# loads in the counter's cone move, to a gated pulse that is dropped at
# 0xFFFF unless a clearing write (_033679_) loads it.
set report     [spare_gate spare_x00y14_inv0 "packet report pulse, inverted QN of report_valid_reg" \
                  [list A _001473_]]
set report_n   [spare_gate spare_x00y14_oai0 "packet report pulse to PACKETS, held at 0xFFFF but for a clearing write" \
                  [list A1 $report A2 $report B1 $not_full B2 _033679_]]
foreach pin {_144448_/A _144501_/A1 _178843_/B _178844_/A} {
  pin_move $pin $report_n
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

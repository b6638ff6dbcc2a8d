# ============================================================================
# neutral_pairs.tcl : inverter pairs on three register-to-register nets
# ============================================================================
# Nets chosen by eco/select_pairs.tcl on demod/eco/final.odb.

# u_equalizer, net _022337_ from u_equalizer/stage_cycle[3][2]_reg: setup +1332.2 ps at SS, hold +39.5 ps at FF, spare_x12y04 0.1 um away
set spare [spare_insert inv {_182571_/Y} {u_equalizer/g_write_staged.staging[1][30]_reg/D} spare_x12y04_inv1]
spare_insert inv $spare/Y {u_equalizer/g_write_staged.staging[1][30]_reg/D} spare_x12y04_inv0

# u_coherent, net _029066_ from u_coherent/u_derotator/scaled_label[0]_reg: setup +1248.5 ps at SS, hold +39.5 ps at FF, spare_x12y20 0.2 um away
set spare [spare_insert inv {_202123_/Y} {u_coherent/u_farrow/window[1][15]_reg/D} spare_x12y20_inv1]
spare_insert inv $spare/Y {u_coherent/u_farrow/window[1][15]_reg/D} spare_x12y20_inv0

# u_sync, net _029585_ from u_sync/update_channel[1]_reg: setup +236.3 ps at SS, hold +28.9 ps at FF, spare_x01y13 0.3 um away
set spare [spare_insert inv {_203248_/Y} {u_sync/parity_table[10]_reg/D} spare_x01y13_inv1]
spare_insert inv $spare/Y {u_sync/parity_table[10]_reg/D} spare_x01y13_inv0

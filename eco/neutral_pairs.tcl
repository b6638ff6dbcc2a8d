# ============================================================================
# neutral_pairs.tcl : inverter pairs on three register-to-register nets
# ============================================================================
# Nets chosen by eco/select_pairs.tcl on demod/eco/final.odb.

# u_equalizer, net _022898_ from u_equalizer/lag_cycle[0][0]_reg: setup +1192.9 ps at SS, hold +45.1 ps at FF, spare_x07y00 0.2 um away
set spare [spare_insert inv {_184952_/Y} {u_equalizer/g_cache.tap_cache[15][11]_reg/D} spare_x07y00_inv1]
spare_insert inv $spare/Y {u_equalizer/g_cache.tap_cache[15][11]_reg/D} spare_x07y00_inv0

# u_coherent, net _025514_ from u_coherent/u_farrow/midpoint_due_reg: setup +1174.6 ps at SS, hold +48.0 ps at FF, spare_x07y12 0.4 um away
set spare [spare_insert inv {_193852_/Y} {u_coherent/u_farrow/stage0_x0[1][7]_reg/D} spare_x07y12_inv1]
spare_insert inv $spare/Y {u_coherent/u_farrow/stage0_x0[1][7]_reg/D} spare_x07y12_inv0

# u_sync, net _020909_ from u_sync/read_channel[2]_reg: setup +190.3 ps at SS, hold +47.3 ps at FF, spare_x01y08 0.3 um away
set spare [spare_insert inv {_169428_/Y} {u_sync/update_channel[2]_reg/D} spare_x01y08_inv1]
spare_insert inv $spare/Y {u_sync/update_channel[2]_reg/D} spare_x01y08_inv0

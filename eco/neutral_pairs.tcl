# ============================================================================
# neutral_pairs.tcl : inverter pairs on three register-to-register nets
# ============================================================================
# Nets chosen by eco/select_pairs.tcl on build/demod/eco/final.odb.

# u_equalizer, net _025038_ from u_equalizer/fill_window[0]_reg: setup +1137.5 ps at SS, hold +43.0 ps at FF, spare_x06y03 5.4 um away
set spare [spare_insert inv {_192675_/Y} {u_equalizer/window_word[1][16]_reg/D} spare_x06y03_inv0]
spare_insert inv $spare/Y {u_equalizer/window_word[1][16]_reg/D} spare_x06y03_inv1

# u_coherent, net _020886_ from u_coherent/job_last[0]_reg: setup +206.8 ps at SS, hold +67.5 ps at FF, spare_x07y09 1.4 um away
set spare [spare_insert inv {_169366_/Y} {u_coherent/job_base[0]_reg/D} spare_x07y09_inv0]
spare_insert inv $spare/Y {u_coherent/job_base[0]_reg/D} spare_x07y09_inv1

# u_sync, net _025429_ from u_sync/now_state[2]_reg: setup +205.5 ps at SS, hold +29.0 ps at FF, spare_x02y08 0.8 um away
set spare [spare_insert inv {_193656_/Y} {u_sync/magnitude_table[10][14]_reg/D} spare_x02y08_inv0]
spare_insert inv $spare/Y {u_sync/magnitude_table[10][14]_reg/D} spare_x02y08_inv1

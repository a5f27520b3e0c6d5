# POWER GRID
# Rails on M1 and M2 under the rows, M5 straps over the band's cells and the
# banks, M6 and M7 straps that also cross the tiles and reach their M5 straps,
# and M8 and M9 for power alone, with the supply pins on M9. M6 straps stand
# 10.8 um apart, so that the stream pass, FIFO write and broadcast buses keep
# most of M6 over the tile rows.
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
# M7, M8 and M9 carry most of the static drop, which grows with the square of
# their pitch; at these pitches the top keeps within its 2% share.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 10.8
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 10.8

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules of the kit.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES AND BANKS
# The tiles' M5 straps take vias from the M6 straps that cross them; the banks'
# M4 rails take vias from the M5 straps over them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells besra_tile
add_pdn_connect -grid tiles -layers {M5 M6}
# The straps of the band keep a halo from the banks, so that the vias of a
# strap beside a bank's pin edge leave the pins' M4 wires their end spacing.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo [list $macro_row_halo_x $macro_row_halo_y $macro_row_halo_x $macro_row_halo_y]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

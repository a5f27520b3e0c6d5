# POWER GRID
# M1 and M2 rails under every row, joined to M5 straps that are also the tile's
# supply pins. The top reaches them with its own M6 straps.
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $strap_layer

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer $strap_layer -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $strap_layer]

pdngen

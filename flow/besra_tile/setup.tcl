set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../lib/kit.tcl
source $level_dir/../lib/scan.tcl
source $level_dir/../lib/report.tcl
source $level_dir/../lib/pins.tcl

# DESIGN
set design besra_tile
set sdc $level_dir/func.sdc
set macro_lefs {}
set macro_libs {}

# OUTLINE
# Synthesis with NUM_ACC = 24 gave 2,385 um2 of cells, so the core holds
# 4,112 um2 at 58% utilization. Its shape keeps the top near an aspect of 1.33
# with four tiles across, 10 um channels and a 60 um band: 59.7 x 68.9 um of
# core in 0.054 x 0.27 um sites and rows. Margins are whole sites and rows,
# with the widest under the pin edge.
set core_sites 1106
set core_rows 255
set margin_side 0.432
set margin_bottom 0.54
set margin_pins 1.08

# LAYERS
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layer M5
set strap_layer M5

# SCAN
set chain_count 4

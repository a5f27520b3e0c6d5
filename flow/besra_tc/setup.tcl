set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../lib/kit.tcl
source $level_dir/../lib/scan.tcl
source $level_dir/../lib/report.tcl
source $level_dir/../lib/pins.tcl

# DESIGN
set design besra_tc
set sdc $level_dir/func.sdc
set tile_views $::env(FLOW_TILE_VIEWS)
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $tile_views/besra_tile.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x64.lib $tile_views/besra_tile_ss.lib]

# OUTLINE
# The die follows from the tile's own outline: four tiles across with their
# channels, and two rows of tiles around the centre band. Tile and bank
# corners sit on a 0.432 um step, where the 0.054 um sites and the 0.048 um M5
# tracks meet, so that the tiles' pins land on the top's tracks. Heights are
# whole rows of 0.27 um.
set grid_x 0.432
set row_height 0.27
set tile_step_sites 164                ;# tile pitch in steps of grid_x: a 10.3 um channel
set margin_side_steps 12               ;# 5.2 um west and east of the tile rows
set margin_edge_rows 23                ;# 6.2 um north and south, for the port registers
set band_rows 223                      ;# 60.2 um centre band
set core_inset_x 0.432
set core_inset_y 0.54

# BAND
# Banks B0 to B3 stand in the west half with their pins turned east, B4 to B7
# in the east half with their pins west, so that every bank faces the logic in
# the middle of the band. Each has 10 um of rows beside its pin edge for hold
# buffers.
set bank_gap 10.368
set band_west_logic 12.096             ;# stream pass and local registers at the west end

# LAYERS
set signal_layers M2-M7
set stream_pin_layer M4
set edge_pin_layer M7

# SCAN
set top_chains 8
set first_top_chain 32

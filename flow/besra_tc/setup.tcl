set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../lib/kit.tcl
source $level_dir/../lib/scan.tcl
source $level_dir/../lib/scan_tree.tcl
source $level_dir/../lib/report.tcl
source $level_dir/../lib/pins.tcl
source $level_dir/../lib/stream.tcl
source $level_dir/../lib/corners.tcl
source $level_dir/../lib/clock.tcl
source $level_dir/../lib/rows.tcl
source $level_dir/../lib/nets.tcl
source $level_dir/../lib/hold.tcl
source $level_dir/../lib/spares.tcl

# DESIGN
set design besra_tc
set sdc $level_dir/func.sdc
set tile_views $::env(FLOW_TILE_VIEWS)
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $tile_views/besra_tile.lef]
set tile_layout [file join [file dirname $tile_views] 6_final.gds]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x64.lib $tile_views/besra_tile_ss.lib]
set corner_macro_libs [dict create \
    SS [list $platform_dir/lib/NLDM/fakeram_256x64.lib $tile_views/besra_tile_ss.lib] \
    FF [list $platform_dir/lib/NLDM/fakeram_256x64.lib $tile_views/besra_tile_ff.lib]]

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
set macro_row_halo_x 1.08              ;# rows and straps stop 20 sites short of a macro
set macro_row_halo_y 0.27              ;# and one row

# BAND
# Banks B0 to B3 stand in the west half with their pins turned east, B4 to B7
# in the east half with their pins west, so that every bank faces the logic in
# the middle of the band. Each has 10 um of rows beside its pin edge for hold
# buffers.
set bank_gap 10.368
set bank_pin_pitch 0.048               ;# M4 track pitch, from a track offset of 0.012
set band_west_logic 12.096             ;# stream pass and local registers at the west end

# LAYERS
set signal_layers M2-M7
set stream_pin_layer M4
set edge_pin_layer M7
set clock_layers M4-M7

# STREAM PASS BUS
set pass_layers M6-M7                  ;# over the tile rows
set pass_driver INVx8_ASAP7_75t_L
set pass_repeater BUFx6f_ASAP7_75t_L   ;# halfway across

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set bank_clock_buffer BUFx6f_ASAP7_75t_L
set clock_max_skew 40                  ;# ps, of the 100 ps limit; the rest is left to routing
set clock_cluster_size 24
set clock_cluster_diameter 40

# REPAIR
set setup_margin 10                    ;# ps
set hold_margin 5                      ;# ps, at SS and FF
set split_buffer BUFx4_ASAP7_75t_L      ;# on routed wires whose slew is over the limit
set hold_buffer_percent 40             ;# the shift paths between gated branches take most
# Chains are stitched again after the tree is built, latest flops first in
# steps of this many ps, and the nearest next within a step.
set scan_order_step 10                 ;# ps, at FF
# Hold repair alone may take the kit's delay cells, which the flow otherwise
# bars with the other small cells. One HB4xp67 gives about 30 ps at FF, as
# much as three BUFx2, in the area of a BUFx4. They are tried smallest first
# at each end that misses (repair_hold_by_cost), so that no end buys much
# more margin at FF than it needs, and pays for it at SS; the router's own
# hold repair then takes what is left.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The repair by cost takes the ends behind the ports too: one delay cell an
# end, stepped up to the need, against about two buffers an end from the
# router's repair (1,689 cells for 803 ends at the clock tree on one layout).
set hold_cost_ports 1
# Ends behind a tile take the common hold margin. Timed through the tile's
# view at FF, their hold slack lies within 2.0 ps of the flat design's on
# release 1.2's layout (make view-hold-ends).
# The tiles take their band inputs as arriving no earlier than their minimum
# input delays and 8 ps of margin after the mean clock arrival at their
# registers (flow/besra_tile/band_inputs.tcl, check-tile-inputs). The tiles'
# views do not carry that budget, and on one layout the top's repair, which
# reads them, delivered vec_* at 22.0 ps against the 29 ps that it asks. So
# after each hold repair the top holds each group to it at FF
# (deliver_block_inputs). A tile's registers are clocked at its pin plus the
# tile's mean latency at the slew that the pin sees, from the tile's view
# (besra_tile_clock_ff.tcl). Read without the slew, the figure came out 5.0
# to 6.0 ps earlier than the flat design's on release 1.3's layout; with it,
# 1.9 to 2.9 ps earlier on the flow's own extraction and within 0.3 ps on the
# sign-off parasitics. The guard covers that extraction difference and the
# routes that follow the last delivery, on the global routes: on the first
# layout with spares, a guard of 5 ps left vec_data[94] of u_tile_0 at 28.4
# ps in the flat design against the 29 that check-tile-inputs asks, its
# clock 2.6 ps later and its input 3.0 ps earlier than the flow had them.
source $level_dir/../besra_tile/band_inputs.tcl
source $tile_views/besra_tile_clock_ff.tcl
set band_input_guard 8                 ;# ps
set band_input_budgets [dict create]
foreach pattern [dict keys $tile_input_earliest] {
    dict set band_input_budgets $pattern [expr {[tile_input_min $pattern] + $tile_input_margin + $band_input_guard}]
}
# The router's own hold repair takes the options named by FLOW_HOLD_REPAIR,
# which keep it to the ends that still miss (see the tools' list): without
# them, once the repair by cost has left no end under the margin, it pads
# every end that meets hold narrowly against coupling, which no limit of the
# specification asks for (1,710 cells on the global routes of one layout).
# Its cells are not trimmed either (hold_trim 0): cells cut to the margin at
# one stage were padded again at the next.
set hold_trim 0
if {![info exists ::env(FLOW_HOLD_REPAIR)] || ![file readable $::env(FLOW_HOLD_REPAIR)]} {
    error "setup: FLOW_HOLD_REPAIR must name the options of the router's hold repair"
}
source $::env(FLOW_HOLD_REPAIR)

# ROUTE AND FILL
set route_time_limit 3000              ;# s
set fill_cells {}
foreach flavour {L SL R} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${fill}_ASAP7_75t_$flavour
    }
}

# ECO
set eco_setup_margin 5                 ;# ps
set eco_hold_margin 3                  ;# ps
set eco_route_time_limit 1800          ;# s
set eco_rounds 2

# SCAN
# The tiles' chains and the top's clk_core chains are balanced to within a
# flop: each tile chain is followed by a segment of the top's clk_core flops,
# and the rest form chains 32 to 38. The clk_fabric flops keep chain 39, so
# that no chain changes clock and none needs a lock-up latch.
set top_chains 8
set first_top_chain 32
set fabric_chain 39
source $tile_views/besra_tile_scan.tcl

# SPARE CELLS
# Clusters on a grid over the band and the north and south edge strips, the
# rows where the top's own logic stands (the channels and the strips beside
# the tile rows have no rows), each with one of every kind in RVT and a scan
# flop on each clock. A grid cell that holds at least spare_dense_count
# registers of the register file, the control, the scheduler or the result
# drain gets a second cluster at their middle (the specification, Spare
# cells).
set spare_reach 12.0                   ;# um, as in the tile
set spare_flops {flop_core SDFHx1_ASAP7_75t_R clk_core flop_fabric SDFHx1_ASAP7_75t_R clk_fabric}
set spare_dense {u_regs.* u_control.* u_sched.* u_drain.*}
set spare_dense_count 60

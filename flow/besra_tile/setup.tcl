set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../lib/kit.tcl
source $level_dir/../lib/scan.tcl
source $level_dir/../lib/scan_tree.tcl
source $level_dir/../lib/nets.tcl
source $level_dir/../lib/stream.tcl
source $level_dir/../lib/hold.tcl
source $level_dir/../lib/report.tcl
source $level_dir/../lib/pins.tcl
source $level_dir/../lib/spares.tcl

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
# After the tree is built the chains are stitched again along it, latest
# flops first in steps of this many ps at FF, and the nearest next within a
# step (as at the top).
set scan_order_step 10
# The walk leaves 32 hops longer than 20 um, where the stitch at placement
# left none, and each of them is buffered at its launching flop. Unbuffered,
# one of 29 um on t6_read_select[15] took the worst slack after the tree from
# 67.5 to 41.3 ps, and the sizers brought other paths down to it.
set scan_hop_length 20
set scan_hop_buffer BUFx2_ASAP7_75t_L

# HOLD REPAIR
# Hold is repaired with the kit's delay cells in the base flavour, smallest
# first (repair_hold_by_cost); the flow otherwise bars them with the other
# small cells.
set hold_ladder {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The ends behind the band inputs are left to the router's repair, whose cells
# are then trimmed to the ladder's smallest that serves: 290 hold cells on the
# routed tile, against 461 with those ends taken by cost and no trim.
set hold_cost_ports 0
set hold_trim 1

# SPARE CELLS
# Clusters on a grid over the whole core (the specification, Spare cells),
# each with one of every kind in RVT, the lowest-leakage flavour that the
# derived distance allows, and one clk_core scan flop.
# The specification's largest distance to a spare of each kind is 14 um; a
# cluster spreads up to 2 um around its middle, so the grid cells keep every
# point within 12 um of their middle.
set spare_reach 12.0                   ;# um
set spare_flops {flop_core SDFHx1_ASAP7_75t_R clk_core}

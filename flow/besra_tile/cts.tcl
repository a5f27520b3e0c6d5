source [file join [file dirname [info script]] setup.tcl]
source $level_dir/../lib/corners.tcl
source $level_dir/../lib/clock_report.tcl
open_stage_corners 3_place $sdc [dict create SS $macro_libs FF $macro_libs]
set_routing_layers -signal $signal_layers

# CLOCK TREE
# All but two registers sit behind the 243 inferred leaf gates, so the tree
# from clk_core mainly has to reach the gates. Clock wires are estimated on M5, where
# the trunks run. LVT buffers gave 185 to 200 ps of insertion at SS, at the
# edge of the tile's 200 ps share; SLVT ones gave 155 ps on the routed tile.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -max_skew 40 -apply_ndr none \
    -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
connect_supplies

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which exists
# only now.
set ::clock_tree_built 1
read_sdc $sdc

# SCAN CHAINS ALONG THE TREE
# Stitched at placement by location and clock gate, 176 of the released
# tile's 1,228 hold buffers padded shift paths between flops of different
# gates. The four chains are stitched again in the order of a walk down the
# tree, keeping their ends, port wiring and lengths.
estimate_parasitics -placement
set scan_ins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend scan_ins "scan_in\[$chain\]"
}
restitch_chains_by_tree $scan_ins FF $scan_order_step
buffer_long_scan_hops $scan_ins $scan_hop_length $scan_hop_buffer

# REPAIR
# Test pins are freed for the repairs, so that the shift paths through every
# scan input get hold padding too; sign-off times shift in its own mode.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
# With the spares in, the placement left a wall of accumulator paths at 36.6
# ps after a repair to 15 ps; a repair to 45 ps brought them to 63.0 ps for
# the same area and 1.9% SLVT against 1.5%.
repair_timing -setup -setup_margin 45
unset_dont_use [get_lib_cells $hold_ladder]
repair_hold_by_cost $hold_ladder 12 15
repair_timing -hold -hold_margin 12
trim_hold_cells $hold_ladder 12 15
set_dont_use [get_lib_cells $hold_ladder]
detailed_placement
check_placement -verbose
connect_supplies

save_stage 4_cts
estimate_parasitics -placement
report_stage 4_cts
report_clock_tree 4_cts

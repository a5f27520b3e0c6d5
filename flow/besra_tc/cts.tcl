source [file join [file dirname [info script]] setup.tcl]
open_stage_corners 4_groute $sdc $corner_macro_libs
set_routing_layers -signal $signal_layers

# BANK CLOCK PINS
# The tree builder would put the banks on a macro tree of their own, clocked
# well before the registers around them, so they join the register tree
# after it is built.
set bank_clocks [detach_clock_pins fakeram_256x64 clk]

# CLOCK TREES
# Clock wires are estimated on M5, where the trunk and the upper branches are
# routed; the platform's default is the resistance of M2. The tiles' own tree
# latency comes from their views and is balanced against the top's registers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
join_clock_pins $bank_clocks clk $bank_clock_buffer
detailed_placement
connect_supplies

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# FABRIC CLOCK
# clk_fabric has far fewer registers and a shorter tree; a chain of buffers
# at its root brings its mean arrival to that of clk_core, so that paths
# between the two clocks see no skew from it.
balance_clock_root clk_fabric clk_core $clock_delay_buffer
read_sdc $sdc
estimate_parasitics -placement

# SCAN CHAINS ALONG THE TREE
# Stitched at placement by place alone, 7,904 of the top's 10,855 shift paths
# ran between flops of different clock gates, and took 60% of its hold buffers.
set by_clock [dict create]
for {set chain $first_top_chain} {$chain < $first_top_chain + $top_chains} {incr chain} {
    set name "scan_in\[$chain\]"
    dict lappend by_clock [clock_source [lindex [chain_flops $name] 0]] $name
}
dict for {clock scan_ins} $by_clock {
    restitch_chains_by_tree $scan_ins FF $scan_order_step
}
# Each segment behind a tile chain alone, so that it keeps its flops beside
# the tile's pin.
foreach tile [lmap index {0 1 2 3 4 5 6 7} { [ord::get_db_block] findInst u_tile_$index }] {
    foreach bit {0 1 2 3} {
        set flops [net_chain_flops [[$tile findITerm "scan_out\[$bit\]"] getNet]]
        restitch_flops_by_tree [list "[$tile getName] scan_out\[$bit\]"] [list $flops] FF $scan_order_step
    }
}
estimate_parasitics -placement
repair_design -max_wire_length 50
report_clock_trees 5_cts

# REPAIR
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_hold_by_cost $hold_delay_cells $hold_margin $setup_margin
repair_timing -hold {*}$hold_repair_args -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
trim_hold_cells $hold_delay_cells $hold_margin $setup_margin
deliver_block_inputs besra_tile $band_input_budgets $tile_clock_latency_ff $hold_delay_cells FF
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
check_placement -verbose
connect_supplies

save_stage 5_cts
estimate_parasitics -placement
report_stage 5_cts

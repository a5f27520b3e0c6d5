source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage_corners 5_cts $sdc $corner_macro_libs
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# GLOBAL ROUTE
# The rows under the north edge hold the fill and AXI4-Lite port registers
# and their hold padding, and the tracks down from the edge pins cross them.
# There the global route can end with a gcell edge or two one track over its
# vertical capacity (two at y = 207 um on one layout), which the detailed
# router resolves as it does the edges that the incremental route below
# leaves; sign-off's DRC judges the result.
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $build_dir/reports/6_route.congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
# Wires whose slew is over the limit are split twice over. The test controls
# are freed for it, because timing leaves constant nets without slews, and
# sign-off judges the slews of the clock gates' test enables all the same.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_hold_by_cost $hold_delay_cells $hold_margin $setup_margin
repair_timing -hold {*}$hold_repair_args -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
trim_hold_cells $hold_delay_cells $hold_margin $setup_margin
deliver_block_inputs besra_tile $band_input_budgets $tile_clock_latency_ff $hold_delay_cells FF
set_dont_use [get_lib_cells $hold_delay_cells]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
split_slow_wires $split_buffer $pass_layers
estimate_parasitics -global_routing
split_slow_wires $split_buffer $pass_layers
set_case_analysis 0 [get_ports {scan_en test_mode}]

# CLOCK GATES WITH A FAR REGISTER
# A register that the placer left far from its clock gate loads the gate with
# a long wire. On one layout a register 29 um from its gate took that net to
# 110 ps at SS on the global routes (the next gate had 49 ps), and to 61.6 ps
# at TT after extraction, against the clock-pin limit of 60. Such registers
# move beside their gate before the wires are drawn (gather_far_gate_sinks).
set gate_slew_target 70                 ;# ps at SS on the global routes
set gate_sink_distance 20               ;# um from the gate
gather_far_gate_sinks ICG* $gate_slew_target $gate_sink_distance
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_route.congestion.rpt
connect_supplies

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/6_route.drc.rpt -droute_time_limit $route_time_limit -verbose 1

# FILL
filler_placement $fill_cells
connect_supplies
check_placement -verbose

save_stage 6_route
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 6_route
report_clock_trees 6_route

# The tiles' register clocks as the band inputs were delivered against
report_block_clocks besra_tile $tile_clock_latency_ff FF

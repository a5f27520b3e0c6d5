source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage_corners 6_route $sdc $corner_macro_libs
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR ON EXTRACTED WIRES
# Fillers make way for the cells that the repair adds, and come back after.
# Only setup and hold are repaired: rounds against the router's own slew
# estimates gave away most of the setup slack and met no further limit.
remove_fillers

# SLOW PASS WIRES
# The band is crowded on M6, and the router may detour a stream pass wire far
# enough that the east pin's buffer sees a slew over the limit, which repair
# may not touch. On the extracted wires each such input gets a buffer
# halfway, legalized, the new halves keep their layers, and the nets that
# changed are routed again.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
global_route -start_incremental
split_slow_wires $split_buffer $pass_layers
detailed_placement
global_route -end_incremental
detailed_route -droute_time_limit $eco_route_time_limit

repair_routed_timing -rounds $eco_rounds -skip_design -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -droute_time_limit $eco_route_time_limit]
filler_placement $fill_cells
connect_supplies
check_placement -verbose

save_stage 7_eco
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 7_eco
report_clock_trees 7_eco

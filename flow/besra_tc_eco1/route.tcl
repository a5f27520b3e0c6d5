source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage eco_1_patch $sdc $macro_libs
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/eco_2_route.drc.rpt -droute_time_limit $eco_route_time_limit -verbose 1
check_wiring

save_stage eco_2_route

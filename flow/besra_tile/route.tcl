source [file join [file dirname [info script]] setup.tcl]
source $level_dir/../lib/corners.tcl
source $level_dir/../lib/clock_report.tcl
set ::clock_tree_built 1
open_stage_corners 4_cts $sdc [dict create SS $macro_libs FF $macro_libs]
unset_case_analysis [get_ports {scan_en test_mode}]
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# LAYERS
# Nothing is routed above M5. Signals take M2 to M5, and the clock keeps to
# M4 and M5, whose resistance the tree was built for. The router draws no M1:
# its M1 wires and patches that pass through a pin widen the cell's M1 over
# a V0, which the kit's rule V0.M1.AUX.3 forbids.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/5_groute.congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells $hold_ladder]
repair_hold_by_cost $hold_ladder 10 10
repair_timing -hold -hold_margin 10
trim_hold_cells $hold_ladder 10 10
set_dont_use [get_lib_cells $hold_ladder]
detailed_placement
global_route -end_incremental
connect_supplies
save_stage 5_groute
estimate_parasitics -global_routing
report_stage 5_groute

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/5_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
check_wiring

# ROUTED REPAIR
# Timing is read on extracted wires; a round that gains nothing is taken back.
repair_routed_timing -setup_margin 5 -hold_margin 8
connect_supplies
save_stage 5_route
extract_parasitics -for_timing
report_stage 5_route
report_clock_tree 5_route

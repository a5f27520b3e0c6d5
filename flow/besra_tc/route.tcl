source [file join [file dirname [info script]] setup.tcl]
open_stage 3_place $sdc $macro_libs
set_routing_layers -signal $signal_layers

# GLOBAL ROUTE
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/4_groute.congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
# Only the paths that the routes made late are repaired: buffering every long
# route again overfills the band. Cells that move are routed again.
estimate_parasitics -global_routing
repair_timing -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/4_groute.congestion.rpt
write_guides $build_dir/4_groute.guide
check_placement -verbose
connect_supplies

save_stage 4_groute
estimate_parasitics -global_routing
report_stage 4_groute

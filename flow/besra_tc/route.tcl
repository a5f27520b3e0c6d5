source [file join [file dirname [info script]] setup.tcl]
open_stage 3_place $sdc $macro_libs
set_routing_layers -signal $signal_layers

# GLOBAL ROUTE
# The first global route of the floorplan: it is allowed to end with overflow,
# so that the congestion report shows where the band runs short of tracks.
file mkdir $build_dir/reports
global_route -allow_congestion -congestion_report_file $build_dir/reports/4_groute.congestion.rpt \
    -guide_file $build_dir/4_groute.guide -verbose

save_stage 4_groute
estimate_parasitics -global_routing
report_stage 4_groute

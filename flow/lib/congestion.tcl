set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(IMAGE_LAYERS)

# CONGESTION MAP
# The heat map needs routes in this session, so the placed design is routed
# here again over the same layers; the guides of the layout run don't fill it.
# Ten rounds against overflow are enough for a map, and keep the run short.
set_thread_count $::env(IMAGE_THREADS)
global_route -allow_congestion -congestion_iterations 10
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set resolution [expr {[lindex $area 2] / $::env(IMAGE_WIDTH)}]
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -area $area -resolution $resolution $::env(IMAGE_PNG)
foreach layer $::env(IMAGE_MAP_LAYERS) {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    save_image -area $area -resolution $resolution [file rootname $::env(IMAGE_PNG)]_$layer.png
}

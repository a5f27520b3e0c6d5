source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage_corners eco_2_route $sdc $corner_macro_libs
set_routing_layers -signal $signal_layers -clock $clock_layers
set touched [eco_read_touched $eco_touched_file]

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco_2_route
eco_report_touched $touched $build_dir/reports/eco_2_route.touched.rpt

# HOLD AND SETUP OF THE TOUCHED NETS
# Only ends on touched nets are padded. Setup is only reported: the cones are
# short, and a miss there is mended in the edits, not by resizing cells of
# the released top.
remove_fillers
global_route -start_incremental
eco_limit_hold_ends $touched
unset_dont_use [get_lib_cells $hold_delay_cells]
set before [llength [[ord::get_db_block] getInsts]]
repair_hold_by_cost $hold_delay_cells $eco_hold_margin $eco_setup_margin
set_dont_use [get_lib_cells $hold_delay_cells]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match hold_cost* [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
        foreach term [$inst getITerms] {
            eco_touch [$term getNet]
        }
    }
}
foreach name $touched {
    eco_touch [$block findNet $name]
}
set added [lmap inst [$block getInsts] {
    if {![string match hold_cost* [$inst getName]]} continue
    set inst
}]
puts "eco: [llength $added] hold cells on touched nets"
eco_legalize $added $eco_max_displacement
set destroyed [eco_destroy_touched_wires $eco_net_layers]
puts "eco: wires of $destroyed nets destroyed for the repair"
global_route -end_incremental
connect_supplies
detailed_route -output_drc $build_dir/reports/eco_3_repair.drc.rpt -droute_time_limit $eco_route_time_limit -verbose 1
eco_write_touched $eco_touched_file.repair

save_stage eco_3_repair
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco_3_repair
eco_report_touched [dict keys $eco_touched] $build_dir/reports/eco_3_repair.touched.rpt

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage_corners eco_1_patch $sdc $corner_macro_libs
set_routing_layers -signal $signal_layers -clock $clock_layers
set touched [eco_read_touched $eco_touched_file]
foreach name $touched {
    dict set eco_touched $name 1
}
eco_read_start $eco_new_cells_file

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
eco_report_touched $touched $build_dir/reports/eco_1_patch.touched.rpt

# SLEW, SETUP AND HOLD OF THE TOUCHED NETS
# On the extracted wires, with every start cell and untouched net held:
# slew and setup first, then the flow's hold repair by cost, which pads only
# ends on touched nets (ports among them). The new cells are legalized with
# every start cell locked, and routed in the router's edit session.
source $::env(FLOW_ECO_ROUTE)
remove_fillers
eco_lock_start
eco_route_begin
eco_limit_hold_ends $touched
eco_hold_start
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_hold_by_cost $hold_delay_cells $eco_hold_margin $eco_setup_margin
set_dont_use [get_lib_cells $hold_delay_cells]
eco_free_start
eco_touch_new_cells
puts "eco: [llength [eco_new_cells]] repair cells on touched nets"
eco_legalize $eco_max_displacement
connect_supplies
eco_keep_layers $eco_net_layers
eco_route_finish [list -droute_time_limit $eco_route_time_limit -verbose 1] \
    [list -ext_model_file $platform_dir/rcx_patterns.rules]
eco_write_touched $eco_touched_file.repair
eco_write_new_cells $eco_new_cells_file.repair

eco_unlock_start
save_stage eco_2_repair
report_stage eco_2_repair
eco_report_touched [dict keys $eco_touched] $build_dir/reports/eco_2_repair.touched.rpt

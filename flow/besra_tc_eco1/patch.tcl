source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_corner_libraries $corner_macro_libs
read_db $eco_start
read_sdc $sdc
set_kit_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
eco_record_start

# The router's edit session records every edit from here on
# (FLOW_ECO_ROUTE names its procedures).
source $::env(FLOW_ECO_ROUTE)
remove_fillers
eco_lock_start
eco_route_begin

# CONES AND FLOPS
set added [eco_apply_edits $eco_edits $eco_scan_master orphans]
connect_supplies
eco_spread $added $eco_place_rounds
eco_retap $added
eco_spread $added $eco_place_rounds
eco_legalize $eco_max_displacement

# CLOCK, SCAN AND DEAD LOGIC
eco_clock_flops
lappend orphans {*}[eco_stitch_flops]
set removed [eco_sweep $orphans]
set out [open $build_dir/removed_cells.txt w]
foreach entry $removed {
    puts $out [join $entry \t]
}
close $out

# SLEW AND SETUP OF THE TOUCHED NETS
# On the placement's estimates, with every start cell and untouched net
# held, so that only the new cells and the touched nets change.
# Hold comes first, since the router's setup repair takes itself back where
# it costs hold slack on ends that already miss.
eco_limit_hold_ends [dict keys $eco_touched]
eco_hold_start
estimate_parasitics -placement
repair_design -slew_margin $eco_slew_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_hold_by_cost $hold_delay_cells $eco_hold_margin $eco_setup_margin
set_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -setup -setup_margin $eco_place_setup_margin -skip_cell_moves
eco_free_start
eco_touch_new_cells
eco_legalize $eco_max_displacement
connect_supplies
puts "eco: [llength [eco_new_cells]] cells added, [llength $removed] removed"

# ROUTE
eco_keep_layers $eco_net_layers
eco_route_finish [list -droute_time_limit $eco_route_time_limit -verbose 1] \
    [list -ext_model_file $platform_dir/rcx_patterns.rules]
eco_write_touched $eco_touched_file
eco_write_new_cells $eco_new_cells_file
eco_unlock_start
save_stage eco_1_patch
report_stage eco_1_patch

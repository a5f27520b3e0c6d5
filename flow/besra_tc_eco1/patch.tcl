source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_kit_libraries $macro_libs
read_db $eco_start
read_sdc $sdc
set_kit_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set start_cells [llength [[ord::get_db_block] getInsts]]

# The router's edit session records every edit from here on
# (FLOW_ECO_ROUTE names its procedures).
source $::env(FLOW_ECO_ROUTE)
remove_fillers
eco_route_begin

# CONES AND FLOPS
set added [eco_apply_edits $eco_edits $eco_scan_master orphans]
connect_supplies
eco_spread $added $eco_place_rounds
eco_legalize $added $eco_max_displacement

# CLOCK, SCAN AND DEAD LOGIC
eco_clock_flops
lappend orphans {*}[eco_stitch_flops]
set removed [eco_sweep $orphans]
set out [open $build_dir/removed_cells.txt w]
foreach entry $removed {
    puts $out [join $entry \t]
}
close $out
puts "eco: [llength $added] cells added, [llength $removed] removed"

# WIRES OF THE TOUCHED NETS
connect_supplies
eco_route_finish [list -droute_time_limit $eco_route_time_limit -verbose 1] \
    [list -ext_model_file $platform_dir/rcx_patterns.rules]
eco_write_touched $eco_touched_file

save_stage eco_1_patch

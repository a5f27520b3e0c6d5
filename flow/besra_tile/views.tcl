source [file join [file dirname [info script]] setup.tcl]
read_kit_libraries $macro_libs
read_db $build_dir/6_final.odb

# CONSTRAINTS
# The timing model would count the driving cell of the ports into every arc,
# which the top already times through its own drivers, so those lines are
# skipped here. The model is written in the functional mode; the scan inputs
# and outputs keep their arcs there, and the test pins are constant.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc
# The top derates the model's arcs as its own cells, so the model is written
# without the derates of the tile's constraints.
unset_timing_derate
set_kit_parasitics
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# TIMER SETTINGS
# The views are to give each arc as the sign-off analysis times it. The
# place-and-route tool's own timer has settings beyond the sign-off timer's;
# the script named by FLOW_VIEW_TIMER sets them so (see the tools' list).
if {![info exists ::env(FLOW_VIEW_TIMER)] || ![file readable $::env(FLOW_VIEW_TIMER)]} {
    error "views: FLOW_VIEW_TIMER must name the timer settings of the views"
}
source $::env(FLOW_VIEW_TIMER)

# TILE VIEWS
# One corner a session, named by FLOW_CORNER, so that no view takes another
# corner's delays.
set corner [string tolower $::env(FLOW_CORNER)]
file mkdir $build_dir/views
write_timing_model -library_name besra_tile_$corner -cell_name besra_tile $build_dir/views/besra_tile_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/besra_tile.lef
}

source [file join [file dirname [info script]] setup.tcl]

# LIBRARIES OF ONE CORNER
# One corner a session, named by FLOW_CORNER, with the tiles' view of the same
# corner, so that no view takes another corner's delays.
set corner [string tolower $::env(FLOW_CORNER)]
read_kit_libraries [list $platform_dir/lib/NLDM/fakeram_256x64.lib $tile_views/besra_tile_$corner.lib]
read_db $build_dir/8_final.odb

# CONSTRAINTS
# As for the tile's views: the driving cells of the ports and the derates
# stay out of the model, because the chip times the macro through its own
# drivers and derates its arcs as its own cells.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc
unset_timing_derate
set_kit_parasitics
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# MACRO VIEWS
file mkdir $build_dir/views
write_timing_model -library_name besra_tc_$corner -cell_name besra_tc $build_dir/views/besra_tc_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/besra_tc.lef
}

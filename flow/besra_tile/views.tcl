source [file join [file dirname [info script]] setup.tcl]
open_stage 3_place $sdc $macro_libs
estimate_parasitics -placement

# TILE VIEWS
# One corner a session, named by FLOW_CORNER, so that no view takes another
# corner's delays. The timing model leaves out the driving cell at the ports,
# which the top already times through its own drivers.
set corner [string tolower $::env(FLOW_CORNER)]
set_drive 0 [all_inputs]
file mkdir $build_dir/views
write_timing_model -library_name besra_tile_$corner -cell_name besra_tile $build_dir/views/besra_tile_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/besra_tile.lef
}

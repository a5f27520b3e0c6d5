source [file join [file dirname [info script]] setup.tcl]

# The views of the ECO'd top are written as those of the released top, from
# the ECO's final database.

# LIBRARIES OF ONE CORNER
# One corner a session, named by FLOW_CORNER, with the tiles' view of the same
# corner, so that no view takes another corner's delays.
set corner [string tolower $::env(FLOW_CORNER)]
read_kit_libraries [list $platform_dir/lib/NLDM/fakeram_256x64.lib $tile_views/besra_tile_$corner.lib]
read_db $build_dir/eco_3_final.odb

# CONSTRAINTS
# As for the tile's views: the driving cells of the ports and the derates
# stay out of the model, because the chip times the macro through its own
# drivers and derates its arcs as its own cells.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc
unset_timing_derate

# The reset pins are asynchronous and only bounded, by set_max_delay
# -ignore_clock_latency. A setup arc counts from the clock pin and would credit
# the macro's own clock tree to the reset wire (355 ps at SS), so the views
# carry no arc on them and chip integration takes the bound from the hand-off
# constraints.
set_false_path -from [get_ports {rst_core_n rst_fabric_n}]

# PARASITICS
# The sign-off extraction of the routed top at this corner, named by
# FLOW_SPEF, as the macro's own analysis and the hand-off use it. The router's
# extraction gives long nets about a fifth more capacitance, which put the
# result ports' clock-to-output up to 31 ps late at SS.
if {![info exists ::env(FLOW_SPEF)] || ![file readable $::env(FLOW_SPEF)]} {
    error "views: FLOW_SPEF must name the sign-off parasitics of corner $corner"
}
read_spef $::env(FLOW_SPEF)

# TIMER SETTINGS
# The views are to give each arc as the sign-off analysis times it. The
# place-and-route tool's own timer has settings beyond the sign-off timer's;
# the script named by FLOW_VIEW_TIMER sets them so (see the tools' list).
if {![info exists ::env(FLOW_VIEW_TIMER)] || ![file readable $::env(FLOW_VIEW_TIMER)]} {
    error "views: FLOW_VIEW_TIMER must name the timer settings of the views"
}
source $::env(FLOW_VIEW_TIMER)

# MACRO VIEWS
file mkdir $build_dir/views
write_timing_model -library_name besra_tc_$corner -cell_name besra_tc $build_dir/views/besra_tc_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/besra_tc.lef
}

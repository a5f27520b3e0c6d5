source [file join [file dirname [info script]] setup.tcl]

read_kit_libraries $macro_libs
read_kit_layouts $macro_lefs
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $sdc
set_kit_parasitics

# OUTLINE
# Pins face north, toward the centre band; the flipped north row of the top
# turns them south.
set core_width [expr {$core_sites * 0.054}]
set core_height [expr {$core_rows * 0.27}]
set die_width [expr {$core_width + 2 * $margin_side}]
set die_height [expr {$core_height + $margin_bottom + $margin_pins}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_side $margin_bottom [expr {$margin_side + $core_width}] [expr {$margin_bottom + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source $level_dir/pdn.tcl
source $level_dir/pins.tcl

save_stage 1_floorplan

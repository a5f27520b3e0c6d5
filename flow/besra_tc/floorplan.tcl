source [file join [file dirname [info script]] setup.tcl]

read_kit_libraries $macro_libs
read_kit_layouts $macro_lefs
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $sdc
set_kit_parasitics

set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
    expr {double($value) / $::units}
}
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [regsub -all {[^0-9]} [$inst getName] ""] [$inst getName]]
        }
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# OUTLINE
set tile_master [$db findMaster besra_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set tile_step [expr {$tile_step_sites * $grid_x}]
set margin_side [expr {$margin_side_steps * $grid_x}]
set margin_edge [expr {$margin_edge_rows * $row_height}]
set band_height [expr {$band_rows * $row_height}]
set die_width [expr {2 * $margin_side + 3 * $tile_step + $tile_width}]
set die_height [expr {2 * $margin_edge + 2 * $tile_height + $band_height}]
set band_bottom [expr {$margin_edge + $tile_height}]
set band_top [expr {$band_bottom + $band_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers
puts [format "outline: die %.3f x %.3f um, aspect %.3f, channels %.3f um" $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {$tile_step - $tile_width}]]

# TILES
# u_tile_0 to u_tile_3 form the north row, flipped about the x axis so that
# their pins face the band; u_tile_4 to u_tile_7 the south row.
set tiles [instances_of besra_tile]
if {[llength $tiles] != 8} {
    error "expected 8 tiles, found [llength $tiles]"
}
foreach name $tiles index {0 1 2 3 4 5 6 7} {
    set x [expr {$margin_side + ($index % 4) * $tile_step}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x $band_top] -orientation MX -exact
    } else {
        place_macro -macro_name $name -location [list $x $margin_edge] -orientation R0 -exact
    }
}

# BANKS
# Side by side at the middle of the band height, each with its hold-buffer
# rows on its pin side.
set bank_master [$db findMaster fakeram_256x64]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
# The banks' pins lie on M4 on a multiple of the M4 track pitch from their
# origin, so the origin goes on that pitch too, or the router finds no way in.
set bank_y [expr {$band_bottom + ($band_height - $bank_height) / 2}]
set bank_y [expr {round($bank_y / $bank_pin_pitch) * $bank_pin_pitch}]
set banks [instances_of fakeram_256x64]
if {[llength $banks] != 8} {
    error "expected 8 banks, found [llength $banks]"
}
set slot [expr {$bank_width + $bank_gap}]
for {set bank 0} {$bank < 8} {incr bank} {
    if {$bank < 4} {
        set x [expr {$band_west_logic + $bank * $slot}]
        set orientation MY
    } else {
        set x [expr {$die_width - $band_west_logic - (8 - $bank) * $slot + $bank_gap}]
        set orientation R0
    }
    set x [expr {round($x / $grid_x) * $grid_x}]
    place_macro -macro_name [lindex $banks $bank] -location [list $x $bank_y] -orientation $orientation -exact
}

# ROWS
# Rows beside the tile rows are removed: the channels between tiles hold no
# logic, and the strips west and east of the tiles serve nothing. What stays
# is the band and the strips along the north and south edges. The row that
# touches a macro goes too, because its rail would reach 9 nm into the
# macro's obstruction.
cut_rows -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo_y
set removed 0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set middle [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {($middle > $margin_edge && $middle < $band_bottom) || ($middle > $band_top && $middle < $die_height - $margin_edge)} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "rows: $removed pieces beside the tile rows removed"

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo_y

source $level_dir/pdn.tcl
source $level_dir/pins.tcl

save_stage 1_floorplan

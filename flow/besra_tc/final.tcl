source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage 7_eco $sdc $macro_libs

# CHECKS
set opens [check_wiring]
detailed_route -check_only -output_drc $build_dir/reports/8_final.drc.rpt

# ROWS
# OpenROAD's check_placement counts rows from the lowest one and stops where
# a level has none, as beside the tile rows; an empty row of two sites at the
# west edge of the core stands at each such level. No cell is placed in it.
fill_row_levels

# LAYOUT
# The cells' and the tiles' layouts are copied in; the banks are the kit's
# abstract views and have none.
set cell_layouts [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds $tile_layout]
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {fakeram.*} $build_dir/8_final.gds
save_stage 8_final

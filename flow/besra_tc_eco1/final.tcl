source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage eco_2_repair $sdc $macro_libs

# FILL
# The fill cells that the ECO took out come back in every gap that no new
# cell took; the filler placement names a cell by its row and site, so an
# unchanged gap gets back the cell it had. The empty two-site rows at the
# west edge (fill_row_levels) have no rails and stay empty, as released.
filler_placement $fill_cells
remove_level_row_fill
connect_supplies
check_placement -verbose

# CHECKS
set opens [check_wiring]
detailed_route -check_only -output_drc $build_dir/reports/eco_3_final.drc.rpt

# LAYOUT
set cell_layouts [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds $tile_layout]
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {fakeram.*} $build_dir/eco_3_final.gds
save_stage eco_3_final
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco_3_final

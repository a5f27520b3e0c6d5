source [file join [file dirname [info script]] setup.tcl]
open_stage 5_route $sdc $macro_libs

# FILL
# Plain fillers of every flavour close every row. Decap cells are left out,
# because their M1 can come too close to wires that are already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
connect_supplies
save_stage 6_final

# LAYOUT
# Cells are kept as instances of the kit's own layouts; pins and their labels
# go to the layers of the platform's map.
set gds_dir $platform_dir/gds
write_gds -tech $platform_dir/KLayout/asap7.lyt \
    -cells [list $gds_dir/asap7sc7p5t_28_L_220121a.gds $gds_dir/asap7sc7p5t_28_SL_220121a.gds $gds_dir/asap7sc7p5t_28_R_220121a.gds] \
    $build_dir/6_final.gds

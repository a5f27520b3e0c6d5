set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# PICTURE
# Cells, macros and the straps above M4; the rails and lower wires would hide
# the placement at this scale.
set hidden {}
foreach layer {M1 M2 M3 M4} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$hidden $::env(IMAGE_PNG)

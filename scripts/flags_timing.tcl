# RESULT FLAGS ON THE ROUTED TOP
# Where the result flags and their fan-in cone stand, and the worst setup
# paths into and out of them at SS, on a sign-off run's netlist and
# parasitics. Run with openroad, FLAGS_TOP naming the top's sign-off output
# folder, FLAGS_DEF the top's final DEF and FLAGS_TILE_VIEWS the tile's views.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
proc fail {message} {
    puts "flags_timing: FAIL $message"
    exit 1
}
foreach name {FLAGS_TOP FLAGS_DEF FLAGS_TILE_VIEWS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $::env(FLAGS_TILE_VIEWS)/besra_tile.lef
foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{L,SL,R}VT_SS_*.lib*] {
    read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(FLAGS_TILE_VIEWS)/besra_tile_ss.lib
read_def $::env(FLAGS_DEF)
set ::clock_tree_built 1
read_sdc flow/besra_tc/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLAGS_TOP)/parasitics/SS.spef

# PLACE OF THE FLAGS AND THEIR CONE
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set flags {}
foreach name {u_control.result_inf$_DFF_P_ u_control.result_nan$_DFF_P_} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no register $name" }
    lappend flags $inst
    lassign [$inst getLocation] x y
    puts [format "flags_timing: %s at (%.1f, %.1f) um" $name [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
set cone [get_fanin -to [get_pins {u_control.result_inf$_DFF_P_/D u_control.result_nan$_DFF_P_/D}] -flat -only_cells]
set xs {}
set ys {}
foreach cell $cone {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    lappend xs [expr {double($x) / $units}]
    lappend ys [expr {double($y) / $units}]
}
if {![llength $xs]} { fail "no cell in the flags' fan-in" }
puts [format "flags_timing: fan-in of %d cells from x %.1f to %.1f and y %.1f to %.1f um" [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

# SLACK
foreach {what pins} [list into {u_control.result_inf$_DFF_P_/D u_control.result_nan$_DFF_P_/D} \
                          "out of" {u_control.result_inf$_DFF_P_/CLK u_control.result_nan$_DFF_P_/CLK}] {
    if {$what eq "into"} {
        set paths [find_timing_paths -path_delay max -to [get_pins $pins] -group_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay max -from [get_pins $pins] -group_path_count 1]
    }
    if {![llength $paths]} { fail "no path $what the flags" }
    set path [lindex $paths 0]
    puts [format "flags_timing: worst setup %s the flags %.1f ps, %s to %s" $what [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts [format "flags_timing: worst setup of the top %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]

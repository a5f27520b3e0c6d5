# Timing at the slow and the fast corner in one session, for repairs after
# the clock tree: SS for setup and hold, FF for hold. Each corner reads its
# own cell libraries and the macros' views of that corner.
proc read_corner_libraries {macro_libs_by_corner} {
    set lib_dir $::platform_dir/lib/NLDM
    define_corners {*}[dict keys $macro_libs_by_corner]
    dict for {corner macro_libs} $macro_libs_by_corner {
        set files [list asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
        foreach flavour {LVT SLVT RVT} {
            lappend files asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
            foreach group {SIMPLE AO OA} {
                lappend files asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
            }
        }
        foreach file $files {
            read_liberty -corner $corner $lib_dir/$file
        }
        foreach lib $macro_libs {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICGx*DC*}
}

proc open_stage_corners {stage sdc macro_libs_by_corner} {
    read_corner_libraries $macro_libs_by_corner
    read_db $::build_dir/$stage.odb
    read_sdc $sdc
    set_kit_parasitics
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# LVT gives flops, clock gates and the base logic; SLVT logic where timing needs
# it. RVT serves the constraints' driving cell and the spare cells, which are
# placed by name (flow/lib/spares.tcl); the repairs never take it. The corner
# is SS unless FLOW_CORNER names TT or FF.
proc read_kit_libraries {macro_libs} {
    set lib_dir $::platform_dir/lib/NLDM
    set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
    set files [list asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
    foreach flavour {LVT SLVT RVT} {
        lappend files asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend files asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
        }
    }
    foreach file $files {
        read_liberty $lib_dir/$file
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }
    set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICGx*DC*}
}

proc read_kit_layouts {macro_lefs} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $::platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $::platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $::platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

proc set_kit_parasitics {} {
    source $::platform_dir/setRC.tcl
}

# STAGES
# Each stage starts from the database of the one before and leaves a database
# and a DEF of its own.
proc open_stage {stage sdc macro_libs} {
    read_kit_libraries $macro_libs
    read_db $::build_dir/$stage.odb
    read_sdc $sdc
    set_kit_parasitics
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    if {[llength [info procs report_spares]]} {
        report_spares $stage
    }
}

# SUPPLIES
# Run again after every step that adds cells, so that none is left unconnected.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

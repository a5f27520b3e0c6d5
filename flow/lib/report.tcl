# TIMING REPORTS
proc report_stage {stage} {
    set out $::build_dir/reports
    file mkdir $out
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 1 > $out/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 1 > $out/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out/$stage.electrical.rpt
    check_setup -verbose > $out/$stage.check_setup.rpt

    set lines {}
    lappend lines "stage $stage"
    lappend lines [format "setup worst slack %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
    lappend lines [format "hold worst %.1f ps" [worst_slack -min]]
    lassign [cell_counts] cells slvt
    lappend lines [format "cells %d (%.1f%% SLVT), area %.1f um2, utilization %.1f%%" $cells [expr {100.0 * $slvt / $cells}] [design_area_um2] [expr {100 * [rsz::utilization]}]]
    set summary [join $lines \n]
    puts $summary
    set file [open $out/$stage.summary.txt w]
    puts $file $summary
    close $file
}

proc design_area_um2 {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return $area
}

# Standard cells and those of them in SLVT, taps and macros left out.
proc cell_counts {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    list $cells $slvt
}

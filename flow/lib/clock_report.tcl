# CLOCK REPORT
# Earliest and latest arrival at the registers and the skew, per corner.
proc report_clock_tree {stage} {
    set out $::build_dir/reports
    file mkdir $out
    set file [open $out/$stage.clock.rpt w]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        puts $file "corner $corner"
        with_output_to_variable latency { report_clock_latency -corner $corner -digits 1 }
        with_output_to_variable skew { report_clock_skew -corner $corner -digits 1 }
        puts $file $latency
        puts $file $skew
    }
    close $file
}

set check_name flat_timing
set script [file normalize [info script]]
source [file join [file dirname $script] flat_design.tcl]
set build $::env(FLAT_BUILD)
file mkdir $build

# ONE MODE AT ONE CORNER
# A session of its own for each, named by FLAT_RUN (mode:corner). It writes
# one line of figures in ps: setup WNS and TNS, hold WNS and TNS, nets without
# parasitics and register clock pins that no clock reaches.
if {[info exists ::env(FLAT_RUN)]} {
    lassign [split $::env(FLAT_RUN) :] mode corner
    set started [clock seconds]
    flat_design $corner
    flat_constraints $mode $corner
    set unannotated [flat_unannotated]
    set clocked {}
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock_pins -clock [get_name $clock]] {
            dict set clocked [get_full_name $pin] 1
        }
    }
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        if {![dict exists $clocked [get_full_name $pin]]} {
            incr unclocked
        }
    }
    set figures [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
        $unannotated $unclocked]
    puts "figures $mode $corner $figures"
    report_checks -path_delay max -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -group_path_count 5 -format end -digits 1
    report_checks -path_delay max -digits 1
    report_checks -path_delay min -digits 1
    set out [open $build/$mode.$corner.txt w]
    puts $out "$figures [expr {[clock seconds] - $started}]"
    close $out
    exit 0
}

# ALL RUNS
# At most FLAT_JOBS sessions at a time, one thread each.
set runs {func:SS func:FF scan_shift:SS scan_shift:FF}
set jobs [expr {[info exists ::env(FLAT_JOBS)] ? $::env(FLAT_JOBS) : 3}]
set started [clock seconds]
foreach run $runs {
    file delete -force $build/[string map {: .} $run].txt
}
proc drain {run pipe log} {
    puts -nonewline $log [read $pipe]
    if {[eof $pipe]} {
        fconfigure $pipe -blocking 1
        if {[catch {close $pipe}]} {
            puts "$run: the session failed, see [file join $::build [string map {: .} $run].log]"
        }
        close $log
        incr ::running -1
    }
}

set waiting $runs
while {[llength $waiting]} {
    set batch [lrange $waiting 0 $jobs-1]
    set waiting [lrange $waiting $jobs end]
    set running [llength $batch]
    foreach run $batch {
        set ::env(FLAT_RUN) $run
        set pipe [open "|[list [info nameofexecutable] -no_splash -threads 1 -exit $script] 2>@1" r]
        fconfigure $pipe -blocking 0
        fileevent $pipe readable [list drain $run $pipe [open $build/[string map {: .} $run].log w]]
    }
    unset ::env(FLAT_RUN)
    while {$running > 0} {
        vwait running
    }
}

set failures 0
set worst_setup ""
set worst_hold ""
puts [format "%-11s %-6s %10s %12s %10s %12s %12s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unannotated unclocked]
foreach run $runs {
    lassign [split $run :] mode corner
    set file $build/$mode.$corner.txt
    if {![file readable $file]} {
        puts [format "%-11s %-6s no result" $mode $corner]
        incr failures
        continue
    }
    set in [open $file]
    set line [gets $in]
    close $in
    if {[llength $line] != 7 || ![string is double -strict [lindex $line 0]]} {
        puts [format "%-11s %-6s unparsed result: %s" $mode $corner $line]
        incr failures
        continue
    }
    lassign $line setup setup_tns hold hold_tns unannotated unclocked seconds
    puts [format "%-11s %-6s %10.1f %12.1f %10.1f %12.1f %12d %10d   (%d s)" $mode $corner $setup $setup_tns $hold $hold_tns \
        $unannotated $unclocked $seconds]
    if {$setup < 0 || $hold < 0 || $unannotated > 0 || $unclocked > 0} {
        incr failures
    }
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}
if {$worst_setup eq ""} {
    puts "flat_timing: FAIL no run gave a result"
    exit 1
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "flat_timing: %s setup WNS %.1f ps, hold WNS %.1f ps over %d runs, %d failed (%d s)" $verdict $worst_setup \
    $worst_hold [llength $runs] $failures [expr {[clock seconds] - $started}]]
exit [expr {$failures ? 1 : 0}]

set check_name flat_timing
set script [file normalize [info script]]
source [file join [file dirname $script] flat_design.tcl]
set build $::env(FLAT_BUILD)
file mkdir $build

# ONE MODE AT ONE CORNER
# A session of its own for each, named by FLAT_RUN (mode:corner:offset). It
# writes one line of figures in ps: setup WNS and TNS, hold WNS and TNS, nets
# without parasitics, register clock pins that no clock reaches, and the worst
# setup and hold slack from clk_core to clk_fabric and from clk_fabric to
# clk_core ("none" where no path joins them).
proc pair_slack {from to side} {
    set worst none
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

if {[info exists ::env(FLAT_RUN)]} {
    lassign [split $::env(FLAT_RUN) :] mode corner offset
    set started [clock seconds]
    flat_design $corner
    flat_constraints $mode $corner

    # CLOCK OFFSET
    # The constraints cover the clock-pin window by uncertainty between the
    # two clocks. Here the window's share is taken out again, leaving the
    # margins of the specification, and the offset itself is timed: the
    # clk_fabric pin arrives offset ps after clk_core (before it where
    # negative). Source latency moves every clk_fabric edge, so the fill and
    # AXI4-Lite port budgets move with their clock.
    foreach name {clock_pin_window clock_setup_margin clock_hold_margin} {
        if {![info exists ::$name]} {
            puts "figures: the constraints of $mode set no $name"
            exit 1
        }
    }
    foreach {from to} {clk_core clk_fabric clk_fabric clk_core} {
        set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [dict get $::clock_setup_margin $to]
        set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold $::clock_hold_margin
    }
    if {$offset != 0} {
        set_clock_latency -source $offset [get_clocks clk_fabric]
    }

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
    foreach {from to} {clk_core clk_fabric clk_fabric clk_core} {
        lappend figures [pair_slack $from $to max] [pair_slack $from $to min]
    }
    puts "figures $mode $corner $offset $figures"
    report_checks -path_delay max -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -group_path_count 5 -format end -digits 1
    report_checks -path_delay max -digits 1
    report_checks -path_delay min -digits 1

    # BETWEEN THE CLOCKS
    foreach {from to} {clk_core clk_fabric clk_fabric clk_core} {
        puts "paths from $from to $to"
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max -digits 1
    }

    set out [open $build/[string map {: .} $::env(FLAT_RUN)].txt w]
    puts $out "$figures [expr {[clock seconds] - $started}]"
    close $out
    exit 0
}

# ALL RUNS
# Every mode and corner at each clock offset in FLAT_CLOCK_OFFSETS (ps,
# clk_fabric against clk_core), at most FLAT_JOBS sessions at a time, one
# thread each.
set offsets [expr {[info exists ::env(FLAT_CLOCK_OFFSETS)] ? $::env(FLAT_CLOCK_OFFSETS) : 0}]
foreach offset $offsets {
    if {![string is integer -strict $offset]} {
        puts "$check_name: FAIL clock offset '$offset' is not a whole number of ps"
        exit 1
    }
}
set runs {}
foreach offset $offsets {
    foreach run {func:SS func:FF scan_shift:SS scan_shift:FF} {
        lappend runs $run:[scan $offset %d]
    }
}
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

# RESULTS
proc slack_text {slack} {
    expr {$slack eq "none" ? "none" : [format %.1f $slack]}
}

proc parsed {line} {
    if {[llength $line] != 11} {
        return 0
    }
    foreach value [lrange $line 0 5] {
        if {![string is double -strict $value]} { return 0 }
    }
    foreach value [lrange $line 6 9] {
        if {$value ne "none" && ![string is double -strict $value]} { return 0 }
    }
    return 1
}

set failures 0
set worst_setup ""
set worst_hold ""
set results {}
puts [format "%-11s %-6s %6s %10s %12s %10s %12s %12s %10s" mode corner offset "setup WNS" "setup TNS" "hold WNS" \
    "hold TNS" unannotated unclocked]
foreach run $runs {
    lassign [split $run :] mode corner offset
    set file $build/[string map {: .} $run].txt
    if {![file readable $file]} {
        puts [format "%-11s %-6s %6s no result" $mode $corner $offset]
        incr failures
        continue
    }
    set in [open $file]
    set line [gets $in]
    close $in
    if {![parsed $line]} {
        puts [format "%-11s %-6s %6s unparsed result: %s" $mode $corner $offset $line]
        incr failures
        continue
    }
    lassign $line setup setup_tns hold hold_tns unannotated unclocked
    dict set results $run [lrange $line 6 9]
    puts [format "%-11s %-6s %6d %10.1f %12.1f %10.1f %12.1f %12d %10d   (%d s)" $mode $corner $offset $setup $setup_tns \
        $hold $hold_tns $unannotated $unclocked [lindex $line 10]]
    if {$setup < 0 || $hold < 0 || $unannotated > 0 || $unclocked > 0} {
        incr failures
    }
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}
if {$worst_setup eq ""} {
    puts "$check_name: FAIL no run gave a result"
    exit 1
}

# BETWEEN THE CLOCKS
# A later clk_fabric gives setup slack to the paths from clk_core into it and
# takes their hold slack, and does the reverse to the paths from it into
# clk_core. So the runs at zero offset bound how late clk_fabric may arrive by
# the hold slack into it and the setup slack out of it, and how early by the
# other two.
puts ""
puts [format "%-26s %-21s %-21s" "" "clk_core to clk_fabric" "clk_fabric to clk_core"]
puts [format "%-11s %-6s %6s %10s %10s %10s %10s" mode corner offset "setup" "hold" "setup" "hold"]
set late ""
set early ""
dict for {run pair} $results {
    lassign [split $run :] mode corner offset
    puts [format "%-11s %-6s %6d %10s %10s %10s %10s" $mode $corner $offset {*}[lmap slack $pair { slack_text $slack }]]
    if {$offset != 0} continue
    lassign $pair into_setup into_hold out_setup out_hold
    foreach slack [list $into_hold $out_setup] {
        if {$slack ne "none" && ($late eq "" || $slack < $late)} { set late $slack }
    }
    foreach slack [list $into_setup $out_hold] {
        if {$slack ne "none" && ($early eq "" || $slack < $early)} { set early $slack }
    }
}
if {$late ne "" && $early ne ""} {
    puts [format "slack between the clocks at zero offset: clk_fabric may arrive up to %.1f ps after clk_core and up to %.1f ps before it" \
        $late $early]
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "%s: %s setup WNS %.1f ps, hold WNS %.1f ps over %d runs at clock offsets %s ps, %d failed (%d s)" \
    $check_name $verdict $worst_setup $worst_hold [llength $runs] [join $offsets ", "] $failures \
    [expr {[clock seconds] - $started}]]
exit [expr {$failures ? 1 : 0}]

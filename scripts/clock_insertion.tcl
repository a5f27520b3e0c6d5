set check_name clock_insertion
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set started [clock seconds]
set insertion_limit 595.0
set skew_limit 100.0

# FLAT DESIGN AT SS
flat_design SS
flat_constraints func SS

# ARRIVALS
# The late arrival of the rising edge at the clock pin of every flop, from
# the clock's pin, in ps. Only the kit's edge-triggered cells count, so clock
# gates, latches and the banks are left out. Skew is the spread of these
# arrivals over all flops of the clock.
proc late_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    return $late
}

set failures 0
set report {}
foreach name {clk_core clk_fabric} {
    set clock [get_clocks $name]
    if {$clock eq ""} {
        puts "$name: no such clock"
        incr failures
        continue
    }
    # The constraints' outside driver delays the edge before the pin; the
    # insertion delay counts from the pin.
    set source [late_arrival [get_ports $name] $clock]
    if {$source eq ""} {
        puts "$name: no arrival at its pin"
        incr failures
        continue
    }
    set arrivals {}
    # Flops on the falling edge would need the falling arrival; none is
    # expected, so each counts as a flop without an arrival.
    set missing [llength [all_registers -fall_clock $name -edge_triggered -clock_pins]]
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        if {![string match *_ASAP7_75t_* [get_property [$pin instance] ref_name]]} continue
        set late [late_arrival $pin $clock]
        if {$late eq ""} {
            incr missing
            continue
        }
        lappend arrivals [list [expr {$late - $source}] [get_full_name $pin]]
    }
    if {![llength $arrivals]} {
        puts "$name: no flop has an arrival"
        incr failures
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set passed [expr {$latest <= $insertion_limit && $skew <= $skew_limit && $missing == 0}]
    if {!$passed} {
        incr failures
    }
    puts [format "%s: %s %d flops, insertion %.1f ps at %s (at most %.0f), earliest %.1f ps at %s, skew %.1f ps (at most %.0f)%s" \
        $name [expr {$passed ? "PASS" : "FAIL"}] [llength $arrivals] $latest $latest_pin $insertion_limit $earliest \
        $earliest_pin $skew $skew_limit [expr {$missing ? ", $missing flops without an arrival" : ""}]]
    foreach {label entries} [list latest [lreverse [lrange $arrivals end-4 end]] earliest [lrange $arrivals 0 4]] {
        foreach entry $entries {
            puts [format "    %-8s %7.1f ps  %s" $label {*}$entry]
        }
    }
    # Spread by level, tiles against the top's own flops
    set groups {}
    foreach entry $arrivals {
        dict lappend groups [expr {[string match u_tile_* [lindex $entry 1]] ? "tiles" : "top"}] [lindex $entry 0]
    }
    dict for {group times} $groups {
        puts [format "    %-5s %6d flops, %.1f to %.1f ps, mean %.1f ps" $group [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    lappend report [format "%s insertion %.1f ps skew %.1f ps" $name $latest $skew]
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "clock_insertion: %s %s (%d s)" $verdict [join $report ", "] [expr {[clock seconds] - $started}]]
exit [expr {$failures ? 1 : 0}]

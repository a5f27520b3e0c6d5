# EARLIEST ARRIVAL AT THE TILES' INPUTS
# The tile's constraints count its input delays from the mean clock arrival at
# its own registers. This script measures, on the flat routed design at FF in
# func mode, how early the top's band inputs of each tile (rst_n, vec_*,
# load_*, hold) can change after that mean, so that the tile's minimum input
# delay can be set from the top's timing rather than left at 0.
#
# For each tile and each of those pins: the earliest arrival (rise or fall,
# with the early derate) at the output of the top's cell that drives the pin,
# which comes before the pin itself by the wire between them; and the mean,
# over the tile's registers, of the clock arrival midway between early and
# late, as the constraints' helper takes it. The difference is the input
# delay that the top gives the tile at that pin. It prints a line for each
# tile and the smallest difference over all of them, in ps.
#
# Run with sta, FLAT_TOP and FLAT_TILE naming the two levels' sign-off output
# folders and FLAT_BUILD a scratch folder (as scripts/flat_timing.tcl).
#
# With TILE_INPUTS naming the tile's band_inputs.tcl it is a check: each
# group's earliest change, less the margin there, must not fall below the
# minimum input delay that the tile's constraints take from that file, and
# the last line says PASS or FAIL. TILE_INPUT_CLAIM_PS, for a run that must
# fail, adds that many ps to every minimum input delay.
set check_name tile_input_arrival
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
file mkdir $::env(FLAT_BUILD)

# {early late} of the rising or falling edge at a pin, for the clock edge
# given ("clk_core ^"); the earlier of rise and fall for early, the later for
# late. Empty where the pin has no arrival from that edge.
proc pin_arrival {pin edge} {
    # with_output_to_variable keeps nothing of report_arrival here, inside a
    # procedure in sta, so the report is caught directly.
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    set early ""
    set late ""
    foreach line [split $text \n] {
        if {[string first "($edge)" [string trim $line]] != 0} continue
        foreach pair [regexp -all -inline {\-?[0-9.]+:\-?[0-9.]+} $line] {
            lassign [split $pair :] min max
            if {$early eq "" || $min < $early} { set early $min }
            if {$late eq "" || $max > $late} { set late $max }
        }
    }
    if {$early eq ""} { return {} }
    list $early $late
}

set tiles [flat_design FF]
flat_constraints func FF
set_propagated_clock [all_clocks]

set worst ""
set failures 0
set by_group [dict create]
puts [format "%-10s %6s %11s %12s %12s  %s" tile inputs "clock mean" "earliest in" "difference" "earliest pin"]
foreach tile $tiles {
    # Mean clock arrival at the tile's registers.
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[string first "$tile/" $name] != 0} continue
        set times [pin_arrival $pin "clk_core ^"]
        if {![llength $times]} continue
        set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        puts "$check_name: FAIL no clocked register found in $tile"
        incr failures
        continue
    }
    set mean [expr {$sum / $count}]

    # Earliest arrival at the drivers of its band inputs.
    set earliest ""
    set earliest_pin ""
    set inputs 0
    foreach pattern {rst_n vec_* load_* hold} {
        set pins [get_pins -quiet $tile/$pattern]
        if {![llength $pins]} {
            puts "$check_name: FAIL $tile has no pin $pattern"
            incr failures
            continue
        }
        foreach hpin $pins {
            incr inputs
            set drivers {}
            foreach net [get_nets -quiet -of_objects $hpin] {
                foreach leaf [get_pins -quiet -of_objects $net] {
                    if {[get_property $leaf is_hierarchical]} continue
                    if {[get_property $leaf direction] eq "output"} { lappend drivers $leaf }
                }
            }
            if {[llength $drivers] != 1} {
                puts "$check_name: FAIL [get_full_name $hpin] has [llength $drivers] drivers"
                incr failures
                continue
            }
            if {[string first "$tile/" [get_full_name [lindex $drivers 0]]] == 0} {
                puts "$check_name: FAIL the driver of [get_full_name $hpin] lies inside the tile"
                incr failures
                continue
            }
            set times [pin_arrival [lindex $drivers 0] "clk_core ^"]
            if {![llength $times]} {
                puts "$check_name: FAIL no clk_core arrival at the driver of [get_full_name $hpin]"
                incr failures
                continue
            }
            if {$earliest eq "" || [lindex $times 0] < $earliest} {
                set earliest [lindex $times 0]
                set earliest_pin [get_full_name $hpin]
            }
            set difference [expr {[lindex $times 0] - $mean}]
            if {![dict exists $by_group $pattern] || $difference < [lindex [dict get $by_group $pattern] 0]} {
                dict set by_group $pattern [list $difference [get_full_name $hpin]]
            }
        }
    }
    if {$earliest eq ""} continue
    set difference [expr {$earliest - $mean}]
    puts [format "%-10s %6d %11.1f %12.1f %12.1f  %s" $tile $inputs $mean $earliest $difference $earliest_pin]
    if {$worst eq "" || $difference < [lindex $worst 0]} {
        set worst [list $difference $earliest_pin]
    }
}
if {$failures || $worst eq ""} {
    puts "$check_name: FAIL $failures faults"
    exit 1
}
if {[info exists ::env(TILE_INPUTS)]} {
    source $::env(TILE_INPUTS)
    set claim [expr {[info exists ::env(TILE_INPUT_CLAIM_PS)] ? $::env(TILE_INPUT_CLAIM_PS) : 0}]
    if {[lsort [dict keys $tile_input_earliest]] ne [lsort [dict keys $by_group]]} {
        puts "$check_name: FAIL the groups of $::env(TILE_INPUTS) are not those measured"
        exit 1
    }
    set short 0
    puts ""
    puts [format "%-8s %10s %10s %12s  %s" group measured margin "min delay" verdict]
    dict for {pattern entry} $by_group {
        set minimum [expr {[tile_input_min $pattern] + $claim}]
        set room [expr {[lindex $entry 0] - $tile_input_margin}]
        set verdict [expr {$room >= $minimum ? "held" : "SHORT"}]
        if {$room < $minimum} { incr short }
        puts [format "%-8s %10.1f %10.1f %12d  %s" $pattern [lindex $entry 0] $tile_input_margin $minimum $verdict]
    }
    if {$short} {
        puts [format "%s: FAIL %d of %d groups arrive earlier than the tile's minimum input delay and its margin" \
            $check_name $short [dict size $by_group]]
        exit 1
    }
    puts [format "%s: PASS every band input group arrives at least its margin after the tile's minimum input delay (earliest %.1f ps, %s)" \
        $check_name {*}$worst]
    exit 0
}
puts ""
puts "earliest change after the mean clock arrival of the tile's registers, by pin group, over all tiles (ps):"
dict for {pattern entry} $by_group {
    puts [format "  %-8s %7.1f  %s" $pattern {*}$entry]
}
puts [format "%s: the earliest band input changes %.1f ps after the mean clock arrival of its tile's registers (%s, func, FF)" \
    $check_name {*}$worst]

# HOLD BEHIND THE TILES: VIEW AGAINST FLAT
# One session of the comparison that scripts/view_hold_ends.py runs at FF in
# the functional mode. VIEW_SIDE names the side:
#   view  the top's routed netlist and parasitics with the tile's Liberty view
#         (VIEW_LIB), as the top's own layout and sign-off time it; every end
#         whose worst hold path starts in a tile is written to VIEW_OUT with
#         its slack and startpoint;
#   flat  the flat design (scripts/flat_design.tcl); each end listed in
#         VIEW_ENDS is written to VIEW_OUT with its worst hold slack and
#         startpoint.
# Both sessions align the clock pins (no clock-pin window), so that the two
# sides differ only in how a tile is timed.
set check_name view_hold_ends
source [file join [file dirname [info script]] flat_design.tcl]

proc ends_fail {message} {
    puts "view_hold_ends: FAIL $message"
    exit 1
}

foreach name {VIEW_SIDE VIEW_OUT FLAT_TOP FLAT_BUILD} {
    if {![info exists ::env($name)]} {
        ends_fail "$name is not set"
    }
}
set side $::env(VIEW_SIDE)
set out [open $::env(VIEW_OUT).part w]

if {$side eq "view"} {
    flat_liberty FF
    read_liberty [flat_file $::env(VIEW_LIB)]
    read_verilog [flat_file $::env(FLAT_TOP)/layout/final.v]
    link_design besra_tc
    read_spef [flat_file $::env(FLAT_TOP)/parasitics/FF.spef]
    set ::clock_tree_built 1
    read_sdc [flat_file flow/besra_tc/func.sdc]
    set_propagated_clock [all_clocks]
    read_spef $::env(FLAT_TOP)/parasitics/FF.spef
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max 1000 -sort_by_slack] {
        set start [get_property $path startpoint]
        set start_name [get_full_name $start]
        if {[string first / $start_name] < 0} continue
        if {[get_property [get_cells -of_objects $start] ref_name] ne "besra_tile"} continue
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} continue
        puts $out "[get_full_name $end]\t[format %.3f [get_property $path slack]]\t$start_name"
        incr count
    }
} elseif {$side eq "flat"} {
    flat_design FF
    flat_constraints func FF
    set in [open [flat_file $::env(VIEW_ENDS)]]
    set count 0
    foreach line [split [string trim [read $in]] \n] {
        set name [lindex [split $line \t] 0]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            ends_fail "end $name of the view session is not in the flat design"
        }
        set path [find_timing_paths -path_delay min -to $pin -endpoint_path_count 1 -group_path_count 1]
        if {$path eq ""} {
            ends_fail "no hold path to $name in the flat design"
        }
        puts $out "$name\t[format %.3f [get_property $path slack]]\t[get_full_name [get_property $path startpoint]]"
        incr count
    }
    close $in
} else {
    ends_fail "VIEW_SIDE is $side, not view or flat"
}
close $out
if {$count == 0} {
    ends_fail "no end written"
}
file rename -force $::env(VIEW_OUT).part $::env(VIEW_OUT)
puts "view_hold_ends: $side session wrote $count ends"

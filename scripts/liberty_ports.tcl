set check_name liberty_ports
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set started [clock seconds]
set corner $::env(PORTS_CORNER)
set level $::env(PORTS_LEVEL)

# ROUTED LAYOUT
# The top reads the tiles' views of the same corner, as its own views are
# written.
flat_liberty $corner
if {$level eq "besra_tc"} {
    read_liberty [flat_file $::env(PORTS_TILE_VIEWS)/besra_tile_[string tolower $corner].lib]
}
read_verilog [flat_file $::env(PORTS_NETLIST)]
link_design $level
set spef [flat_file $::env(PORTS_SPEF)]

# CONSTRAINTS OF THE MODE
# The views are written without the constraints' driving cells, which the
# timer would count into every arc, so the layout is timed without them too.
# The budgets' helper is read with ::clock_tree_built at 0, so that it gives
# the bare clock and no port keeps a -reference_pin when its delays are set
# again below: the views count from the clock's edge at its pin. A tile
# placed but without its tree is modelled with ideal clocks, and is compared
# so with PORTS_CLOCKS=ideal.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 0
read_sdc [flat_file $::env(PORTS_SDC)]
if {[info exists ::env(PORTS_CLOCKS)] && $::env(PORTS_CLOCKS) eq "ideal"} {
    unset_propagated_clock [all_clocks]
} else {
    set_propagated_clock [all_clocks]
}
puts "liberty_ports: constraints read after [expr {[clock seconds] - $started}] s"

# PORT CONDITIONS
# Ideal drivers at the inputs, so the clock and the data reach the pins with
# no slew unless a transition in use is given below, and the constraints'
# loads at the outputs. The views carry neither derates nor uncertainty,
# which the level above adds where it uses them, so both are left out here
# too. Ports that the mode holds constant have no timing.
# Every data port counts from a clk_core edge. At the top the two clocks are
# edge-aligned and clk_fabric has twice the period, so a setup check to
# either clock spans one core period and a hold check is at the same edge,
# which leaves each figure as it is against the port's own clock.
set data_inputs {}
set constant {}
set unused {}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        lappend constant $name
        continue
    }
    # An unused input would show as its own endpoint with zero slack.
    set edges [[lindex [[sta::get_port_pin $port] vertices] 0] out_edge_iterator]
    set loaded [$edges has_next]
    $edges finish
    if {!$loaded} {
        lappend unused $name
        continue
    }
    lappend data_inputs $port
}

# TRANSITIONS IN USE
# PORTS_TRANSITIONS gives a rise and a fall transition (ps) for each input
# of the tile, the slews that the top's routed timing gives at its pins, and
# PORTS_CLOCK_TRANSITION and PORTS_INPUT_TRANSITION give one for the
# macro's clock pins and one for its other inputs. Without them every input
# has an ideal edge. A timed input without a transition fails the run; an
# input held constant keeps 0. Every input's transition is listed with the
# figures, so that the view is read at the same point.
set transitions [dict create]
foreach port [all_inputs] {
    dict set transitions [get_full_name $port] {0 0}
}
if {[info exists ::env(PORTS_TRANSITIONS)]} {
    set in [open [flat_file $::env(PORTS_TRANSITIONS)]]
    set given {}
    foreach line [split [string trim [read $in]] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
            || ![string is double -strict [lindex $fields 2]]} {
            flat_fail "unparsed line '$line' in $::env(PORTS_TRANSITIONS)"
        }
        lassign $fields name rise fall
        if {![dict exists $transitions $name]} {
            flat_fail "$::env(PORTS_TRANSITIONS) names $name, which is no input of $level"
        }
        dict set transitions $name [list $rise $fall]
        lappend given $name
    }
    close $in
    foreach name [concat $clock_ports [lmap port $data_inputs { get_full_name $port }]] {
        if {$name ni $given} {
            flat_fail "$::env(PORTS_TRANSITIONS) gives no transition at $name"
        }
    }
} elseif {[info exists ::env(PORTS_CLOCK_TRANSITION)] || [info exists ::env(PORTS_INPUT_TRANSITION)]} {
    foreach variable {PORTS_CLOCK_TRANSITION PORTS_INPUT_TRANSITION} {
        if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
            flat_fail "$variable is not set to a transition"
        }
    }
    foreach name [dict keys $transitions] {
        set value [expr {$name in $clock_ports ? $::env(PORTS_CLOCK_TRANSITION) : $::env(PORTS_INPUT_TRANSITION)}]
        dict set transitions $name [list $value $value]
    }
}
# A drive resistance overrides an input transition in the timer, even a
# resistance of 0, so a port in use gets its transition alone.
dict for {name pair} $transitions {
    if {$pair eq {0 0}} {
        set_drive 0 [get_ports $name]
    } else {
        set_input_transition -rise [lindex $pair 0] [get_ports $name]
        set_input_transition -fall [lindex $pair 1] [get_ports $name]
    }
}

set_input_delay 0 -clock clk_core $data_inputs
set_output_delay 0 -clock clk_core [all_outputs]
set_clock_uncertainty 0 [all_clocks]
# The constraints also set uncertainty between the two clocks (the clock-pin
# window), which would stand against every port that the check times from
# clk_core into clk_fabric and back; it goes too.
foreach from [all_clocks] {
    foreach to [all_clocks] {
        if {$from eq $to} continue
        set_clock_uncertainty -from $from -to $to -setup 0
        set_clock_uncertainty -from $from -to $to -hold 0
    }
}
unset_timing_derate
read_spef $spef
set period [get_property [get_clocks clk_core] period]
puts "liberty_ports: parasitics read after [expr {[clock seconds] - $started}] s"

# FIGURES
# Setup and hold of each input for a rising and a falling data edge, and the
# latest and earliest clock-to-output of each output, in ps, from the worst
# slack through each port. A port that no path passes has no figure. Every
# port is listed with its direction, and every output with its load in fF.
proc slack {port property} {
    set value [get_property $port $property]
    if {$value eq "" || abs($value) > 1e20} {
        return ""
    }
    return $value
}

# Inputs whose worst path ends at a set_max_delay bound, such as the
# asynchronous resets, are listed with the bound's slack. A setup arc counts
# from the clock pin and cannot stand for such a bound.
set bounded {}
foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from $data_inputs -path_delay max -path_group {{path delay}} \
                     -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
        set key [get_property [get_property $end startpoint] full_name],$edge
        set slack [get_property $end slack]
        if {![dict exists $bounded $key] || $slack < [dict get $bounded $key]} {
            dict set bounded $key $slack
        }
    }
}

set out [open $::env(PORTS_OUT).partial w]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    puts $out "port\t$name\t[get_property $port direction]\t0"
}
foreach name $clock_ports {
    puts $out "clock\t$name\t-\t0"
}
dict for {name pair} $transitions {
    puts $out "transition\t$name\trise\t[lindex $pair 0]"
    puts $out "transition\t$name\tfall\t[lindex $pair 1]"
}
foreach name $constant {
    puts $out "constant\t$name\t-\t0"
}
foreach name $unused {
    puts $out "unused\t$name\t-\t0"
}
foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set setup [slack $port slack_max_$edge]
        set hold [slack $port slack_min_$edge]
        if {[dict exists $bounded $name,$edge] && $setup ne "" && [dict get $bounded $name,$edge] <= $setup + 1e-3} {
            puts $out "bound\t$name\t$edge\t[dict get $bounded $name,$edge]"
        } elseif {$setup ne ""} {
            puts $out "setup\t$name\t$edge\t[expr {$period - $setup}]"
        }
        if {$hold ne ""} {
            puts $out "hold\t$name\t$edge\t[expr {-$hold}]"
        }
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    puts $out "load\t$name\t-\t[sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]"
    foreach edge {rise fall} {
        set late [slack $port slack_max_$edge]
        set early [slack $port slack_min_$edge]
        if {$late ne ""} {
            puts $out "late\t$name\t$edge\t[expr {$period - $late}]"
        }
        if {$early ne ""} {
            puts $out "early\t$name\t$edge\t$early"
        }
    }
}
close $out

# SLEWS AT THE TILES' PINS
# The largest slew over the eight tiles at each input pin of the tile, its
# clock pin included, rise and fall in ps. A pin without both is left out,
# and the tile's session then fails on it unless its own mode holds it
# constant.
if {[info exists ::env(PORTS_PIN_SLEWS)]} {
    set slews [dict create]
    set tiles [get_cells -filter "ref_name == besra_tile" *]
    if {[llength $tiles] != 8} {
        flat_fail "[llength $tiles] tile instances in the top, not 8"
    }
    foreach cell $tiles {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set name [get_property $pin name]
            foreach edge {rise fall} {
                set value [get_property $pin slew_max_$edge]
                if {$value eq "" || abs($value) > 1e20} continue
                if {![dict exists $slews $name $edge] || $value > [dict get $slews $name $edge]} {
                    dict set slews $name $edge $value
                }
            }
        }
    }
    if {![dict size $slews]} {
        flat_fail "no slew at the pins of a tile"
    }
    set pin_out [open $::env(PORTS_PIN_SLEWS).partial w]
    dict for {name edges} $slews {
        if {[dict exists $edges rise] && [dict exists $edges fall]} {
            puts $pin_out [format "%s\t%.3f\t%.3f" $name [dict get $edges rise] [dict get $edges fall]]
        }
    }
    close $pin_out
    file rename -force $::env(PORTS_PIN_SLEWS).partial $::env(PORTS_PIN_SLEWS)
}
file rename -force $::env(PORTS_OUT).partial $::env(PORTS_OUT)
puts "liberty_ports: figures of $level at $corner written to $::env(PORTS_OUT) after [expr {[clock seconds] - $started}] s"

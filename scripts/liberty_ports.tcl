set check_name liberty_ports
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set started [clock seconds]
set corner $::env(PORTS_CORNER)
set tile $::env(FLAT_TILE)

# ROUTED TILE
flat_liberty $corner
read_verilog [flat_file $tile/layout/final.v]
link_design besra_tile
read_spef [flat_file $tile/parasitics/$corner.spef]
# A tile placed but without its tree is modelled with ideal clocks, and is
# compared so with PORTS_CLOCKS=ideal.
set ideal [expr {[info exists ::env(PORTS_CLOCKS)] && $::env(PORTS_CLOCKS) eq "ideal"}]
set ::clock_tree_built [expr {!$ideal}]
# The views are written without the constraints' driving cells, which the
# timer would count into every arc, so the layout is timed without them too.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc [flat_file flow/besra_tile/func.sdc]
if {$ideal} {
    unset_propagated_clock [all_clocks]
} else {
    set_propagated_clock [all_clocks]
}
puts "liberty_ports: constraints read after [expr {[clock seconds] - $started}] s"

# PORT CONDITIONS
# As the views are written: ideal drivers at the inputs, so the clock and
# the data reach the pins with no slew, and the constraints' load at the
# outputs. Each port is timed from the edge at the clock pin, without the
# budgets' reference to the mean clock arrival. The views carry neither
# derates nor uncertainty, which the top adds where it uses them, so both
# are left out here too. Ports that the mode holds constant have no timing.
set_drive 0 [all_inputs]
set data_inputs {}
set constant {}
foreach port [all_inputs] {
    if {[get_full_name $port] eq "clk_core"} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        lappend constant [get_full_name $port]
        continue
    }
    lappend data_inputs $port
}
set_input_delay 0 -clock clk_core $data_inputs
set_output_delay 0 -clock clk_core [all_outputs]
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate
read_spef [flat_file $tile/parasitics/$corner.spef]
set period [get_property [get_clocks clk_core] period]

# FIGURES
# Setup and hold of each input for a rising and a falling data edge, and the
# latest and earliest clock-to-output of each output, in ps, from the worst
# slack through each port. A port that no path passes has no figure.
proc slack {port property} {
    set value [get_property $port $property]
    if {$value eq "" || abs($value) > 1e20} {
        return ""
    }
    return $value
}

set out [open $::env(PORTS_OUT) w]
foreach name $constant {
    puts $out "constant\t$name\t-\t0"
}
foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set setup [slack $port slack_max_$edge]
        set hold [slack $port slack_min_$edge]
        if {$setup ne ""} {
            puts $out "setup\t$name\t$edge\t[expr {$period - $setup}]"
        }
        if {$hold ne ""} {
            puts $out "hold\t$name\t$edge\t[expr {-$hold}]"
        }
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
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
puts "liberty_ports: figures of $corner written to $::env(PORTS_OUT) after [expr {[clock seconds] - $started}] s"

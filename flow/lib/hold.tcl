# HOLD REPAIR BY COST
# A delay cell added for hold costs its delay at SS on the same path, where it
# eats setup slack, and gives its delay at FF, where hold misses. The kit's
# delay cells in the base flavour have nearly one ratio of the two (1.80 to
# 1.86 at a typical slew and load), so the cost at SS follows the margin that
# is bought at FF, and what is wasted is the margin bought beyond the need.
#
# The ends that miss the hold margin are taken a net at a time. Those of one
# net that still miss share one delay cell on their own input pins, so that no
# other load of the net is slowed: a single end gets it beside its pin, several
# get it beside the net's driver, where the shared wire keeps its length. The
# smallest cell of the ladder comes first, and steps up while the first of
# those ends still misses and every one keeps its setup slack above the setup
# margin; a step that breaks setup is taken back. An end without room in its
# setup slack for the smallest cell gets none. Ends that still miss after the
# last round are left to the router's own hold repair, which runs after this
# one, and the cells that the router's repair adds are then trimmed (trim_hold_cells).
#
# Cells added here are named hold_cost and a number, so that their count can
# be told from that of the router's repair. A cell whose output slew passes
# hold_cell_slew (ps, at the worst corner) is also stepped up, since the small
# delay cells drive little; a shared one drives the whole net.
set hold_cell_slew 200

# Ends that miss hold by their margin, as {pin slack margin} with the worst
# first. Ports are left out. Ends whose worst path starts at an input port
# are left to the router's repair unless ports is 1 (hold_cost_ports in a
# level's settings); the specification fixes the ports' minimum input delay at
# 0 ns. An end whose worst path starts at a block named in the dict
# hold_block_margin (master name, ps) must meet the margin plus that much.
proc hold_missing_ends {margin {ports 0}} {
    set extra [expr {[info exists ::hold_block_margin] ? $::hold_block_margin : {}}]
    set widest [tcl::mathfunc::max 0 {*}[dict values $extra]]
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max [expr {$margin + $widest}] -sort_by_slack] {
        set pin [get_property $path endpoint]
        if {[catch {get_property $pin is_port} is_port] || $is_port} continue
        set start [get_property $path startpoint]
        set start_name [get_full_name $start]
        if {[string first / $start_name] < 0 && [llength [get_ports -quiet $start_name]]} {
            if {!$ports} continue
            set end_margin $margin
        } else {
            set master [get_property [get_cells -of_objects $start] ref_name]
            set end_margin [expr {$margin + ([dict exists $extra $master] ? [dict get $extra $master] : 0)}]
        }
        set slack [get_property $path slack]
        if {$slack >= $end_margin} continue
        lappend ends [list $pin $slack $end_margin]
    }
    return $ends
}

# The centre of a pin's shapes, in um; the cell's origin where it has none.
# A bank's pin lies far from its origin, on its pin edge.
proc pin_location {pin} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set term [$inst findITerm [get_property $pin name]]
    lassign [expr {$term eq "NULL" ? {0 0 0} : [$term getAvgXY]}] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    list [expr {double($x) / $units}] [expr {double($y) / $units}]
}

# Where a delay cell for the given end pins goes: beside the one pin, or, for
# pins that share a net, beside the net's driving cell, so that the shared
# wire keeps its length; beside the first pin where a port drives the net.
proc hold_cell_location {pins} {
    if {[llength $pins] == 1} {
        return [pin_location [lindex $pins 0]]
    }
    set block [ord::get_db_block]
    set net [$block findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver eq ""} {
        return [pin_location [lindex $pins 0]]
    }
    set units [$block getDbUnitsPerMicron]
    lassign [$driver getLocation] x y
    list [expr {double($x) / $units}] [expr {double($y) / $units}]
}

proc pins_slack {names property reduce} {
    tcl::mathfunc::$reduce {*}[lmap name $names { get_property [get_pins $name] $property }]
}

# The ends that miss are taken a net at a time: those of one net that still
# miss and have setup room share one cell, which is stepped up until the
# first of them meets the margin; the rest get more in the next round.
proc repair_hold_by_cost {ladder hold_margin setup_margin {rounds 4}} {
    set ports [expr {[info exists ::hold_cost_ports] ? $::hold_cost_ports : 0}]
    set added 0
    set skipped 0
    set stepped 0
    set shared 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [hold_missing_ends $hold_margin $ports]
        if {![llength $ends]} break
        set by_net [dict create]
        set end_margins [dict create]
        foreach end $ends {
            lassign $end pin slack end_margin
            dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
            dict set end_margins [get_full_name $pin] $end_margin
        }
        set round_added 0
        dict for {net names} $by_net {
            set names [lmap name $names {
                set pin [get_pins $name]
                if {[get_property $pin slack_min] >= [dict get $end_margins $name]} continue
                if {[get_property $pin slack_max] < $setup_margin} {
                    incr skipped
                    continue
                }
                set name
            }]
            if {![llength $names]} continue
            set pins [lmap name $names { get_pins $name }]
            set new [insert_buffer -load_pins $pins -buffer_cell [lindex $ladder 0] \
                -location [hold_cell_location $pins] -buffer_name hold_cost -net_name hold_cost]
            set inst [get_full_name $new]
            incr added
            incr round_added
            if {[llength $names] > 1} {
                incr shared
            }
            set step 0
            while {1} {
                if {[pins_slack $names slack_max min] < $setup_margin} {
                    if {$step > 0} {
                        incr step -1
                        replace_cell [get_cells $inst] [lindex $ladder $step]
                    }
                    break
                }
                if {$step == [llength $ladder] - 1} break
                set target [tcl::mathfunc::min {*}[lmap name $names { dict get $end_margins $name }]]
                if {[pins_slack $names slack_min max] >= $target
                    && [get_property [get_pins $inst/Y] slew_max] <= $::hold_cell_slew} break
                incr step
                incr stepped
                replace_cell [get_cells $inst] [lindex $ladder $step]
            }
        }
        puts "hold: round $round, [llength $ends] ends under $hold_margin ps on [dict size $by_net] nets, $round_added delay cells added"
    }
    set left [llength [hold_missing_ends $hold_margin $ports]]
    puts "hold: $added delay cells added by cost ($shared shared by several ends), $stepped steps up the ladder, $skipped ends without setup room, $left ends still under $hold_margin ps"
    return $added
}

# TRIM OF THE ROUTER'S HOLD CELLS
# The router's hold repair picks one buffer or delay cell for a miss, often more
# than the miss needs. Each cell that it added (named hold and a number) with
# few loads is tried in the ladder's cells, smallest first, and keeps the
# first one under which no path through it misses the hold margin; where none
# serves, it keeps its own. A delay cell of the ladder leaks a third or less of
# a buffer of the same delay in the base flavour.
proc trim_hold_cells {ladder hold_margin setup_margin {max_fanout 2}} {
    if {[info exists ::hold_trim] && !$::hold_trim} {
        puts "hold: trim of the router's hold cells left out"
        return
    }
    set trimmed 0
    set kept 0
    set pattern {^hold[0-9]+$}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp $pattern $name]} continue
        set master [[$inst getMaster] getName]
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads [llength [lmap term [[$output getNet] getITerms] { if {![$term isInputSignal]} continue; set term }]]
        if {$loads > $max_fanout} {
            incr kept
            continue
        }
        set cell [get_cells $name]
        set pin [get_pins $name/Y]
        set done 0
        foreach candidate $ladder {
            if {$candidate eq $master} break
            replace_cell $cell $candidate
            if {[get_property $pin slack_min] >= $hold_margin && [get_property $pin slack_max] >= $setup_margin} {
                set done 1
                break
            }
        }
        if {$done} {
            incr trimmed
        } else {
            replace_cell $cell $master
            incr kept
        }
    }
    puts "hold: $trimmed of the router's hold cells trimmed to a smaller or delay cell, $kept kept"
}

# DELIVERY OF A BLOCK'S INPUTS
# A hardened block may take some of its inputs as arriving no earlier than a
# minimum input delay after the mean clock arrival at its own registers. Its
# timing view does not carry that budget, so the top's hold repair, which
# reads the view, may deliver them earlier. Here each such input pin's
# earliest arrival, at the output of the cell that drives it and at the FF
# scene, is held against the block's clock pin arrival (midway between early
# and late) plus the block's mean clock latency plus the pin's minimum delay
# and the margin. Pins that arrive earlier get a delay cell on their own
# loads of the net, beside the driver, so that one cell serves every block
# on a shared net; the cell is stepped up the ladder while one of them is
# still early and rounds repeat until none is.
#
# budgets: {pattern required_ps ...}, patterns of the block's pin names.
proc early_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set early ""
    foreach line [split $text \n] {
        if {![regexp {^\s*\(clk_core \^\)} $line]} continue
        foreach pair [regexp -all -inline {\-?[0-9.]+:\-?[0-9.]+} $line] {
            set value [lindex [split $pair :] 0]
            if {$early eq "" || $value < $early} { set early $value }
        }
    }
    return $early
}

proc mid_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk_core \^\) r (\-?[0-9.]+):(\-?[0-9.]+)} $text -> early late]} {
        error "hold: no clk_core arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# The rising slew at a pin in one scene, the larger of early and late.
proc pin_slew {pin scene} {
    with_output_to_variable text { report_slews -scene $scene $pin }
    if {![regexp {\^ (\-?[0-9.]+):(\-?[0-9.]+)} $text -> early late]} {
        error "hold: no rising slew at [get_full_name $pin] in $scene"
    }
    expr {max($early, $late)}
}

# The block's mean register clock after its clock pin, from its view's table
# of {slew mean} pairs, straight between the nearest two.
proc block_clock_latency {table slew} {
    set table [lsort -real -index 0 $table]
    set low [lindex $table 0]
    set high [lindex $table 1]
    foreach point [lrange $table 1 end] {
        set high $point
        if {[lindex $point 0] >= $slew} break
        set low $point
    }
    lassign $low s0 m0
    lassign $high s1 m1
    expr {$m0 + ($m1 - $m0) * ($slew - $s0) / double($s1 - $s0)}
}

# Each block's clock at its pin, the slew there and its registers' mean.
proc block_clocks {master latency scene} {
    set clocks {}
    foreach cell [get_cells -filter "ref_name == $master" *] {
        set name [get_full_name $cell]
        set pin [get_pins $name/clk_core]
        set at_pin [mid_arrival $pin $scene]
        set slew [pin_slew $pin $scene]
        dict set clocks $name [list $at_pin $slew [block_clock_latency $latency $slew]]
    }
    return $clocks
}

proc report_block_clocks {master latency scene} {
    dict for {name entry} [block_clocks $master $latency $scene] {
        lassign $entry at_pin slew mean
        puts [format "hold: %s clock at its pin %.1f ps, slew %.1f ps, registers %.1f ps later, at %.1f ps" \
            $name $at_pin $slew $mean [expr {$at_pin + $mean}]]
    }
}

proc block_input_deficits {master budgets latency scene} {
    set deficits {}
    set clocks [block_clocks $master $latency $scene]
    foreach cell [get_cells -filter "ref_name == $master" *] {
        set name [get_full_name $cell]
        lassign [dict get $clocks $name] at_pin slew mean
        set clock [expr {$at_pin + $mean}]
        dict for {pattern required} $budgets {
            foreach pin [get_pins -quiet $name/$pattern] {
                set net [get_nets -of_objects $pin]
                set driver ""
                foreach other [get_pins -quiet -of_objects $net] {
                    if {[get_property $other direction] eq "output"} { set driver $other }
                }
                if {$driver eq ""} continue
                set arrival [early_arrival $driver $scene]
                if {$arrival eq ""} continue
                set deficit [expr {$clock + $required - $arrival}]
                if {$deficit > 0} {
                    dict set deficits [get_full_name $pin] [list [get_full_name $net] $deficit]
                }
            }
        }
    }
    return $deficits
}

proc deliver_block_inputs {master budgets latency ladder {scene FF} {rounds 4}} {
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set deficits [block_input_deficits $master $budgets $latency $scene]
        if {![dict size $deficits]} break
        set by_net [dict create]
        dict for {pin entry} $deficits {
            dict lappend by_net [lindex $entry 0] $pin
        }
        dict for {net names} $by_net {
            set pins [lmap name $names { get_pins $name }]
            set block [ord::get_db_block]
            set db_net [$block findNet $net]
            set driver [expr {$db_net eq "NULL" ? "" : [net_driver $db_net]}]
            if {$driver eq ""} {
                set location [pin_location [lindex $pins 0]]
            } else {
                set units [$block getDbUnitsPerMicron]
                lassign [$driver getLocation] x y
                set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
            }
            set new [insert_buffer -load_pins $pins -buffer_cell [lindex $ladder 0] \
                -location $location -buffer_name hold_cost -net_name hold_cost]
            set inst [get_full_name $new]
            incr added
            set worst [tcl::mathfunc::max {*}[lmap name $names { lindex [dict get $deficits $name] 1 }]]
            # One step of the ladder for each 17 ps that the worst pin is early,
            # the smallest cell's delay at FF.
            set step [expr {min([llength $ladder] - 1, int(($worst - 0.001) / 17.0))}]
            if {$step > 0} {
                replace_cell [get_cells $inst] [lindex $ladder $step]
            }
        }
        puts "hold: block inputs, round $round, [dict size $deficits] pins of $master early on [dict size $by_net] nets"
    }
    set left [dict size [block_input_deficits $master $budgets $latency $scene]]
    puts "hold: $added delay cells for the inputs of $master, $left pins still early"
    return $left
}

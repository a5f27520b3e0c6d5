# FUNCTIONAL ECO
# The edit list (scripts/eco_cones.py) gives the cone cells of the changed and
# added registers, with each cone's boundary named by register, port or
# output port. Nets whose pins change are gathered in eco_touched, so that
# only their wires are drawn again and only their ends are repaired.
set eco_touched [dict create]

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_touched [$net getName] 1
    }
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

# The database net that carries a boundary signal. An input port's net is
# taken behind its port buffer, and an output port's ahead of it, so that the
# port keeps its single buffer.
proc eco_boundary_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
        }
        register {
            set term [[eco_find_inst $name] findITerm $pin]
            set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
        }
        port {
            set net [[$block findBTerm $name] getNet]
            foreach term [$net getITerms] {
                if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
                    set net [[[$term getInst] findITerm Y] getNet]
                    break
                }
            }
        }
        output {
            set net [[$block findBTerm $name] getNet]
            set driver [net_driver $net]
            if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
                set net [[$driver findITerm A] getNet]
            }
        }
        default {
            error "eco: unknown boundary $reference"
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for $reference"
    }
    return $net
}

proc eco_connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    $term connect $net
    eco_touch $net
}

# EDITS
# Returns the new instances. The D nets that the changed flops leave are
# returned in the variable named by orphans_name.
proc eco_apply_edits {edits scan_master orphans_name} {
    upvar $orphans_name orphans
    set db [ord::get_db]
    set block [ord::get_db_block]
    source $edits
    set added {}
    foreach name $eco_nets {
        if {[$block findNet $name] ne "NULL"} {
            error "eco: net $name exists already"
        }
        eco_touch [odb::dbNet_create $block $name]
    }
    foreach cell $eco_cells {
        lassign $cell name master_name pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        foreach entry $pins {
            lassign $entry pin reference
            eco_connect $inst $pin [eco_boundary_net $reference]
        }
        lappend added $inst
    }
    set orphans {}
    foreach entry $eco_changed_flops {
        lassign $entry name reference
        set term [[eco_find_inst $name] findITerm D]
        set old [$term getNet]
        $term disconnect
        lappend orphans $old
        eco_touch $old
        eco_connect [eco_find_inst $name] D [eco_boundary_net $reference]
    }
    set ::eco_flops {}
    foreach entry $eco_added_flops {
        lassign $entry name master_name reference clock output
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} $master_name]} {
            error "eco: $name is a $master_name, which has no scan twin here"
        }
        set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
        eco_connect $inst D [eco_boundary_net $reference]
        if {$output ne ""} {
            eco_connect $inst QN [$block findNet $output]
        }
        lappend ::eco_flops [list $inst $clock [set eco_clock_peers($clock)]]
        lappend added $inst
    }
    return $added
}

# PLACEMENT
# Each new cell goes to the mean of the pins it connects to, existing pins
# held and new ones moved, for a number of rounds.
proc eco_inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_spread {added rounds} {
    set new [dict create]
    foreach inst $added {
        dict set new [$inst getName] 1
    }
    set spot [dict create]
    for {set round 0} {$round <= $rounds} {incr round} {
        foreach inst $added {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$term isSpecial] || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    set other_name [$other_inst getName]
                    if {[dict exists $new $other_name]} {
                        if {![dict exists $spot $other_name]} continue
                        lassign [dict get $spot $other_name] x y
                    } else {
                        lassign [$other getAvgXY] found x y
                        if {!$found} {
                            lassign [eco_inst_center $other_inst] x y
                        }
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
                foreach port [$net getBTerms] {
                    lassign [$port getFirstPinLocation] found x y
                    if {!$found} continue
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count} {
                dict set spot [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
            }
        }
    }
    foreach inst $added {
        if {![dict exists $spot [$inst getName]]} {
            error "eco: [$inst getName] connects to nothing placed"
        }
        lassign [dict get $spot [$inst getName]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Legalization moves only the new cells: every other cell is locked and
# given back its status afterwards.
proc eco_legalize {added max_displacement} {
    set new [dict create]
    foreach inst $added {
        dict set new [$inst getName] 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $new [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            lappend held $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement -max_displacement $max_displacement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# CLOCK AND SCAN ENABLE
# An added flop takes the clock net and scan enable net of the nearest flop
# that synthesis clocks straight from the same clock port: a leaf of the
# existing tree, which needs no new branch.
proc eco_distance {inst other} {
    lassign [eco_inst_center $inst] x0 y0
    lassign [eco_inst_center $other] x1 y1
    expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

proc eco_clock_flops {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    foreach entry $::eco_flops {
        lassign $entry inst clock peers
        set best ""
        foreach name $peers {
            set peer [$block findInst $name]
            if {$peer eq "NULL"} continue
            set distance [eco_distance $inst $peer]
            if {$best eq "" || $distance < $best_distance} {
                set best $peer
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco: no flop of $clock to take a clock leaf from"
        }
        set leaf [[$best findITerm CLK] getNet]
        set enable [[$best findITerm SE] getNet]
        eco_connect $inst CLK $leaf
        eco_connect $inst SE $enable
        puts [format "eco: %s clocked from %s (driver %s), beside %s at %.1f um" [$inst getName] [$leaf getName] \
            [[net_driver $leaf] getName] [$best getName] [expr {double($best_distance) / $units}]]
    }
}

# SCAN
# Chains of one clock, as {name length flops}, where flops are the top's
# flops that a new flop may be put between.
proc eco_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $::first_top_chain} {incr chain} {
        set tile [$block findInst "u_tile_[expr {$chain / 4}]"]
        set bit [expr {$chain % 4}]
        set flops [net_chain_flops [[$tile findITerm "scan_out\[$bit\]"] getNet]]
        lappend chains [list $chain [expr {[lindex $::tile_chain_lengths $bit] + [llength $flops]}] $flops]
    }
    for {set chain $::first_top_chain} {$chain <= $::fabric_chain} {incr chain} {
        set flops [chain_flops "scan_in\[$chain\]"]
        lappend chains [list $chain [llength $flops] $flops]
    }
    return $chains
}

# A flop goes between two neighbours A and B of a chain: A's output drives
# its scan input, and B's scan input leaves its old net for the flop's output.
# The net that B's scan input leaves is returned for the dead-logic sweep.
proc eco_stitch_flops {} {
    set chains [eco_chains]
    foreach chain $chains {
        lassign $chain number length flops
        puts "eco: chain $number ([clock_source [lindex $flops 0]]) holds $length flops before the ECO"
    }
    set orphans {}
    foreach entry $::eco_flops {
        lassign $entry inst clock
        set shortest [tcl::mathfunc::min {*}[lmap chain $chains {
            if {[clock_source [lindex $chain 2 0]] ne $clock} continue
            lindex $chain 1
        }]]
        set best ""
        foreach chain $chains {
            lassign $chain number length flops
            if {$length != $shortest} continue
            if {[clock_source [lindex $flops 0]] ne $clock} continue
            for {set index 0} {$index + 1 < [llength $flops]} {incr index} {
                set before [lindex $flops $index]
                set after [lindex $flops [expr {$index + 1}]]
                set cost [expr {[eco_distance $inst $before] + [eco_distance $inst $after] - [eco_distance $before $after]}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $number $before $after]
                    set best_cost $cost
                }
            }
        }
        if {$best eq ""} {
            error "eco: no chain of $clock is left for [$inst getName]"
        }
        lassign $best number before after
        set chains [lmap chain $chains {
            lassign $chain chain_number length flops
            if {$chain_number == $number} {
                set index [lsearch -exact $flops $before]
                set chain [list $number [expr {$length + 1}] [linsert $flops [expr {$index + 1}] $inst]]
            }
            set chain
        }]
        set scan_in [$after findITerm SI]
        set old [$scan_in getNet]
        $scan_in disconnect
        lappend orphans $old
        eco_touch $old
        eco_connect $inst SI [[$before findITerm QN] getNet]
        eco_connect $after SI [[$inst findITerm QN] getNet]
        puts "eco: [$inst getName] joins chain $number between [$before getName] and [$after getName]"
    }
    return $orphans
}

# DEAD LOGIC
# A net that drives nothing goes, with its driving cell when that cell is
# combinational and drives nothing else, back through the cone. The removed
# cells are written out for the frozen check's list.
proc eco_sweep {nets} {
    set removed {}
    set pending $nets
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[catch {$net getName}]} continue
        set loads [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }]
        if {[llength $loads] || [llength [$net getBTerms]]} continue
        set driver [net_driver $net]
        dict unset ::eco_touched [$net getName]
        odb::dbNet_destroy $net
        if {$driver eq ""} continue
        set master [$driver getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} continue
        set others 0
        foreach term [$driver getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                incr others
            }
        }
        if {$others} continue
        set inputs {}
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [$term getNet]
                eco_touch [$term getNet]
            }
        }
        lappend removed [list [$driver getName] [$master getName]]
        odb::dbInst_destroy $driver
        lappend pending {*}$inputs
    }
    return $removed
}

# The touched nets' wires are destroyed and the nets kept to the given
# layers. Returns the number of wires destroyed.
proc eco_destroy_touched_wires {layers} {
    set block [ord::get_db_block]
    set destroyed 0
    foreach name [dict keys $::eco_touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
        set_net_routing -layers $layers [get_nets $name]
    }
    return $destroyed
}

proc eco_write_touched {file} {
    set out [open $file w]
    foreach name [lsort [dict keys $::eco_touched]] {
        if {[[ord::get_db_block] findNet $name] ne "NULL"} {
            puts $out $name
        }
    }
    close $out
}

proc eco_read_touched {file} {
    set in [open $file]
    set names [split [string trim [read $in]] \n]
    close $in
    return $names
}

# REPAIR OF THE TOUCHED NETS
# The flow's hold repair by cost takes only the ends that lie on touched nets,
# so that no other end of the released top is padded. Its choice of ends is
# wrapped, not changed.
proc eco_limit_hold_ends {touched} {
    set ::eco_hold_nets [dict create]
    foreach name $touched {
        dict set ::eco_hold_nets $name 1
    }
    if {[llength [info procs base_hold_missing_ends]] == 0} {
        rename hold_missing_ends base_hold_missing_ends
        proc hold_missing_ends {margin {ports 0}} {
            lmap end [base_hold_missing_ends $margin $ports] {
                set net [get_nets -quiet -of_objects [lindex $end 0]]
                if {$net eq "" || ![dict exists $::eco_hold_nets [get_full_name $net]]} continue
                set end
            }
        }
    }
}

# Ends on touched nets that miss setup or hold, and pins on touched nets over
# their slew limit, as report lines.
proc eco_report_touched {touched file} {
    set names [dict create]
    foreach name $touched {
        dict set names $name 1
    }
    set out [open $file w]
    set setup_worst ""
    set hold_worst ""
    foreach name $touched {
        set net [get_nets -quiet $name]
        if {$net eq ""} continue
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            foreach {kind property} {setup slack_max hold slack_min} {
                set slack [get_property $pin $property]
                if {$slack eq "" || $slack eq "INF" || $slack > 1e20} continue
                if {$kind eq "setup" && ($setup_worst eq "" || $slack < $setup_worst)} {
                    set setup_worst $slack
                    set setup_pin [get_full_name $pin]
                }
                if {$kind eq "hold" && ($hold_worst eq "" || $slack < $hold_worst)} {
                    set hold_worst $slack
                    set hold_pin [get_full_name $pin]
                }
            }
        }
    }
    if {$setup_worst ne ""} {
        puts $out [format "touched setup worst %.1f ps at %s" $setup_worst $setup_pin]
    }
    if {$hold_worst ne ""} {
        puts $out [format "touched hold worst %.1f ps at %s" $hold_worst $hold_pin]
    }
    close $out
    set in [open $file]
    puts [read $in]
    close $in
}

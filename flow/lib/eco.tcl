# FUNCTIONAL ECO
# The edit list (scripts/eco_cones.py) gives the cone cells of the changed and
# added registers, with each cone's boundary named by register, port or
# output port. Nets whose pins change are gathered in eco_touched, so that
# only their wires are drawn again and only their ends are repaired.
set eco_touched [dict create]

proc eco_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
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
# An added flop is held at the median of the cells and ports that its D cone
# reads. The cone's cells start at their flop and then go, round by round, to
# the median (in x and in y) of the pins that they connect to, new cells
# taken where the round before put them. A gate between far inputs and a
# near load so settles between them, towards the load, and the cone forms a
# tree that gathers at its flop, where a mean would stretch each net of it
# across the die.
proc eco_inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# An added flop behind a clock gate is held beside the gate's register
# nearest to the median of the existing cells and ports that its D cone
# reads, so that its clock leaf lies beside it. Other added flops are held so
# only if eco_anchor_free_flops is 1; else they go where their nets pull
# them, like the cone cells.
proc eco_cone_sources {flop new} {
    set points {}
    set seen [dict create]
    set pending [list $flop]
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            set pin [[$term getMTerm] getName]
            if {$inst eq $flop && $pin ne "D"} continue
            set net [$term getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set driver [net_driver $net]
            if {$driver ne "" && [dict exists $new [$driver getName]]} {
                if {![[$driver getMaster] isSequential]} {
                    lappend pending $driver
                }
            } elseif {$driver ne ""} {
                lappend points [eco_inst_center $driver]
            } else {
                foreach port [$net getBTerms] {
                    lassign [$port getFirstPinLocation] found x y
                    if {$found} {
                        lappend points [list $x $y]
                    }
                }
            }
        }
    }
    return $points
}

proc eco_cone_cells {flop new} {
    set cells {}
    set seen [dict create]
    set pending [list $flop]
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            if {$inst eq $flop && [[$term getMTerm] getName] ne "D"} continue
            set driver [net_driver [$term getNet]]
            if {$driver eq "" || ![dict exists $new [$driver getName]] || [dict exists $seen [$driver getName]]} continue
            if {[[$driver getMaster] isSequential]} continue
            dict set seen [$driver getName] 1
            lappend cells $driver
            lappend pending $driver
        }
    }
    return $cells
}

proc eco_median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

proc eco_spread {added rounds} {
    set new [dict create]
    foreach inst $added {
        dict set new [$inst getName] 1
    }
    set spot [dict create]
    set anchored [dict create]
    foreach inst $added {
        if {![[$inst getMaster] isSequential]} continue
        set gated 0
        foreach entry $::eco_flops {
            if {[lindex $entry 0] eq $inst && [string match gate_* [lindex $entry 1]]} {
                set gated 1
            }
        }
        if {!$gated && !$::eco_anchor_free_flops} continue
        set points [eco_cone_sources $inst $new]
        set peers {}
        foreach entry $::eco_flops {
            lassign $entry flop clock names
            if {$flop eq $inst && [string match gate_* $clock]} {
                set peers $names
            }
        }
        if {![llength $points]} {
            # A cone of new cells alone: the gate's registers stand for it.
            foreach name $peers {
                set peer [[ord::get_db_block] findInst $name]
                if {$peer ne "NULL"} {
                    lappend points [eco_inst_center $peer]
                }
            }
        }
        if {![llength $points]} continue
        set x [eco_median [lmap point $points { lindex $point 0 }]]
        set y [eco_median [lmap point $points { lindex $point 1 }]]
        # A flop behind a clock gate goes beside the gate's register nearest
        # to that point, so that its clock leaf lies beside it.
        foreach entry $::eco_flops {
            lassign $entry flop clock peers
            if {$flop ne $inst || ![string match gate_* $clock]} continue
            set best ""
            foreach name $peers {
                set peer [[ord::get_db_block] findInst $name]
                if {$peer eq "NULL"} continue
                lassign [eco_inst_center $peer] px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set near [list $px $py]
                }
            }
            if {$best ne ""} {
                lassign $near x y
            }
        }
        dict set spot [$inst getName] [list $x $y]
        dict set anchored [$inst getName] 1
        puts [format "eco: %s held at the median of %d cone sources, (%.1f, %.1f) um" [$inst getName] [llength $points] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        foreach cell [eco_cone_cells $inst $new] {
            if {![dict exists $spot [$cell getName]]} {
                dict set spot [$cell getName] [list $x $y]
            }
        }
    }
    for {set round 0} {$round <= $rounds} {incr round} {
        set moved 0
        foreach inst $added {
            if {[dict exists $anchored [$inst getName]]} continue
            set points {}
            set nets_seen [dict create]
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {[dict exists $nets_seen [$net getName]]} continue
                dict set nets_seen [$net getName] 1
                # One point a net: its driver for an input, the median of
                # its loads for an output. A released net of many loads (a
                # reset) reaches everywhere and does not pull.
                if {[$term isInputSignal]} {
                    if {[llength [$net getITerms]] > $::eco_spread_fanout} {
                        set driver [net_driver $net]
                        if {$driver ne "" && ![dict exists $new [$driver getName]]} continue
                    }
                    set others [lmap other [$net getITerms] { if {![$other isOutputSignal]} continue; set other }]
                } else {
                    set others [lmap other [$net getITerms] { if {![$other isInputSignal]} continue; set other }]
                }
                set net_points {}
                foreach other $others {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    set other_name [$other_inst getName]
                    if {[dict exists $new $other_name]} {
                        if {![dict exists $spot $other_name]} continue
                        lappend net_points [dict get $spot $other_name]
                    } else {
                        lassign [$other getAvgXY] found x y
                        if {!$found} {
                            lassign [eco_inst_center $other_inst] x y
                        }
                        lappend net_points [list $x $y]
                    }
                }
                foreach port [$net getBTerms] {
                    lassign [$port getFirstPinLocation] found x y
                    if {$found} {
                        lappend net_points [list $x $y]
                    }
                }
                if {[llength $net_points]} {
                    lappend points [list [eco_median [lmap point $net_points { lindex $point 0 }]] \
                        [eco_median [lmap point $net_points { lindex $point 1 }]]]
                }
            }
            if {![llength $points]} continue
            # The point, among those of its nets, nearest to all the others:
            # a cone's cells so stand at their inputs across the whole width
            # of a crowded strip, instead of all at the strip's middle.
            set best ""
            foreach candidate $points {
                lassign $candidate cx cy
                set cost 0
                foreach point $points {
                    lassign $point px py
                    set cost [expr {$cost + abs($px - $cx) + abs($py - $cy)}]
                }
                if {$best eq "" || $cost < $best_cost} {
                    set best $candidate
                    set best_cost $cost
                }
            }
            set name [$inst getName]
            if {![dict exists $spot $name] || [dict get $spot $name] ne $best} {
                incr moved
            }
            dict set spot $name $best
        }
        if {!$moved} break
    }
    puts "eco: new cells spread in $round rounds"
    foreach inst $added {
        if {![dict exists $spot [$inst getName]]} {
            error "eco: [$inst getName] connects to nothing placed"
        }
        lassign [dict get $spot [$inst getName]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Legalization moves only the cells that the start database did not hold.
proc eco_record_start {} {
    set ::eco_start_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_start_cells [$inst getName] 1
    }
}

proc eco_write_new_cells {file} {
    set out [open $file w]
    foreach inst [eco_new_cells] {
        puts $out [$inst getName]
    }
    close $out
}

# In a later stage, every cell but those that the ECO added counts as a
# start cell.
proc eco_read_start {file} {
    set in [open $file]
    set added [dict create]
    foreach name [split [string trim [read $in]] \n] {
        dict set added $name 1
    }
    close $in
    set ::eco_start_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $added [$inst getName]]} {
            dict set ::eco_start_cells [$inst getName] 1
        }
    }
}

proc eco_new_cells {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::eco_start_cells [$inst getName]]} continue
        set inst
    }
}

proc eco_legalize {max_displacement} {
    detailed_placement -max_displacement $max_displacement
}

# Every start cell stays locked through a stage, through the router's edit
# session too, which otherwise moved a start buffer by one site on one
# layout; eco_unlock_start gives them back their status before the database
# is saved.
proc eco_lock_start {} {
    set ::eco_locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::eco_start_cells [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend ::eco_locked [$inst getName]
            $inst setPlacementStatus LOCKED
        }
    }
}

# Cells that the stage removed are passed over.
proc eco_unlock_start {} {
    set block [ord::get_db_block]
    foreach name $::eco_locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# REPAIR ON THE TOUCHED NETS
# The repairs may change only what the ECO brought in: every start cell and
# every untouched net is held (dont_touch) while they run, and set free again
# after, as it was.
proc eco_hold_start {} {
    set block [ord::get_db_block]
    set ::eco_held_before [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $::eco_start_cells [$inst getName]]} continue
        if {[$inst isDoNotTouch]} {
            dict set ::eco_held_before inst:[$inst getName] 1
        }
        $inst setDoNotTouch 1
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            dict set ::eco_held_before net:[$net getName] 1
            continue
        }
        if {![dict exists $::eco_touched [$net getName]] && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 1
        }
    }
}

proc eco_free_start {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $::eco_start_cells [$inst getName]] && ![dict exists $::eco_held_before inst:[$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $::eco_held_before net:[$net getName]]} {
            $net setDoNotTouch 0
        }
    }
}

# Nets of cells that the repairs added count as touched.
proc eco_touch_new_cells {} {
    foreach inst [eco_new_cells] {
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] || [$term isOutputSignal]} {
                eco_touch [$term getNet]
            }
        }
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
        set inst [lindex $entry 0]
        set clock [clock_source $inst]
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

# The touched nets keep to the given layers when they are routed again.
proc eco_keep_layers {layers} {
    set block [ord::get_db_block]
    set kept 0
    foreach name [dict keys $::eco_touched] {
        if {[$block findNet $name] eq "NULL"} continue
        set_net_routing -layers $layers [get_nets $name]
        incr kept
    }
    puts "eco: $kept touched nets kept to $layers"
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

# ISOLATION
# Where a released register gains new loads further than max_distance um
# away, the new loads hang on one buffer beside the register, so that the
# register's own paths (the result ports among them) keep nearly their load.
# Returns the new buffers.
proc eco_isolate {added buffer max_distance} {
    set added [concat $added]
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set new [dict create]
    foreach inst $added {
        dict set new [$inst getName] 1
    }
    set buffers {}
    foreach name [lsort [dict keys $::eco_touched]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "" || [dict exists $new [$driver getName]] || ![[$driver getMaster] isSequential]} continue
        lassign [eco_inst_center $driver] x0 y0
        set pins {}
        set far 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal] || ![dict exists $new [[$term getInst] getName]]} continue
            lassign [eco_inst_center [$term getInst]] x1 y1
            if {abs($x1 - $x0) + abs($y1 - $y0) > $max_distance * $units} {
                set far 1
            }
            lappend pins [get_pins [string map {[ \\[ ] \\]} [[$term getInst] getName]]/[[$term getMTerm] getName]]
        }
        if {!$far} continue
        set inst [insert_buffer -load_pins $pins -buffer_cell $buffer \
            -location [list [expr {double($x0) / $units}] [expr {double($y0) / $units}]] \
            -buffer_name eco1_isolation -net_name eco1_isolation]
        set buffer_inst [$block findInst [get_full_name $inst]]
        foreach term [$buffer_inst getITerms] {
            eco_touch [$term getNet]
        }
        lappend buffers $buffer_inst
    }
    puts "eco: [llength $buffers] isolation buffers beside released registers"
    return $buffers
}

# TAPS ON BUFFER TREES
# A released signal of many loads reaches them through a tree of buffers
# (the core reset, say). A new input pin that the edit list joined to the
# root of a tree of at least eco_tree_nets nets is moved to the net of that
# tree, root included, with the driver or load nearest to the new cell, so
# that it takes the signal where it already is. Nets into blocks or ports are
# left out, so that no tile input or port gains a load.
proc eco_tree_nets {net} {
    set nets [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || ![dict exists $::eco_start_cells [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [$output isDoNotTouch] || [llength [$output getBTerms]]} continue
            set blocks 0
            foreach load [$output getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} {
                    incr blocks
                }
            }
            if {$blocks} continue
            lappend nets $output
            lappend pending $output
        }
    }
    return $nets
}

proc eco_net_distance {net x y} {
    set best ""
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![dict exists $::eco_start_cells [$inst getName]]} continue
        lassign [eco_inst_center $inst] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc eco_retap {added} {
    set moved 0
    set trees [dict create]
    foreach inst $added {
        lassign [eco_inst_center $inst] x y
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            set net [$term getNet]
            if {$net eq "NULL"} continue
            set driver [net_driver $net]
            if {$driver eq "" || ![dict exists $::eco_start_cells [$driver getName]]} continue
            if {![dict exists $trees [$net getName]]} {
                dict set trees [$net getName] [eco_tree_nets $net]
            }
            set nets [dict get $trees [$net getName]]
            if {[llength $nets] < $::eco_tree_nets} continue
            set best $net
            set best_distance [eco_net_distance $net $x $y]
            foreach candidate $nets {
                set distance [eco_net_distance $candidate $x $y]
                if {$distance ne "" && ($best_distance eq "" || $distance < $best_distance)} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            if {$best ne $net} {
                $term disconnect
                $term connect $best
                eco_touch $best
                incr moved
            }
        }
    }
    puts "eco: $moved new pins moved onto buffer trees of their signals"
}

# Fill cells that the filler placement put in the empty rows beside the tile
# rows, which have no supply rails.
proc remove_level_row_fill {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach row [$block getRows] {
        if {[string match level_row_* [$row getName]]} {
            lappend boxes [$row getBBox]
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    puts "eco: $removed fill cells taken out of the empty rows beside the tile rows"
}

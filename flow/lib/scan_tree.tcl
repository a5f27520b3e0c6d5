# CHAINS BY CLOCK TREE
# Once the tree is built, the chains of one clock are stitched again in the
# order of a walk down that clock's tree, so that neighbours on a chain share
# their clock path down to a leaf or a branch near it. Derates count only on
# the part of two clock paths that is not shared, and on flops of different
# gates that part starts near the root: stitched by placement alone, such
# pairs took most of the top's hold buffers.
#
# At each net of the tree the branches and flops go latest first, in steps of
# $step ps: within a step, whose clock arrivals differ by less than a flop's
# hold margin, the nearest branch or flop to the chain's last flop comes next,
# so that the chain does not cross a leaf or a gate's region more than once.
# The first and last flop of each chain stay, with their port wiring, and the
# chains keep their lengths.
proc restitch_chains_by_tree {scan_ins scene step} {
    restitch_flops_by_tree $scan_ins [lmap scan_in $scan_ins { chain_flops $scan_in }] $scene $step
}

# The same for chains given as lists of flops in stitched order, named by
# names in the messages.
proc restitch_flops_by_tree {names chains scene step} {
    set ends {}
    foreach flops $chains {
        lappend ends [lindex $flops 0] [lindex $flops end]
    }
    set clock [clock_source [lindex $ends 0]]
    set root [[[ord::get_db_block] findBTerm $clock] getNet]
    set arrivals [dict create]
    foreach flops $chains {
        foreach inst $flops {
            dict set arrivals $inst [clock_pin_arrival $inst $scene]
        }
    }
    set node [tree_node $root $arrivals]
    if {$node eq ""} {
        error "scan: the tree of $clock reaches none of the chain flops"
    }
    lassign [[lindex $ends 0] getLocation] x y
    set walk [lindex [tree_order $node $x $y [expr {$step}]] 0]
    set walk [lmap inst $walk { if {$inst in $ends} continue; set inst }]
    if {[llength $walk] != [dict size $arrivals] - [llength $ends]} {
        error "scan: the walk of $clock reaches [llength $walk] of [expr {[dict size $arrivals] - [llength $ends]}] chain flops"
    }

    set old_nets {}
    set taken 0
    foreach scan_in $names flops $chains {
        set count [expr {[llength $flops] - 2}]
        set order [concat [list [lindex $flops 0]] [lrange $walk $taken [expr {$taken + $count - 1}]] [list [lindex $flops end]]]
        incr taken $count
        set previous [lindex $order 0]
        foreach inst [lrange $order 1 end] {
            set pin [$inst findITerm SI]
            set old [$pin getNet]
            if {$old ne "NULL"} {
                $pin disconnect
                lappend old_nets $old
            }
            $pin connect [pin_net $previous QN]
            set previous $inst
        }
        puts "scan: $scan_in restitched along the tree of $clock, [llength $order] flops"
    }
    foreach net [lsort -unique $old_nets] {
        remove_unloaded_net $net
    }
}

# The part of a clock tree behind a net that reaches chain flops, through
# buffers, inverters and clock gates, as {arrival x y count children}: a
# flop's arrival and location with children {flop inst}, or a branch's mean
# arrival and centre with children {tree nodes}. Empty when no chain flop is
# behind the net.
proc tree_node {net arrivals} {
    set children {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[dict exists $arrivals $inst] && $pin eq "CLK"} {
            lassign [$inst getLocation] x y
            lappend children [list [dict get $arrivals $inst] $x $y 1 [list flop $inst]]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            set child [tree_node [[$inst findITerm GCLK] getNet] $arrivals]
            if {$child ne ""} { lappend children $child }
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set child [tree_node [[$inst findITerm Y] getNet] $arrivals]
            if {$child ne ""} { lappend children $child }
        }
    }
    if {![llength $children]} {
        return ""
    }
    set count 0
    set arrival 0.0
    set x 0.0
    set y 0.0
    foreach child $children {
        lassign $child child_arrival child_x child_y child_count
        incr count $child_count
        set arrival [expr {$arrival + $child_arrival * $child_count}]
        set x [expr {$x + $child_x * $child_count}]
        set y [expr {$y + $child_y * $child_count}]
    }
    list [expr {$arrival / $count}] [expr {$x / $count}] [expr {$y / $count}] $count [list tree $children]
}

# {flops x y}: the flops of a node in chain order from a chain that ends at
# (x, y), and where the chain ends after them.
proc tree_order {node x y step} {
    lassign [lindex $node 4] kind payload
    if {$kind eq "flop"} {
        return [list [list $payload] [lindex $node 1] [lindex $node 2]]
    }
    set flops {}
    set pending [lsort -real -decreasing -index 0 $payload]
    while {[llength $pending]} {
        # The step: every child within $step ps of the latest one left.
        set latest [lindex $pending 0 0]
        set in_step {}
        set rest {}
        foreach child $pending {
            if {$latest - [lindex $child 0] < $step} { lappend in_step $child } else { lappend rest $child }
        }
        while {[llength $in_step]} {
            set best 0
            set best_distance 1e30
            set index 0
            foreach child $in_step {
                set distance [expr {abs([lindex $child 1] - $x) + abs([lindex $child 2] - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [tree_order [lindex $in_step $best] $x $y $step] child_flops x y
            lappend flops {*}$child_flops
            set in_step [lreplace $in_step $best $best]
        }
        set pending $rest
    }
    list $flops $x $y
}
# Flops of a chain in stitched order, through any buffers, delay cells and inverters
# between a flop and the next one's scan input (repair may put an inverter
# pair behind an output that the next scan input shares with logic).
proc chain_flops {scan_in} {
    net_chain_flops [port_net $scan_in]
}

# Flops of a chain from a net on, up to a port or a tile's scan input.
proc net_chain_flops {net} {
    set flops {}
    set inst [next_scan_flop $net]
    while {$inst ne ""} {
        lappend flops $inst
        set inst [next_scan_flop [[$inst findITerm QN] getNet]]
    }
    return $flops
}

proc next_scan_flop {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] > 1} {
        error "scan: a flop reaches [llength $found] scan inputs: [lmap inst $found { $inst getName }]"
    }
    return [lindex $found 0]
}

# Late arrival of the rising edge at a flop's clock pin, in ps, at one scene.
proc clock_pin_arrival {inst scene} {
    set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "scan: no clock arrival at [$inst getName]/CLK"
    }
    return $late
}

# LONG HOPS
# A hop longer than $length um gets a buffer beside the flop that launches it,
# so that the flop's functional net carries one buffer pin rather than the
# long scan wire. The walk joins branches that can lie far apart, and one such
# wire on a critical flop sets the worst slack, to which the sizers then trade
# down the slack of other paths.
proc buffer_long_scan_hops {scan_ins length cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set units [$block getDbUnitsPerMicron]
    set count 0
    foreach scan_in $scan_ins {
        set flops [chain_flops $scan_in]
        foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
            lassign [$previous getLocation] x y
            lassign [$next getLocation] next_x next_y
            if {abs($next_x - $x) + abs($next_y - $y) <= $length * $units} continue
            set output [[$previous findITerm QN] getNet]
            set input [$next findITerm SI]
            if {[$input getNet] ne $output} continue

            set name scan_hop_$count
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            $input disconnect
            $input connect $net
            [$buffer findITerm A] connect $output
            [$buffer findITerm Y] connect $net
            incr count
        }
    }
    puts "scan: $count hops over $length um buffered"
}

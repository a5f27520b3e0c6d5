# Clock pins of a macro master, taken off their nets before the clock tree is
# built. Returns {instance net} pairs for join_clock_pins.
proc detach_clock_pins {master_name pin_name} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set term [$inst findITerm $pin_name]
        set net [$term getNet]
        if {$net eq "NULL"} continue
        lappend detached [list $inst $net]
        $term disconnect
    }
    puts "clock: [llength $detached] $master_name/$pin_name pins taken off their nets"
    return $detached
}

# Each detached pin gets a buffer of its own beside it, fed from the net that
# feeds the leaf of its own net's register tree nearest to it. It keeps its
# clock and its gating, is clocked with the registers around it, and loads
# no leaf with its wire.
proc join_clock_pins {detached pin_name buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    foreach pair $detached {
        lassign $pair inst root
        set term [$inst findITerm $pin_name]
        lassign [$term getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        set best ""
        set best_distance 0
        foreach net [register_leaves $root] {
            lassign [[net_driver $net] getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        set feed $root
        if {$best ne "" && [net_driver $best] ne ""} {
            set feed [[[net_driver $best] findITerm A] getNet]
        }
        set name "[$inst getName]_$pin_name"
        set tap [odb::dbInst_create $block $master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$tap findITerm A] connect $feed
        [$tap findITerm Y] connect $net
        $term connect $net
        $tap setLocation [expr {int($x)}] [expr {int($y)}]
        $tap setPlacementStatus PLACED
        puts [format "clock: %s/%s joins %s through %s" [$inst getName] $pin_name [$feed getName] [$tap getName]]
    }
}

# Nets behind a root net, through buffers, that reach register clock pins.
proc register_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $master] && [[$term getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers && [net_driver $net] ne ""} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Buffers at the root of a clock, after its port, until the mean arrival at
# its registers comes within half a buffer of the reference clock's at the
# slow corner.
proc balance_clock_root {clock reference buffer} {
    set block [ord::get_db_block]
    set port [$block findBTerm $clock]
    set net [$port getNet]
    set box [[lindex [$port getBPins] 0] getBBox]
    set units [$block getDbUnitsPerMicron]
    set location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units - 1.0}]]
    set target [mean_clock_arrival $reference SS]
    set step 0.0
    for {set count 0} {$count < 60} {incr count} {
        set gap [expr {$target - [mean_clock_arrival $clock SS]}]
        if {$gap < $step / 2} break
        set before [expr {$target - $gap}]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer -location $location \
            -buffer_name ${clock}_delay -net_name ${clock}_delay
        estimate_parasitics -placement
        set step [expr {[mean_clock_arrival $clock SS] - $before}]
    }
    puts [format "clock: %d buffers at the root of %s, mean arrival %.1f against %.1f of %s" \
        $count $clock [mean_clock_arrival $clock SS] $target $reference]
}

# Latency and skew of each clock, and the arrival at each block's clock pin.
proc report_clock_trees {stage} {
    set out $::build_dir/reports/$stage.clock.rpt
    set lines {}
    foreach clock {clk_core clk_fabric} {
        foreach corner {SS FF} {
            lappend lines [format "%s %s mean arrival at registers %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            if {![$term isClocked] && [[$term getMTerm] getName] ni {clk clk_core}} continue
            set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
            with_output_to_variable text { report_arrival -scene SS -digits 1 $pin }
            regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
            if {[info exists late]} {
                lappend lines [format "%s/%s arrival at SS %s to %s ps" [$inst getName] [[$term getMTerm] getName] $early $late]
                unset late
            }
        }
    }
    set summary [join $lines \n]
    puts $summary
    set file [open $out w]
    puts $file $summary
    close $file
    report_clock_latency -include_internal_latency -digits 1 >> $out
    report_clock_skew -digits 1 >> $out
    report_clock_skew -hold -digits 1 >> $out
}

# FAR SINKS OF CLOCK GATES
# The tree builder ends at each clock gate, and the gate drives its own
# registers without a buffer. Where the placer has left one of them far from
# its gate, the wire to it can take that net's clock slew over its limit.
# Every gate whose register clock pins see a slew over slew_target (ps, at the
# slow corner, on the parasitics of the session) has its registers that lie
# more than max_distance um away moved beside it, for legalization to place.
# Wires already drawn on their nets are removed, for the router to draw again.
# Returns the moved instances.
proc gather_far_gate_sinks {gate_pattern slew_target max_distance} {
    set block [ord::get_db_block]
    set limit [expr {$max_distance * [$block getDbUnitsPerMicron]}]
    set moved {}
    foreach gate [$block getInsts] {
        if {![string match $gate_pattern [[$gate getMaster] getName]]} continue
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set worst 0
        set sinks {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[[$term getMTerm] getName] ne "CLK" || [string match $gate_pattern [[$inst getMaster] getName]]} continue
            set slew [get_property [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK] slew_max]
            set worst [expr {max($worst, $slew)}]
            lappend sinks $inst
        }
        if {$worst <= $slew_target} continue
        lassign [$gate getLocation] gx gy
        foreach inst $sinks {
            lassign [$inst getLocation] x y
            if {abs($x - $gx) + abs($y - $gy) <= $limit} continue
            foreach term [$inst getITerms] {
                set wired [$term getNet]
                if {$wired ne "NULL" && [$wired getWire] ne "NULL" && ![$wired isSpecial]} {
                    odb::dbWire_destroy [$wired getWire]
                }
            }
            $inst setLocation $gx $gy
            $inst setPlacementStatus PLACED
            lappend moved $inst
            puts [format "clock: %s (slew %.1f ps on %s) moved %.1f um to its gate %s" [$inst getName] $worst \
                [$net getName] [expr {(abs($x - $gx) + abs($y - $gy)) / double([$block getDbUnitsPerMicron])}] \
                [$gate getName]]
        }
    }
    puts "clock: [llength $moved] registers moved beside their clock gates"
    return $moved
}

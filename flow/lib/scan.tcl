# ASAP7 has no scan insertion of its own that works, so flops are swapped and
# stitched here on the database. SDFH and SDFL give only QN, like the DFFHQN and
# DFFLQN that they replace, so every chain inverts at each flop.

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

# SWAP
proc swap_scan_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $scan_enable]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge size flavour]} continue
        set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} {
            error "no scan twin for [$inst getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    foreach inst [$block getInsts] {
        if {[regexp {^DFF} [[$inst getMaster] getName]]} {
            error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        }
    }
    puts "scan: $swapped flops swapped"
    return $swapped
}

# TEST ENABLE
# Synthesis ties the test enable of the clock gates that it infers low. Each of
# them takes scan_en | test_mode instead, so that every gate opens in test.
proc connect_test_enable {scan_enable test_mode} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set test_enable [odb::dbNet_create $block scan_test_enable]
    set gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_L] scan_test_enable_or]
    [$gate findITerm A] connect [port_net $scan_enable]
    [$gate findITerm B] connect [port_net $test_mode]
    [$gate findITerm Y] connect $test_enable
    set connected 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SE]
        set tie [tie_low_driver [$pin getNet]]
        if {$tie eq ""} continue
        $pin disconnect
        $pin connect $test_enable
        incr connected
        remove_unloaded_tie $tie
    }
    puts "scan: $connected inferred clock gates take scan_test_enable"
    return $connected
}

proc tie_low_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match TIELO* [[[$term getInst] getMaster] getName]]} {
            return [$term getInst]
        }
    }
    return ""
}

proc remove_unloaded_tie {tie} {
    set net [[$tie findITerm L] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# CHAINS
# Flops are cut into as many upright strips as there are chains, with equal
# counts. Each chain runs down the west half of its strip and back up the east
# half, so that both ends lie near the pin edge given by from_top.
proc order_chains {flops chain_count from_top} {
    set placed [lmap inst $flops { list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst }]
    set placed [lsort -integer -index 0 $placed]
    set total [llength $placed]
    set band [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $placed $first $last]
        set middle [expr {[llength $strip] / 2}]
        set down [serpentine [lrange $strip 0 [expr {$middle - 1}]] $band [expr {$from_top ? "decreasing" : "increasing"}]]
        set up [serpentine [lrange $strip $middle end] $band [expr {$from_top ? "increasing" : "decreasing"}]]
        lappend chains [concat $down $up]
    }
    return $chains
}

proc serpentine {placed band direction} {
    set keyed {}
    foreach entry $placed {
        lassign $entry x y inst
        set row [expr {$y / $band}]
        set across [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $across $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -$direction -index 0 $keyed]
    return [lmap entry $keyed { lindex $entry 2 }]
}

proc stitch_chain {scan_in scan_out flops} {
    set block [ord::get_db_block]
    set previous [port_net $scan_in]
    foreach inst $flops {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $previous
        set previous [pin_net $inst QN]
    }
    set port [$block findBTerm $scan_out]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        set tie [tie_low_driver $old]
        if {$tie ne ""} {
            remove_unloaded_tie $tie
        } elseif {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $port connect $previous
    puts "scan: $scan_in -> [llength $flops] flops -> $scan_out"
}

proc scan_flops {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set inst
    }
}

# The clock port that reaches a flop, through clock gates, buffers and
# inverters.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

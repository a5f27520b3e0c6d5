source [file join [file dirname [info script]] setup.tcl]
open_stage 2_scan $sdc $macro_libs
set_routing_layers -signal $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set tile [lindex [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne "besra_tile"} continue; set inst }] 0]
set tile_height [expr {double([[$tile getMaster] getHeight]) / $units}]
set margin_edge [expr {$margin_edge_rows * $row_height}]
set band_bottom [expr {$margin_edge + $tile_height}]
set band_top [expr {$band_bottom + $band_rows * $row_height}]

# Port buffers in the base flavour; SLVT stays for paths that need it. Later
# repairs keep them.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
set_opt_config -keep_port_buffers 1

# PORT REGISTERS
# Each register that a port reaches through buffers and inverters alone is
# kept in a strip along that port's edge: the stream registers at the ends of
# the band, fill and AXI4-Lite under the north edge, results over the south.
proc is_register {inst} {
    string match SDF* [[$inst getMaster] getName]
}
proc is_repeater {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}
proc registers_behind {net direction} {
    set found {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {$direction eq "in" && [$term isInputSignal]} {
            if {[is_register $inst] && [[$term getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                lappend found {*}[registers_behind [[$inst findITerm Y] getNet] in]
            }
        } elseif {$direction eq "out" && [$term isOutputSignal]} {
            if {[is_register $inst]} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                lappend found {*}[registers_behind [[$inst findITerm A] getNet] out]
            }
        }
    }
    return $found
}
proc port_registers {ports} {
    set block [ord::get_db_block]
    set registers {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
        foreach inst [registers_behind [$bterm getNet] $direction] {
            dict set registers [$inst getName] $inst
        }
    }
    return $registers
}

# The strip is as deep as its registers need at a third of its area, in whole
# rows or grid steps, so that it takes little room from the rest; at least two
# microns across a band end and four rows along an edge, and never under a bank.
proc keep_near_edge {name registers side} {
    set block [ord::get_db_block]
    set area 0.0
    dict for {inst_name inst} $registers {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::units / $::units}]
    }
    if {![dict size $registers]} {
        return
    }
    set band_height [expr {$::band_top - $::band_bottom}]
    set core_width [expr {$::die_width - 2 * $::core_inset_x}]
    switch $side {
        west {
            set depth [expr {min($::band_west_logic - $::core_inset_x, max(2.16, ceil(3 * $area / $band_height / $::grid_x) * $::grid_x))}]
            set box [list $::core_inset_x $::band_bottom [expr {$::core_inset_x + $depth}] $::band_top]
        }
        east {
            set depth [expr {min($::band_west_logic - $::core_inset_x, max(2.16, ceil(3 * $area / $band_height / $::grid_x) * $::grid_x))}]
            set box [list [expr {$::die_width - $::core_inset_x - $depth}] $::band_bottom [expr {$::die_width - $::core_inset_x}] $::band_top]
        }
        north {
            set depth [expr {max(4 * $::row_height, ceil(3 * $area / $core_width / $::row_height) * $::row_height)}]
            set box [list $::core_inset_x [expr {$::die_height - $::core_inset_y - $depth}] [expr {$::die_width - $::core_inset_x}] [expr {$::die_height - $::core_inset_y}]]
        }
        south {
            set depth [expr {max(4 * $::row_height, ceil(3 * $area / $core_width / $::row_height) * $::row_height)}]
            set box [list $::core_inset_x $::core_inset_y [expr {$::die_width - $::core_inset_x}] [expr {$::core_inset_y + $depth}]]
        }
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::units)} }]
    set group [odb::dbGroup_create $region $name]
    dict for {inst_name inst} $registers {
        $group addInst $inst
    }
    puts [format "port registers: %d in %s, %.1f um2 in a strip %.2f um deep" [dict size $registers] $name $area $depth]
}

set west_ports [concat [bus_bits stream_in_data] stream_in_valid stream_in_credit]
set east_ports [concat [bus_bits stream_out_data] stream_out_valid stream_out_credit]
set north_ports {}
foreach name {fill_data fill_addr fill_valid fill_ready axi_awaddr axi_awvalid axi_awready axi_wdata axi_wstrb axi_wvalid
              axi_wready axi_bresp axi_bvalid axi_bready axi_araddr axi_arvalid axi_arready axi_rdata axi_rresp axi_rvalid axi_rready} {
    lappend north_ports {*}[bus_bits $name]
}
set south_ports [concat [bus_bits result_data] result_valid result_last result_ready]

# The pass register reads the west pins and drives the east pins. It stands
# at the west end beside the local register, which reads the same pins, and
# its outputs cross the macro on M6 and M7 over the tile rows.
set west [port_registers $west_ports]
set east [port_registers $east_ports]
set east [dict filter $east script {name inst} { expr {![dict exists $west $name]} }]
keep_near_edge west_ports $west west
keep_near_edge east_ports $east east
keep_near_edge north_ports [port_registers $north_ports] north
keep_near_edge south_ports [port_registers $south_ports] south

# ROOT CLOCK GATES
# The gate that clocks each tile stands at the centre of the band, where the
# clock trunk ends, in a row of eight ordered as the tile columns.
set roots {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$term getInst] getMaster] getName] eq "besra_tile"} {
            lappend roots [list [regsub -all {[^0-9]} [[$term getInst] getName] ""] $inst]
        }
    }
}
if {[llength $roots] != 8} {
    error "expected 8 root clock gates, found [llength $roots]"
}
set gate_width [expr {double([[[lindex $roots 0 1] getMaster] getWidth]) / $units}]
set centre_y [expr {round(($band_bottom + $band_top) / 2 / $row_height) * $row_height}]
set x [expr {$die_width / 2 - 4 * ($gate_width + 0.216)}]
foreach entry [lsort -integer -index 0 $roots] {
    set inst [lindex $entry 1]
    $inst setLocation [expr {round(round($x / 0.054) * 0.054 * $units)}] [expr {round($centre_y * $units)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $gate_width + 0.216}]
}

# GLOBAL PLACEMENT
# The placer's own repair passes are left out: on the top they strung the pass
# bus through the far corners of the band, and repair follows placement here.
global_placement -timing_driven -density 0.6 -keep_resize_below_overflow 0

# SPARE CELLS
# Placed in free sites once the cells are legal, before the chains are
# stitched, so that the spare flops join them.
detailed_placement
set tile_top [expr {$band_top + $tile_height}]
place_spares [list band [list $core_inset_x $band_bottom [expr {$die_width - $core_inset_x}] $band_top] \
                   north [list $core_inset_x $tile_top [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]] \
                   south [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] $margin_edge]] \
    $spare_reach $spare_gates $spare_flops $spare_tie scan_en $spare_dense $spare_dense_count

# SCAN CHAINS
# The 32 tile chains and chains 32 to 38 share the clk_core flops so that
# their lengths differ by a flop at most, the spare flops going first to the
# top's own chains. Each tile chain gets its segment from the clk_core flops
# nearest the tile's scan_out pin, which lies on the band's edge, so that the
# segment stays in the band's half beside its tile; chains 32 to 38 take the
# rest by location as before, and chain 39 the clk_fabric flops.
set by_clock {}
foreach inst [scan_flops] {
    dict lappend by_clock [clock_source $inst] $inst
}
if {[lsort [dict keys $by_clock]] ne {clk_core clk_fabric}} {
    error "scan flops are clocked from [dict keys $by_clock]"
}
set tiles [lmap index {0 1 2 3 4 5 6 7} { $block findInst u_tile_$index }]
set core_flops [dict get $by_clock clk_core]
set core_chains [expr {4 * [llength $tiles] + $fabric_chain - $first_top_chain}]
set core_total [expr {[llength $core_flops] + [llength $tiles] * [tcl::mathop::+ {*}$tile_chain_lengths]}]
set chain_length [expr {$core_total / $core_chains}]
set spare [expr {$core_total % $core_chains}]
set top_spare [expr {min($spare, $fabric_chain - $first_top_chain)}]
set tile_spare [expr {$spare - $top_spare}]
set segments {}
foreach tile $tiles {
    foreach bit {0 1 2 3} length $tile_chain_lengths {
        set size [expr {$chain_length - $length + ($tile_spare > 0)}]
        incr tile_spare -1
        set pin [[$tile findITerm "scan_out\[$bit\]"] getBBox]
        lappend segments [list $tile $bit $size [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    }
}

# Each segment in turn takes the nearest flop left to its pin, so that
# neighbouring pins split the flops between them evenly.
set taken [dict create]
set nearest {}
foreach segment $segments {
    lassign $segment tile bit size x y
    lappend nearest [lmap entry [lsort -integer -index 0 [lmap inst $core_flops {
        lassign [$inst getLocation] fx fy
        list [expr {abs($fx - $x) + abs($fy - $y)}] $inst
    }]] { lindex $entry 1 }]
}
set members [lrepeat [llength $segments] {}]
set cursors [lrepeat [llength $segments] 0]
set open [llength $segments]
while {$open} {
    set open 0
    for {set index 0} {$index < [llength $segments]} {incr index} {
        if {[llength [lindex $members $index]] >= [lindex $segments $index 2]} continue
        set cursor [lindex $cursors $index]
        while {[dict exists $taken [lindex $nearest $index $cursor]]} {
            incr cursor
        }
        set inst [lindex $nearest $index $cursor]
        dict set taken $inst 1
        lset members $index [concat [lindex $members $index] [list $inst]]
        lset cursors $index [expr {$cursor + 1}]
        incr open
    }
}

# A segment runs from its pin to the flop nearest the last one, and its last
# flop then drives the tile's old scan_out load, the port's buffer.
foreach segment $segments flops $members {
    lassign $segment tile bit size x y
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach inst $flops {
            lassign [$inst getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $flops $best]
        lappend order $inst
        lassign [$inst getLocation] x y
        set flops [lreplace $flops $best $best]
    }
    # A chain may not end on the first stage of a reset synchronizer.
    if {[string match *stage_first* [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    set tile_net [[$tile findITerm "scan_out\[$bit\]"] getNet]
    set loads [lmap term [$tile_net getITerms] { if {![$term isInputSignal]} continue; set term }]
    set ports [$tile_net getBTerms]
    set previous $tile_net
    foreach inst $order {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $previous
        set previous [pin_net $inst QN]
    }
    foreach term [concat $loads $ports] {
        $term disconnect
        $term connect $previous
    }
    puts "scan: [$tile getName] scan_out\[$bit\] -> [llength $order] flops"
}

set rest [lmap inst $core_flops { if {[dict exists $taken $inst]} continue; set inst }]
set chain $first_top_chain
foreach {flops_of_clock count} [list $rest [expr {$fabric_chain - $first_top_chain}] [dict get $by_clock clk_fabric] 1] {
    foreach flops [order_chains $flops_of_clock $count 1] {
        # A chain may not end on the first stage of a reset synchronizer.
        if {[string match *stage_first* [[lindex $flops end] getName]]} {
            set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
        }
        stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $flops
        incr chain
    }
}

# Synthesis drove the unused scan outputs from a tie through a buffer. That
# net keeps the port's name once the port leaves it, and a netlist written
# from the layout would give the port two drivers, so it goes.
for {set chain $first_top_chain} {$chain < $first_top_chain + $top_chains} {incr chain} {
    set old [$block findNet "scan_out\[$chain\]"]
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        remove_unloaded_net $old
    }
}

# STREAM PASS BUS
# The inverter behind each pass register moves beside it and drives the
# crossing to the east pin's buffer, which moves to its pin, on M6 and M7
# with one repeater halfway.
# More repeaters on these layers only slow it, so repair leaves these nets as
# they are; only a wire that the router detours past the slew limit is split
# again, on the same layers, after global routing.
set pass_drivers [stream_pass_drivers]
foreach inst $pass_drivers {
    set register [stream_pass_register $inst]
    $inst swapMaster [$db findMaster $pass_driver]
    $inst setLocation {*}[$register getLocation]
    set net [[$inst findITerm Y] getNet]
    set port_buffer [lindex [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; $term getInst }] 0]
    set pin_box [[lindex [[lindex [[[$port_buffer findITerm Y] getNet] getBTerms] 0] getBPins] 0] getBBox]
    $port_buffer setLocation [expr {[$pin_box xMin] - [[$port_buffer getMaster] getWidth]}] [$pin_box yMin]
    lassign [$inst getLocation] x0 y0
    lassign [$port_buffer getLocation] x1 y1
    set repeater [insert_buffer -net [get_nets [$net getName]] -buffer_cell $pass_repeater \
        -location [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]] \
        -buffer_name pass_repeater -net_name pass_bus]
    foreach pin {A Y} {
        set half [[[$block findInst [get_full_name $repeater]] findITerm $pin] getNet]
        $half setDoNotTouch 1
        set_net_routing -layers $pass_layers [get_nets [$half getName]]
    }
}
puts "stream pass: [llength $pass_drivers] drivers of $pass_driver and repeaters of $pass_repeater on $pass_layers"

# REPAIR AND LEGALIZE
# The root gates were held through global placement; the first legalization
# may now move them by a site or two, off the taps.
foreach entry $roots {
    [lindex $entry 1] setPlacementStatus PLACED
}
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
# Nets across the band and over the tile rows get repeaters every 50 um at
# most, where their wire delay overtakes a buffer's.
# scan_en and test_mode are constants in both modes' constraints, so their
# nets, and the test enable of every clock gate behind them, would keep all
# their loads; they are repaired as free inputs and held again after.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 50 -case_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# The root gates are held again once legal, and stay held in the later
# stages. Setup repair moves cells along late paths and drew them 9 to 20 um
# out of the row towards their tiles, and the tree builder then set each one
# beside its tile.
foreach entry $roots {
    [lindex $entry 1] setPlacementStatus FIRM
}
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
connect_supplies

save_stage 3_place
estimate_parasitics -placement
report_stage 3_place

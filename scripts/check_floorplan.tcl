
set level $::env(CHECK_LEVEL)
set failures 0
set checks 0

proc check {condition message} {
    incr ::checks
    if {![uplevel 1 [list expr $condition]]} {
        puts "FAIL $message"
        incr ::failures
    }
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# SETTINGS
# The flow's own settings for the level, read as the layout scripts read them.
set ::env(FLOW_BUILD) [file dirname $::env(CHECK_DEF)]
set ::env(FLOW_THREADS) 1
source flow/$level/setup.tcl

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

proc layer_number {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# PLACEMENT
set unplaced [lmap inst [$block getInsts] {
    if {[$inst isPlaced]} continue
    $inst getName
}]
check {[llength $unplaced] == 0} "[llength $unplaced] instances are not placed, such as [lindex $unplaced 0]"

set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    return $area
}
set cells [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set inst
}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - [cell_area $macros]}]
set placed_utilization [expr {[cell_area $cells] / $core_area}]

# SYNTHESIZED AREA
set results [open $::env(CHECK_SYNTH)]
set synth_area ""
foreach line [split [read $results] \n] {
    regexp {^area ([0-9.]+)} $line -> synth_area
}
close $results
check {$synth_area ne ""} "no cell area in $::env(CHECK_SYNTH)"

# SCAN CHAINS
# From each scan_in port, through buffers and inverters only, to one scan input
# after another and at last to the scan_out port of the same number.
proc scan_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
            lappend sinks [list flop $inst]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend sinks {*}[scan_sinks [[$inst findITerm Y] getNet]]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
            lappend sinks [list port [$port getName]]
        }
    }
    return $sinks
}

proc trace_chain {scan_in scan_out} {
    set port [[ord::get_db_block] findBTerm $scan_in]
    trace_net $scan_in [$port getNet] $scan_out
}

proc trace_net {scan_in net scan_out} {
    set flops {}
    while 1 {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            check 0 "$scan_in: [llength $sinks] scan loads after [llength $flops] flops"
            return $flops
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} {
            check {$object eq $scan_out} "$scan_in ends at $object, not $scan_out"
            return $flops
        }
        if {$object in $flops} {
            check 0 "$scan_in loops at [$object getName]"
            return $flops
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
}

# Chains of one clock are balanced to a flop; the clock of the first flop
# stands for the chain.
proc check_chains {pairs flops} {
    set lengths {}
    set seen {}
    foreach pair $pairs {
        set chain [trace_chain {*}$pair]
        dict lappend lengths [clock_source [lindex $chain 0]] [llength $chain]
        foreach inst $chain {
            dict incr seen [$inst getName]
        }
    }
    set missing [lmap inst $flops {
        if {[dict exists $seen [$inst getName]]} continue
        $inst getName
    }]
    check {[llength $missing] == 0} "[llength $missing] scan flops are on no chain, such as [lindex $missing 0]"
    dict for {clock counts} $lengths {
        check {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] <= 1} "chain lengths on $clock differ: $counts"
        puts "chains on $clock: $counts"
    }
    return $seen
}

set plain [lmap inst $cells {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    $inst getName
}]
check {[llength $plain] == 0} "[llength $plain] flops have no scan input, such as [lindex $plain 0]"
set scan_flops [lmap inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set inst
}]

# Input pins of cells that a net reaches through buffers, and ports so reached.
proc through_buffers {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend found {*}[through_buffers [[$inst findITerm Y] getNet]]
        } else {
            lappend found $term
        }
    }
    return $found
}
proc through_buffers_to_ports {net} {
    set found [lmap port [$net getBTerms] { if {[$port getIoType] ne "OUTPUT"} continue; set port }]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend found {*}[through_buffers_to_ports [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# PINS
proc pin_boxes {port} {
    set boxes {}
    foreach pin [$port getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    return $boxes
}

proc pin_edge {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

set signal_ports [lmap port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set port
}]
set supply_ports [lmap port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} continue
    set port
}]

proc check_pin_side {port side highest} {
    set boxes [pin_boxes $port]
    if {![llength $boxes]} {
        check 0 "[$port getName] has no pin"
        return
    }
    foreach box $boxes {
        check {[pin_edge $box] eq $side} "[$port getName] lies on the [pin_edge $box] edge, not $side"
        check {[[$box getTechLayer] getRoutingLevel] <= [layer_number $highest]} "[$port getName] is on [[$box getTechLayer] getName], above $highest"
    }
}

# Layers of supply wires longer than a micron; via landings are left out.
proc supply_layers {} {
    set layers {}
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || max([$box getDX], [$box getDY]) <= $micron} continue
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    lsort [dict keys $layers]
}

# LEVELS
if {$level eq "besra_tile"} {
    # Spare cells: clusters by region, the flops of a cluster with their
    # clocks, and all spare cells
    set spare_clusters {core 30}
    set spare_flops {flop_core clk_core}
    set spare_total 270

    # Outline and utilization
    set width [expr {$core_sites * 0.054 + 2 * $margin_side}]
    set height [expr {$core_rows * 0.27 + $margin_bottom + $margin_pins}]
    check {abs([microns [$die dx]] - $width) < 0.001 && abs([microns [$die dy]] - $height) < 0.001} \
        "die is [microns [$die dx]] x [microns [$die dy]] um, the flow sets $width x $height"
    set start [expr {$synth_area / $core_area}]
    puts [format "synthesized cells fill %.1f%% of the core" [expr {100 * $start}]]
    check {$start >= 0.56 && $start <= 0.60} [format "synthesized cells fill %.1f%% of the core, not 58%%" [expr {100 * $start}]]
    check {$placed_utilization <= 0.72} [format "placed cells fill %.1f%% of the core, over 72%%" [expr {100 * $placed_utilization}]]
    check {[llength $macros] == 0} "the tile holds [llength $macros] macros"

    # Pins on the band side, within the tile's layers
    foreach port $signal_ports {
        check_pin_side $port north M5
    }
    foreach port $supply_ports {
        foreach box [pin_boxes $port] {
            check {[[$box getTechLayer] getName] eq $strap_layer} "supply pin [$port getName] on [[$box getTechLayer] getName]"
        }
    }
    check {[supply_layers] eq {M1 M2 M5}} "supply wires on [supply_layers], not M1 M2 M5"
    check {[lindex [split $signal_layers -] 1] eq "M5"} "signal layers $signal_layers reach above M5"

    # Spare cell region: the whole core
    set spare_regions [dict create core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

    # Chains
    set pairs {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend pairs [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    }
    set chained [check_chains $pairs $scan_flops]
} elseif {$level eq "besra_tc"} {
    # Spare cells: clusters by region, the flops of a cluster with their
    # clocks, and all spare cells
    set spare_clusters {band 102 band_dense 7 north 16 south 16 south_dense 6}
    set spare_flops {flop_core clk_core flop_fabric clk_fabric}
    set spare_total 1470

    set die_width [microns [$die dx]]
    set die_height [microns [$die dy]]
    set aspect [expr {$die_width / $die_height}]
    check {$aspect >= 1.2 && $aspect <= 1.4} [format "aspect ratio %.3f is outside 1.2 to 1.4" $aspect]

    # Tiles: four by two, north row flipped, channels of 12 um at most
    set tiles [lmap inst $macros { if {[[$inst getMaster] getName] ne "besra_tile"} continue; set inst }]
    check {[llength $tiles] == 8} "[llength $tiles] tiles, not 8"
    set rows {}
    foreach inst $tiles {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    check {[dict size $rows] == 2} "tiles stand in [dict size $rows] rows, not 2"
    set south_y [tcl::mathfunc::min {*}[dict keys $rows]]
    set north_y [tcl::mathfunc::max {*}[dict keys $rows]]
    set band_bottom [[lindex [dict get $rows $south_y] 0 2] getBBox]
    set band_bottom [$band_bottom yMax]
    set band_top $north_y
    dict for {y row} $rows {
        check {[llength $row] == 4} "a row of [llength $row] tiles"
        set orientation [expr {$y == $north_y ? "MX" : "R0"}]
        set row [lsort -integer -index 0 $row]
        foreach entry $row {
            set inst [lindex $entry 2]
            check {[$inst getOrient] eq $orientation} "[$inst getName] is [$inst getOrient], not $orientation"
        }
        for {set i 1} {$i < [llength $row]} {incr i} {
            set channel [microns [expr {[lindex $row $i 0] - [lindex $row $i-1 1]}]]
            check {$channel >= 9.5 && $channel <= 12.0} [format "channel of %.3f um before %s" $channel [[lindex $row $i 2] getName]]
        }
    }
    set band_height [microns [expr {$band_top - $band_bottom}]]
    check {$band_height >= 55 && $band_height <= 65} [format "band of %.2f um" $band_height]

    # Spare cell regions: the band and the strips outside the tile rows
    set tile_height [[[lindex [dict get $rows $north_y] 0 2] getBBox] getDY]
    set spare_regions [dict create band [list [$core xMin] $band_bottom [$core xMax] $band_top] \
        north [list [$core xMin] [expr {$north_y + $tile_height}] [$core xMax] [$core yMax]] \
        south [list [$core xMin] [$core yMin] [$core xMax] $south_y]]

    # Banks: in the band, pins toward the middle, 10 um of rows on the pin side
    set banks [lmap inst $macros { if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue; set inst }]
    check {[llength $banks] == 8} "[llength $banks] banks, not 8"
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach bank $banks {
        set box [$bank getBBox]
        check {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} "[$bank getName] lies outside the band"
        set west [expr {[$box xMax] <= $middle}]
        check {[$bank getOrient] eq ($west ? "MY" : "R0")} "[$bank getName] is [$bank getOrient]: its pins face away from the band's middle"
        set reach [expr {round(10 * [$block getDbUnitsPerMicron])}]
        set x0 [expr {$west ? [$box xMax] : [$box xMin] - $reach}]
        set x1 [expr {$west ? [$box xMax] + $reach : [$box xMin]}]
        foreach other $macros {
            if {$other eq $bank} continue
            set obox [$other getBBox]
            check {[$obox xMax] <= $x0 || [$obox xMin] >= $x1 || [$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} \
                "[$other getName] stands within 10 um of the pins of [$bank getName]"
        }
    }

    # Keep-outs: no logic beside the tile rows
    set beside {}
    foreach inst $cells {
        if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($y > $south_y && $y < $band_bottom) || ($y > $band_top && $y < $north_y + ($band_bottom - $south_y))} {
            lappend beside [$inst getName]
        }
    }
    check {[llength $beside] == 0} "[llength $beside] cells beside the tile rows, such as [lindex $beside 0]"
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    set placed_utilization [expr {[cell_area $cells] / $row_area}]
    check {$placed_utilization <= 0.70} [format "placed cells fill %.1f%% of the rows, over 70%%" [expr {100 * $placed_utilization}]]

    # Pins: stream at the band's height, east matching west; fill, AXI4-Lite,
    # clocks, resets and test north; results south
    foreach port $signal_ports {
        set name [$port getName]
        switch -glob $name {
            stream_in_* { set side west }
            stream_out_* { set side east }
            result_* { set side south }
            default { set side north }
        }
        check_pin_side $port $side M7
    }
    foreach port $signal_ports {
        set name [$port getName]
        if {![string match stream_in_* $name]} continue
        set partner [$block findBTerm [string map {stream_in_ stream_out_} $name]]
        if {$partner eq "NULL"} {
            check 0 "$name has no east partner"
            continue
        }
        set west_box [lindex [pin_boxes $port] 0]
        set east_box [lindex [pin_boxes $partner] 0]
        check {[$west_box yMin] == [$east_box yMin] && [$west_box yMax] == [$east_box yMax] && [$west_box getTechLayer] eq [$east_box getTechLayer]} \
            "[$partner getName] does not match $name in offset, layer or width"
        check {[$west_box yMin] >= $band_bottom && [$west_box yMax] <= $band_top} "$name lies outside the band's height"
    }
    foreach port $supply_ports {
        foreach box [pin_boxes $port] {
            check {[[$box getTechLayer] getName] eq "M9"} "supply pin [$port getName] on [[$box getTechLayer] getName]"
        }
    }
    check {[lindex [split $signal_layers -] 1] eq "M7"} "signal layers $signal_layers do not end at M7"
    check {"M8" in [supply_layers] && "M9" in [supply_layers]} "no supply straps on M8 and M9"

    # Root clock gates at the band's centre
    set centre_x [microns $middle]
    set centre_y [microns [expr {($band_bottom + $band_top) / 2}]]
    foreach tile $tiles {
        set net [[$tile findITerm clk_core] getNet]
        set gate ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set gate [$term getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            check 0 "the clock of [$tile getName] comes from no clock gate"
            continue
        }
        lassign [$gate getLocation] x y
        check {abs([microns $x] - $centre_x) <= 15 && abs([microns $y] - $centre_y) <= 15} \
            "root gate [$gate getName] of [$tile getName] lies away from the band's centre"
    }

    # Chains: each tile chain followed by its segment of the top's clk_core
    # flops, chains 32 to 38 of clk_core flops and chain 39 of the clk_fabric
    # flops; no chain mixes clocks, and the clk_core chains differ by a flop
    # at most
    set lengths {}
    set seen {}
    for {set chain $first_top_chain} {$chain < $first_top_chain + $top_chains} {incr chain} {
        set flops [trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]"]
        set clocks [lsort -unique [lmap inst $flops { clock_source $inst }]]
        check {[llength $clocks] == 1} "scan_in\[$chain\] mixes the clocks $clocks"
        check {($chain == $fabric_chain) == ($clocks eq "clk_fabric")} "scan_in\[$chain\] is clocked by $clocks"
        dict lappend lengths [lindex $clocks 0] [llength $flops]
        foreach inst $flops {
            dict incr seen [$inst getName]
        }
    }
    foreach tile $tiles {
        regexp {([0-9]+)$} [$tile getName] -> index
        foreach bit {0 1 2 3} {
            set chain [expr {4 * $index + $bit}]
            set top_in [$block findBTerm "scan_in\[$chain\]"]
            set sinks [lmap term [through_buffers [$top_in getNet]] { [$term getInst] getName }]
            check {[$tile getName] in $sinks} "scan_in\[$chain\] does not reach [$tile getName]"
            set tile_out [[$tile findITerm "scan_out\[$bit\]"] getNet]
            set flops [trace_net "[$tile getName] scan_out\[$bit\]" $tile_out "scan_out\[$chain\]"]
            set clocks [lsort -unique [lmap inst $flops { clock_source $inst }]]
            check {[llength $flops] > 0} "no segment of the top's flops follows [$tile getName] scan_out\[$bit\]"
            check {[llength $flops] == 0 || $clocks eq "clk_core"} "the segment behind [$tile getName] scan_out\[$bit\] is clocked by $clocks"
            dict lappend lengths clk_core [expr {[lindex $tile_chain_lengths $bit] + [llength $flops]}]
            foreach inst $flops {
                dict incr seen [$inst getName]
            }
        }
    }
    set missing [lmap inst $scan_flops {
        if {[dict exists $seen [$inst getName]]} continue
        $inst getName
    }]
    check {[llength $missing] == 0} "[llength $missing] scan flops are on no chain, such as [lindex $missing 0]"
    set repeated [dict keys [dict filter $seen script {name count} { expr {$count > 1} }]]
    check {[llength $repeated] == 0} "[llength $repeated] scan flops are on two chains"
    set chained $seen
    check {[dict exists $lengths clk_core] && [llength [dict get $lengths clk_core]] == 4 * [llength $tiles] + $fabric_chain - $first_top_chain} \
        "not every tile chain and top chain of clk_core was traced"
    dict for {clock counts} $lengths {
        check {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] <= 1} "chain lengths on $clock differ: $counts"
        puts "chains on $clock: $counts"
    }
} else {
    check 0 "no checks for level $level"
}

# SPARE CELLS
# The cells of every cluster, as the specification names them, and the
# largest distance from a logic cell to the nearest spare of each kind.
set spare_gates {inv INVx2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
                 aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R xnor2 XNOR2xp5_ASAP7_75t_R}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_distance 14.0                ;# um

# The port that a net comes from through buffers alone, or "".
proc buffered_port {net} {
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
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc signal_terms {inst direction} {
    lmap term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $direction} continue
        set term
    }
}

proc such_as {names} {
    expr {[llength $names] ? ", such as [lindex $names 0]" : ""}
}

# The text files of the stage, parsed into lists of fields; a file that is
# missing or a line that does not match fails.
proc read_fields {file pattern item} {
    if {![file readable $file]} {
        check 0 "$item: no report $file"
        return {}
    }
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set entries {}
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        set fields [regexp -inline -- $pattern $line]
        if {![llength $fields]} {
            check 0 "$item: line $number of $file is not parsed: $line"
            continue
        }
        lappend entries [lrange $fields 1 end]
    }
    check {[llength $entries] > 0} "$item: $file lists no spares"
    return $entries
}

# The largest distance from a cell to its nearest point, Manhattan, and that
# cell, over buckets of the limit's size. A point within the limit lies in the
# cell's bucket or one next to it; all points are searched only when none
# there is.
proc largest_distance {cells points size} {
    set buckets [dict create]
    foreach {x y} $points {
        for {set i -1} {$i <= 1} {incr i} {
            for {set j -1} {$j <= 1} {incr j} {
                dict lappend buckets "[expr {$x / $size + $i}] [expr {$y / $size + $j}]" $x $y
            }
        }
    }
    set worst 0
    set worst_cell ""
    foreach {x y name} $cells {
        set key "[expr {$x / $size}] [expr {$y / $size}]"
        set near [expr {[dict exists $buckets $key] ? [dict get $buckets $key] : {}}]
        set best Inf
        foreach {px py} $near {
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best} {
                set best $distance
            }
        }
        if {$best > $size} {
            foreach {px py} $points {
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$distance < $best} {
                    set best $distance
                }
            }
        }
        if {$best > $worst} {
            set worst $best
            set worst_cell $name
        }
    }
    return [list $worst $worst_cell]
}

if {[info exists spare_clusters]} {
    set spare_kinds $spare_gates
    foreach {kind clock} $spare_flops {
        dict set spare_kinds $kind $spare_flop
    }
    dict set spare_kinds tie $spare_tie
    set report_dir [file join [file dirname $::env(CHECK_DEF)] reports]
    set stage [file rootname [file tail $::env(CHECK_DEF)]]

    # Names, cells and regions
    set spares [dict create]
    set clusters [dict create]
    set misnamed {}
    set wrong_cell {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        dict set spares $name $inst
        if {![regexp {^(spare_[0-9]+)_([a-z0-9_]+)$} $name -> cluster kind] || ![dict exists $spare_kinds $kind]} {
            lappend misnamed $name
            continue
        }
        if {[[$inst getMaster] getName] ne [dict get $spare_kinds $kind]} {
            lappend wrong_cell "$name ([[$inst getMaster] getName])"
        }
        dict set clusters $cluster $kind $inst
    }
    check {[llength $misnamed] == 0} "spare count: [llength $misnamed] spares have no kind of the specification[such_as $misnamed]"
    check {[llength $wrong_cell] == 0} "spare count: [llength $wrong_cell] spares are not their kind's cell[such_as $wrong_cell]"

    set placement [read_fields $report_dir/spares.txt {^(spare_[0-9]+) (\S+) (\S+) (\S+) \S+ \S+ (\S+)$} "spare count"]
    set cluster_region [dict create]
    foreach entry $placement {
        dict set cluster_region [lindex $entry 0] [lindex $entry 4]
    }
    set counts [dict create]
    set outside {}
    dict for {cluster members} $clusters {
        if {![dict exists $cluster_region $cluster]} {
            check 0 "spare count: $cluster is not in $report_dir/spares.txt"
            continue
        }
        set region [dict get $cluster_region $cluster]
        dict incr counts "$region clusters"
        dict for {kind inst} $members {
            dict incr counts "$region $kind"
        }
        set base [regsub {_dense$} $region ""]
        if {![dict exists $spare_regions $base]} {
            check 0 "spare count: $cluster lies in $region, which the level does not have"
            continue
        }
        lassign [dict get $spare_regions $base] x0 y0 x1 y1
        dict for {kind inst} $members {
            set box [$inst getBBox]
            if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
                lappend outside "[$inst getName] ($region)"
            }
        }
    }
    check {[llength $outside] == 0} "spare count: [llength $outside] spares lie outside their region[such_as $outside]"
    foreach {region clusters_in_region} $spare_clusters {
        set found [expr {[dict exists $counts "$region clusters"] ? [dict get $counts "$region clusters"] : 0}]
        check {$found == $clusters_in_region} "spare count: $region holds $found clusters, not $clusters_in_region"
        foreach kind [dict keys $spare_kinds] {
            set found [expr {[dict exists $counts "$region $kind"] ? [dict get $counts "$region $kind"] : 0}]
            check {$found == $clusters_in_region} "spare count: $region holds $found $kind, not $clusters_in_region"
        }
    }
    foreach key [dict keys $counts "* clusters"] {
        set region [lindex $key 0]
        check {[dict exists $spare_clusters $region]} "spare count: [dict get $counts $key] clusters in $region, which the specification does not list"
    }
    check {[dict size $spares] == $spare_total} "spare count: [dict size $spares] spare cells, not $spare_total"
    set regions [lsort -unique [concat [dict keys $spare_clusters] [lmap key [dict keys $counts "* clusters"] { lindex $key 0 }]]]
    puts "spare count: [dict size $clusters] clusters ([join [lmap region $regions {
        expr {[dict exists $counts "$region clusters"] ? "$region [dict get $counts "$region clusters"]" : "$region 0"}
    }] {, }]), [dict size $spares] cells, the specification's $spare_total"

    # Ties: each input on its own cluster's tie net, driven by its tie alone
    set tied 0
    set off_tie {}
    set foreign {}
    set bad_driver {}
    dict for {cluster members} $clusters {
        set net [$block findNet ${cluster}_lo]
        if {$net eq "NULL"} {
            lappend bad_driver "$cluster has no net ${cluster}_lo"
            continue
        }
        set expected {}
        dict for {kind inst} $members {
            if {$kind eq "tie"} continue
            if {[dict exists $spare_flops $kind]} {
                lappend expected [$inst findITerm D]
            } else {
                lappend expected {*}[signal_terms $inst INPUT]
            }
        }
        foreach term $expected {
            if {[$term getNet] eq $net} {
                incr tied
            } else {
                set other [$term getNet]
                lappend off_tie "[[$term getInst] getName] [[$term getMTerm] getName] on [expr {$other eq "NULL" ? "no net" : [$other getName]}]"
            }
        }
        set drivers {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lappend drivers [[$term getInst] getName]
            } elseif {$term ni $expected} {
                lappend foreign "[[$term getInst] getName] [[$term getMTerm] getName] on ${cluster}_lo"
            }
        }
        foreach port [$net getBTerms] {
            lappend foreign "port [$port getName] on ${cluster}_lo"
        }
        if {$drivers ne [list ${cluster}_tie]} {
            lappend bad_driver "${cluster}_lo is driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}]"
        }
    }
    check {[llength $off_tie] == 0} "spare tie: [llength $off_tie] spare inputs are off their own cluster's tie[such_as $off_tie]"
    check {[llength $foreign] == 0} "spare tie: [llength $foreign] other pins are on spare tie nets[such_as $foreign]"
    check {[llength $bad_driver] == 0} "spare tie: [llength $bad_driver] tie nets are not driven by their own tie alone[such_as $bad_driver]"
    puts "spare tie: $tied inputs on the ties of [dict size $clusters] clusters, [llength $off_tie] off them,\
        [llength $foreign] other pins on them"

    # Open gate outputs
    set outputs 0
    set driving {}
    dict for {cluster members} $clusters {
        dict for {kind inst} $members {
            if {$kind eq "tie" || [dict exists $spare_flops $kind]} continue
            foreach term [signal_terms $inst OUTPUT] {
                incr outputs
                if {[$term getNet] ne "NULL"} {
                    lappend driving "[$inst getName] [[$term getMTerm] getName] drives [[$term getNet] getName]"
                }
            }
        }
    }
    check {[llength $driving] == 0} "spare output: [llength $driving] spare gate outputs are connected[such_as $driving]"
    puts "spare output: [expr {$outputs - [llength $driving]}] of $outputs gate outputs open"

    # dont_touch, from the stage's own list of the spares
    set report $report_dir/$stage.spares.txt
    set listed [dict create]
    set unmatched {}
    set untouched {}
    foreach entry [read_fields $report {^(spare_\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+) ([01])$} "spare dont_touch"] {
        lassign $entry name master x y flag
        dict set listed $name $flag
        if {![dict exists $spares $name]} {
            lappend unmatched "$name is not in the DEF"
            continue
        }
        set inst [dict get $spares $name]
        lassign [$inst getLocation] ix iy
        if {$master ne [[$inst getMaster] getName] || abs([microns $ix] - $x) > 0.0005 || abs([microns $iy] - $y) > 0.0005} {
            lappend unmatched "$name differs from the DEF"
        }
        set kind [regsub {^spare_[0-9]+_} $name ""]
        if {![dict exists $spare_flops $kind] && !$flag} {
            lappend untouched $name
        }
    }
    foreach name [dict keys $spares] {
        if {![dict exists $listed $name]} {
            lappend unmatched "$name is not in the report"
        }
    }
    check {[llength $unmatched] == 0} "spare dont_touch: [llength $unmatched] spares of $report do not match the DEF[such_as $unmatched]"
    check {[llength $untouched] == 0} "spare dont_touch: [llength $untouched] spare gates and ties are not dont_touch[such_as $untouched]"
    set flagged [llength [dict keys [dict filter $listed value 1]]]
    puts "spare dont_touch: $stage.spares.txt lists [dict size $listed] spares, $flagged with dont_touch,\
        [llength $untouched] gates or ties without it"

    # Distance from every logic cell to the nearest spare of each kind
    set logic {}
    foreach inst $cells {
        if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set box [$inst getBBox]
        lappend logic [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]
    }
    set size [expr {round($spare_distance * [$block getDbUnitsPerMicron])}]
    set largest {}
    foreach kind [dict keys $spare_kinds] {
        set points {}
        dict for {cluster members} $clusters {
            if {![dict exists $members $kind]} continue
            set box [[dict get $members $kind] getBBox]
            lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {![llength $points]} {
            check 0 "spare distance: the level has no $kind"
            lappend largest "$kind none"
            continue
        }
        lassign [largest_distance $logic $points $size] distance name
        set distance [microns $distance]
        check {$distance <= $spare_distance} [format "spare distance: %s is %.2f um from %s, over %.1f um" $kind $distance \
            $name $spare_distance]
        lappend largest [format "%s %.1f" $kind $distance]
    }
    puts [format "spare distance: largest %s um from %d logic cells, limit %.1f um" [join $largest {, }] \
        [expr {[llength $logic] / 3}] $spare_distance]

    # Scan flops: on a traced chain, scan enable and clock from their ports
    set flops 0
    set unchained {}
    set wrong_enable {}
    set wrong_clock {}
    dict for {cluster members} $clusters {
        foreach {kind clock} $spare_flops {
            if {![dict exists $members $kind]} continue
            set inst [dict get $members $kind]
            incr flops
            if {![dict exists $chained [$inst getName]]} {
                lappend unchained [$inst getName]
            }
            set enable [buffered_port [[$inst findITerm SE] getNet]]
            if {$enable ne "scan_en"} {
                lappend wrong_enable "[$inst getName] SE from [expr {$enable eq "" ? "no port" : $enable}]"
            }
            set clock_port [clock_source $inst]
            if {$clock_port ne $clock} {
                lappend wrong_clock "[$inst getName] CLK from [expr {$clock_port eq "" ? "no port" : $clock_port}], not $clock"
            }
        }
    }
    check {[llength $unchained] == 0} "spare chain: [llength $unchained] spare flops are on no scan chain[such_as $unchained]"
    check {[llength $wrong_enable] == 0} "spare chain: [llength $wrong_enable] spare flops miss scan_en[such_as $wrong_enable]"
    check {[llength $wrong_clock] == 0} "spare chain: [llength $wrong_clock] spare flops miss their clock[such_as $wrong_clock]"
    puts "spare chain: [expr {$flops - [llength $unchained]}] of $flops spare flops on chains,\
        [expr {$flops - [llength $wrong_enable]}] with SE from scan_en, [expr {$flops - [llength $wrong_clock]}] clocked from\
        their own clock port"
}

puts [format "%s: die %.3f x %.3f um, placed utilization %.1f%%, %d scan flops" $level \
    [microns [$die dx]] [microns [$die dy]] [expr {100 * $placed_utilization}] [llength $scan_flops]]
if {$failures} {
    puts "check_floorplan: $failures of $checks checks FAILED"
    exit 1
}
puts "check_floorplan: all $checks checks passed"

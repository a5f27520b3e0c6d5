# SPARE CELLS
# Clusters of spare gates and scan flops that a later metal-only change can
# wire in (the specification, Spare cells). A level places them once after
# global placement and a first legalization, before its scan chains are
# stitched, so that the spare flops join the chains like any other flop.
#
# Clusters stand on a grid over each region of the level, one at the middle
# of each grid cell that holds a row, with as few cells as keep every point
# of a cell within reach of its middle, and a second one in each grid cell
# where the registers of the units named as dense are many. Each cell of a
# cluster goes into the free sites nearest the cluster's middle, found by a
# query of the rows and the cells already placed; spares are FIRM, so that
# later legalization moves other cells around them.
#
# Every input of a cluster's gates and the D input of its flops are tied to
# one tie-low cell of the cluster, so that a metal change cuts a short tie
# wire. Gate outputs are left open. Gates, ties and tie nets get dont_touch;
# flops are left free for the tree builder, clocked from their clock's root
# net, so that the tree gives each one a leaf beside it, and their scan
# enable is the level's.

# The gates of every cluster, and its tie: the smallest RVT size of each kind
# whose output drives the derived distance within its share of the delay.
set spare_gates {inv INVx2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
                 aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R xnor2 XNOR2xp5_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R

namespace eval spares {
    variable rows {}
    variable used {}
    variable row_height 0
    variable site_width 0
    variable report {}
}

# The rows of the level by height: each a list of {x_min x_max orient}.
proc spares::read_rows {} {
    variable rows
    variable row_height
    variable site_width
    set rows [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
        set row_height [expr {[$box yMax] - [$box yMin]}]
        set site_width [[$row getSite] getWidth]
    }
}

# What every placed instance covers, by row height: sorted {x_min x_max}.
proc spares::read_used {} {
    variable rows
    variable used
    variable row_height
    set used [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set first [expr {[$box yMin] - ([$box yMin] % $row_height)}]
        for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
            if {[dict exists $rows $y]} {
                dict lappend used $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach y [dict keys $used] {
        dict set used $y [lsort -integer -index 0 [dict get $used $y]]
    }
}

# Free stretches of the row segments at height y, as {x_min x_max orient}.
proc spares::free_at {y} {
    variable rows
    variable used
    set free {}
    set taken [expr {[dict exists $used $y] ? [dict get $used $y] : {}}]
    foreach segment [dict get $rows $y] {
        lassign $segment low high orient
        set x $low
        foreach span $taken {
            lassign $span start end
            if {$end <= $x || $start >= $high} continue
            if {$start > $x} {
                lappend free [list $x $start $orient]
            }
            set x [expr {max($x, $end)}]
        }
        if {$x < $high} {
            lappend free [list $x $high $orient]
        }
    }
    return $free
}

# The free place nearest (x, y), in database units, for a cell of the given
# width whose lower left corner stays inside box; {} if there is none.
proc spares::nearest_free {width x y box} {
    variable rows
    variable row_height
    variable site_width
    lassign $box box_x0 box_y0 box_x1 box_y1
    set heights [lmap height [dict keys $rows] {
        if {$height < $box_y0 || $height + $row_height > $box_y1} continue
        list [expr {abs($height + $row_height / 2 - $y)}] $height
    }]
    set best {}
    set best_cost 1e18
    foreach entry [lsort -integer -index 0 $heights] {
        lassign $entry dy height
        if {$dy >= $best_cost} break
        foreach stretch [free_at $height] {
            lassign $stretch low high orient
            set low [expr {max($low, $box_x0)}]
            set high [expr {min($high, $box_x1)}]
            # Sites count from the row's start, which lies on the site grid.
            set low [expr {$low + (($site_width - ($low % $site_width)) % $site_width)}]
            if {$high - $low < $width} continue
            set left [expr {$x - $width / 2}]
            set left [expr {$left - ($left % $site_width)}]
            set left [expr {min(max($left, $low), $high - $width)}]
            set left [expr {$left - (($left - $low) % $site_width)}]
            set cost [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $left $height $orient]
            }
        }
    }
    return $best
}

proc spares::mark_used {x y width} {
    variable used
    set spans [expr {[dict exists $used $y] ? [dict get $used $y] : {}}]
    lappend spans [list $x [expr {$x + $width}]]
    dict set used $y [lsort -integer -index 0 $spans]
}

# One cluster: its kinds in order, the largest first, each placed nearest the
# middle; returns the number of cells placed.
proc spares::place_cluster {name x y box gates flops tie_master scan_enable region} {
    variable report
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie_net [odb::dbNet_create $block ${name}_lo]
    $tie_net setSigType SIGNAL
    set cells {}
    foreach {kind master_name clock} $flops {
        lappend cells [list $kind $master_name $clock]
    }
    foreach {kind master_name} $gates {
        lappend cells [list $kind $master_name ""]
    }
    lappend cells [list tie $tie_master ""]
    foreach cell $cells {
        lassign $cell kind master_name clock
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        set width [$master getWidth]
        set spot [nearest_free $width $x $y $box]
        if {![llength $spot]} {
            error "spares: no free site for $name $kind in [join $box { }]"
        }
        lassign $spot sx sy orient
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        $inst setOrient $orient
        $inst setLocation $sx $sy
        $inst setPlacementStatus FIRM
        mark_used $sx $sy $width
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            if {$kind eq "tie"} {
                if {[$mterm getIoType] eq "OUTPUT"} {
                    $term connect $tie_net
                }
            } elseif {$clock ne ""} {
                switch $pin {
                    D { $term connect $tie_net }
                    SE { $term connect [port_net $scan_enable] }
                    CLK { $term connect [port_net $clock] }
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $term connect $tie_net
            }
        }
        if {$clock eq ""} {
            $inst setDoNotTouch 1
        }
        set units [$block getDbUnitsPerMicron]
        lappend report [format "%s %s %s %s %.3f %.3f %s" $name $kind [$inst getName] $master_name \
            [expr {double($sx) / $units}] [expr {double($sy) / $units}] $region]
    }
    $tie_net setDoNotTouch 1
    return [llength $cells]
}

# The grid of a region: the fewest cells, squarest first, whose middle lies
# within reach of every point of the cell (half its width plus half its
# height), as {columns lines}.
proc spares::grid {width height reach} {
    set best {}
    for {set lines 1} {$lines <= 100} {incr lines} {
        set room [expr {2.0 * $reach - double($height) / $lines}]
        if {$room <= 0} continue
        set columns [expr {max(1, int(ceil(double($width) / $room)))}]
        set count [expr {$columns * $lines}]
        set shape [expr {abs(double($width) / $columns - double($height) / $lines)}]
        if {![llength $best] || $count < [lindex $best 0] || ($count == [lindex $best 0] && $shape < [lindex $best 1])} {
            set best [list $count $shape $columns $lines]
        }
    }
    lrange $best 2 3
}

# regions: {name {x0 y0 x1 y1} ...} in microns. reach: the distance in
# microns that a cluster's middle must keep to every point of its grid cell.
# gates: {kind master ...}. flops: {kind master clock_port ...}. dense:
# register name patterns whose grid cells get a second cluster where they
# hold at least dense_count.
proc place_spares {regions reach gates flops tie_master scan_enable {dense {}} {dense_count 0}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    spares::read_rows
    spares::read_used
    set spares::report {}

    # Registers of the dense units, by place.
    set marked {}
    if {[llength $dense]} {
        foreach inst [$block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            set name [$inst getName]
            foreach pattern $dense {
                if {[string match $pattern $name]} {
                    lassign [$inst getLocation] ix iy
                    lappend marked [list $ix $iy]
                    break
                }
            }
        }
    }

    set clusters 0
    set cells 0
    set dense_clusters 0
    foreach {region box} $regions {
        lassign [lmap value $box { expr {round($value * $units)} }] x0 y0 x1 y1
        lassign [spares::grid [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {$reach * $units}]] columns lines
        set step_x [expr {double($x1 - $x0) / $columns}]
        set step_y [expr {double($y1 - $y0) / $lines}]
        for {set line 0} {$line < $lines} {incr line} {
            for {set column 0} {$column < $columns} {incr column} {
                set cell_box [list [expr {round($x0 + $column * $step_x)}] [expr {round($y0 + $line * $step_y)}] \
                    [expr {round($x0 + ($column + 1) * $step_x)}] [expr {round($y0 + ($line + 1) * $step_y)}]]
                lassign $cell_box cx0 cy0 cx1 cy1
                # A grid cell without a row holds no logic and gets no spares.
                set has_row 0
                dict for {height segments} $spares::rows {
                    if {$height < $cy0 || $height + $spares::row_height > $cy1} continue
                    foreach segment $segments {
                        if {[lindex $segment 0] < $cx1 && [lindex $segment 1] > $cx0} {
                            set has_row 1
                        }
                    }
                }
                if {!$has_row} continue
                set mx [expr {round(($cx0 + $cx1) / 2.0)}]
                set my [expr {round(($cy0 + $cy1) / 2.0)}]
                incr cells [spares::place_cluster [format "spare_%03d" $clusters] $mx $my $cell_box $gates $flops \
                    $tie_master $scan_enable $region]
                incr clusters
                # A second cluster at the middle of the dense units' registers.
                set inside [lmap point $marked {
                    lassign $point px py
                    if {$px < $cx0 || $px >= $cx1 || $py < $cy0 || $py >= $cy1} continue
                    set point
                }]
                if {[llength $dense] && [llength $inside] >= $dense_count} {
                    set sx [expr {round([tcl::mathop::+ {*}[lmap point $inside { lindex $point 0 }]] / double([llength $inside]))}]
                    set sy [expr {round([tcl::mathop::+ {*}[lmap point $inside { lindex $point 1 }]] / double([llength $inside]))}]
                    incr cells [spares::place_cluster [format "spare_%03d" $clusters] $sx $sy $cell_box $gates $flops \
                        $tie_master $scan_enable ${region}_dense]
                    incr clusters
                    incr dense_clusters
                }
            }
        }
    }

    # The list of every spare, for the floorplan check and the run record.
    file mkdir $::build_dir/reports
    set out [open $::build_dir/reports/spares.txt w]
    puts $out "# Generated by flow/lib/spares.tcl at placement: cluster kind instance cell x y region (um)"
    foreach line $spares::report {
        puts $out $line
    }
    close $out
    set area 0.0
    foreach line $spares::report {
        set master [[ord::get_db] findMaster [lindex $line 3]]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    puts [format "spares: %d clusters (%d of them beside the dense units), %d cells, %.1f um2" \
        $clusters $dense_clusters $cells $area]
    return $clusters
}

# The spares as the database holds them at a later stage, with dont_touch,
# so that the floorplan check can see that the repairs kept them.
proc report_spares {stage} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    file mkdir $::build_dir/reports
    set out [open $::build_dir/reports/$stage.spares.txt w]
    puts $out "# Generated by flow/lib/spares.tcl at $stage: instance cell x y dont_touch (um)"
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        puts $out [format "%s %s %.3f %.3f %d" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst isDoNotTouch]]
    }
    close $out
}

# Bits of a bus in index order, or the port itself.
proc bus_bits {name} {
    set bits {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[regexp {^(\w+)\[([0-9]+)\]$} [$port getName] -> bus index] && $bus eq $name} {
            lappend bits [list $index [$port getName]]
        }
    }
    if {![llength $bits]} {
        return [list $name]
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc signal_ports {} {
    lmap port [[ord::get_db_block] getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        $port getName
    }
}

# Tracks of a layer across an edge, in database units, from and to microns
# along it, that keep a track of space beside every supply strap of the layer.
proc free_tracks {layer_name side from to} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set across [expr {$side in {north south} ? "x" : "y"}]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} continue
                if {$across eq "x"} {
                    lappend straps [list [$box xMin] [$box xMax]]
                } else {
                    lappend straps [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set clearance [expr {[$layer getPitch] + [$layer getWidth] / 2}]
    set grid [$block findTrackGrid $layer]
    set positions [expr {$across eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set free {}
    foreach position $positions {
        if {$position < $from * $units || $position > $to * $units} continue
        set covered 0
        foreach strap $straps {
            if {$position > [lindex $strap 0] - $clearance && $position < [lindex $strap 1] + $clearance} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend free $position
        }
    }
    return $free
}

# Spreads the ports evenly over the free tracks between from and to (microns
# along the edge), with at least one empty track between neighbours. Returns
# the positions used, in microns.
proc spread_pins {ports side layer_name from to} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set free [free_tracks $layer_name $side $from $to]
    set count [llength $ports]
    if {2 * $count > [llength $free]} {
        error "$count pins on the $side edge need twice as many free tracks of $layer_name between $from and $to um, found [llength $free]"
    }
    set die [$block getDieArea]
    set length 0.4
    set width [expr {double([$layer getWidth]) / $units}]
    set edge [dict get [list north [expr {double([$die yMax]) / $units - $length / 2}] \
                             south [expr {double([$die yMin]) / $units + $length / 2}] \
                             west [expr {double([$die xMin]) / $units + $length / 2}] \
                             east [expr {double([$die xMax]) / $units - $length / 2}]] $side]
    set used {}
    for {set i 0} {$i < $count} {incr i} {
        set slot [expr {$count == 1 ? [llength $free] / 2 : round($i * ([llength $free] - 1.0) / ($count - 1))}]
        set along [expr {double([lindex $free $slot]) / $units}]
        if {$side in {north south}} {
            place_pin -pin_name [lindex $ports $i] -layer $layer_name -location [list $along $edge] -pin_size [list $width $length]
        } else {
            place_pin -pin_name [lindex $ports $i] -layer $layer_name -location [list $edge $along] -pin_size [list $length $width]
        }
        lappend used $along
    }
    return $used
}

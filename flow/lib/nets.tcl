# Removes a net that drives nothing, with the buffers, inverters and ties that
# drive it alone, back to the first cell that has other loads.
proc remove_unloaded_net {net} {
    set loads [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }]
    if {[llength $loads] || [llength [$net getBTerms]]} {
        return 0
    }
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
        return 1
    }
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    if {$upstream ne "NULL"} {
        remove_unloaded_net $upstream
    }
    return 1
}

# Each input pin whose slew is over its limit on the routed estimate gets a
# buffer halfway along the wire from its driver, which cuts the wire's delay
# to about a quarter. A block's pins are bus bits, and lie far from the
# block's origin, so the halfway point is taken to the pin's own shapes.
proc split_slow_wires {buffer {kept_layers ""}} {
    with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
    set block [ord::get_db_block]
    set split 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/([^/\s]+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
        set inst [$block findInst [string map {\\ {}} $inst_name]]
        if {$inst eq "NULL"} continue
        set term [$inst findITerm $pin_name]
        if {$term eq "NULL" || ![$term isInputSignal]} continue
        set net [$term getNet]
        set driver [net_driver $net]
        if {$driver eq ""} continue
        lassign [$driver getLocation] x0 y0
        lassign [$term getAvgXY] found x1 y1
        if {!$found} {
            lassign [$inst getLocation] x1 y1
        }
        set units [$block getDbUnitsPerMicron]
        # A net that repair may not touch (the stream pass bus) is split all
        # the same, and both halves keep the mark and the layers given.
        set kept [$net isDoNotTouch]
        if {$kept} {
            $net setDoNotTouch 0
        }
        set new [insert_buffer -load_pins [get_pins $inst_name/$pin_name] -buffer_cell $buffer \
            -location [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]] \
            -buffer_name slew_split -net_name slew_split]
        if {$kept} {
            set halves {}
            foreach side {A Y} {
                set half [[[$block findInst [get_full_name $new]] findITerm $side] getNet]
                $half setDoNotTouch 1
                lappend halves [$half getName]
                if {$kept_layers ne ""} {
                    set_net_routing -layers $kept_layers [get_nets [$half getName]]
                }
            }
            puts "slew: split the kept net [join $halves { and }] at $inst_name/$pin_name"
        }
        incr split
    }
    puts "slew: $split wires split halfway"
}

proc flat_fail {message} {
    puts "$::check_name: FAIL $message"
    exit 1
}

proc flat_file {path} {
    if {![file readable $path]} {
        flat_fail "cannot read $path"
    }
    return $path
}

# LIBERTY
# The kit's clock gates carry their clock arcs only while ENA or SE is high,
# so a gate whose enable is held by case analysis passes no edge and its
# registers go untimed. The run reads a copy of each sequential library
# without those conditions, written into FLAT_BUILD.
proc flat_liberty {corner} {
    set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set copies [file join $::env(FLAT_BUILD) liberty]
    file mkdir $copies
    set files {}
    foreach flavour {LVT SLVT RVT} {
        set original $kit/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        set copy $copies/[file tail $original]
        if {![file exists $copy] || [file mtime $copy] < [file mtime [flat_file $original]]} {
            set in [open $original]
            set text [read $in]
            close $in
            set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
            if {$count == 0} {
                flat_fail "no clock gate arc conditions found in $original"
            }
            set out [open $copy.[pid] w]
            puts -nonewline $out $text
            close $out
            file rename -force $copy.[pid] $copy
        }
        lappend files $copy
        lappend files [flat_file $kit/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz]
        foreach group {SIMPLE AO OA} {
            lappend files [flat_file $kit/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz]
        }
    }
    # The banks have a typical view only; the top's constraints derate it.
    lappend files [flat_file $kit/fakeram_256x64.lib]
    # Output pins of the kit's cells carry timing groups that say nothing.
    suppress_msg 1212
    foreach file $files {
        read_liberty $file
    }
}

# NETLISTS
# The top's final netlist with the tile's in every u_tile_N. FLAT_TOP and
# FLAT_TILE name the levels' sign-off output folders.
proc flat_design {corner} {
    set top_netlist [flat_file $::env(FLAT_TOP)/layout/final.v]
    set tile_netlist [flat_file $::env(FLAT_TILE)/layout/final.v]
    flat_file $::env(FLAT_TOP)/parasitics/$corner.spef
    flat_file $::env(FLAT_TILE)/parasitics/$corner.spef
    flat_liberty $corner
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design besra_tc
    set tiles [flat_tiles]
    if {[llength $tiles] != 8} {
        flat_fail "[llength $tiles] tile instances in the top, not 8"
    }
    return $tiles
}

proc flat_tiles {} {
    lsort [lmap cell [get_cells -filter "ref_name == besra_tile" *] { get_full_name $cell }]
}

# TILE PARASITICS FOR THE FLAT DESIGN
# Where a net crosses a tile pin, the timer joins the top's network and the
# tile's at the pin's node and keeps only the top's capacitance there. The
# tile's extraction puts much of a port net's capacitance on the port node
# itself (10.1 of 11.3 fF on sum_data[3]), so the flat design lost it. The
# copy read here moves every capacitance of a port node to a node of its own,
# joined to the port by 1 mOhm.
proc flat_tile_spef {corner} {
    set original [flat_file $::env(FLAT_TILE)/parasitics/$corner.spef]
    set folder [file join $::env(FLAT_BUILD) parasitics]
    file mkdir $folder
    set copy $folder/besra_tile_$corner.spef
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $original]} {
        return $copy
    }
    set in [open $original]
    set lines [split [read $in] \n]
    close $in

    # Each port's net, so that a coupling to another net's port follows that
    # port to its new node.
    set port_node [dict create]
    set net ""
    foreach line $lines {
        if {[string match {\*D_NET *} $line]} {
            set net [lindex $line 1]
        } elseif {[string match {\*P *} $line]} {
            dict set port_node [lindex $line 1] $net:900000
        }
    }
    if {![dict size $port_node]} {
        flat_fail "no port in $original"
    }

    set out [open $copy.[pid] w]
    set section ""
    set ports {}
    set moved 0
    foreach line $lines {
        set fields [regexp -all -inline {\S+} $line]
        switch -glob -- [lindex $fields 0] {
            "\*D_NET" { set section conn; set ports {}; set last 0 }
            "\*CONN" { set section conn }
            "\*CAP" { set section cap }
            "\*RES" { set section res }
            "\*P" { if {$section eq "conn"} { lappend ports [lindex $fields 1] } }
            "\*END" {
                if {[llength $ports]} {
                    if {$section ne "res"} {
                        puts $out "*RES"
                        set last 0
                    }
                    foreach port $ports {
                        puts $out "[incr last] $port [dict get $port_node $port] 0.001"
                    }
                }
                set section ""
            }
            default {
                if {$section in {cap res} && [string is integer -strict [lindex $fields 0]]} {
                    set last [lindex $fields 0]
                    if {$section eq "cap"} {
                        set changed 0
                        foreach position [lrange {1 2} 0 [expr {[llength $fields] - 3}]] {
                            set node [lindex $fields $position]
                            if {[dict exists $port_node $node]} {
                                lset fields $position [dict get $port_node $node]
                                set changed 1
                            }
                        }
                        if {$changed} {
                            incr moved
                            set line [join $fields " "]
                        }
                    }
                }
            }
        }
        puts $out $line
    }
    close $out
    if {!$moved} {
        flat_fail "no capacitance on a port node of $original"
    }
    file rename -force $copy.[pid] $copy
    return $copy
}

# CONSTRAINTS AND PARASITICS
# Clocks are propagated through the built trees, so the port budgets follow
# the mean clock arrival. The parasitics are read once, after the constraints,
# so that the loads set there are timed. The top's come first: a tile's read
# after them joins each net across a tile pin, where a second read of the
# top's would drop the tile's part of it.
proc flat_constraints {mode corner} {
    set ::clock_tree_built 1
    read_sdc [flat_file flow/besra_tc/$mode.sdc]
    set_propagated_clock [all_clocks]
    read_spef [flat_file $::env(FLAT_TOP)/parasitics/$corner.spef]
    set tile_spef [flat_tile_spef $corner]
    foreach tile [flat_tiles] {
        read_spef -path $tile $tile_spef
    }
}

# Drivers of loaded nets that have no parasitics. Unloaded outputs, such as
# an adder's unused carry, are listed by the timer too and are left out.
proc flat_unannotated {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text]} {
        flat_fail "report_parasitic_annotation gave no count"
    }
    set loaded 0
    foreach line [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)(?:\nFound|$)} $text] 1] \n] {
        set name [string trim $line]
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr loaded
        }
    }
    return $loaded
}

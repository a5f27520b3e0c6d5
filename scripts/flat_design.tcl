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

# NETLISTS AND PARASITICS
# The top's final netlist with the tile's in every u_tile_N, and each level's
# own parasitics for the top and for every tile copy. FLAT_TOP and FLAT_TILE
# name the levels' sign-off output folders.
proc flat_design {corner} {
    set top_netlist [flat_file $::env(FLAT_TOP)/layout/final.v]
    set tile_netlist [flat_file $::env(FLAT_TILE)/layout/final.v]
    set top_spef [flat_file $::env(FLAT_TOP)/parasitics/$corner.spef]
    set tile_spef [flat_file $::env(FLAT_TILE)/parasitics/$corner.spef]
    flat_liberty $corner
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design besra_tc
    set tiles [lsort [lmap cell [get_cells -filter "ref_name == besra_tile" *] { get_full_name $cell }]]
    if {[llength $tiles] != 8} {
        flat_fail "[llength $tiles] tile instances in the top, not 8"
    }
    read_spef $top_spef
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
    return $tiles
}

# CONSTRAINTS
# Clocks are propagated through the built trees, so the port budgets follow
# the mean clock arrival. The top's parasitics are read again after the
# constraints, because a load set after read_spef is not timed until then.
proc flat_constraints {mode corner} {
    set ::clock_tree_built 1
    read_sdc [flat_file flow/besra_tc/$mode.sdc]
    set_propagated_clock [all_clocks]
    read_spef $::env(FLAT_TOP)/parasitics/$corner.spef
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

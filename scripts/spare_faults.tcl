set fault $::env(SPARE_FAULT)
set source_def $::env(SPARE_FAULT_DEF)
set out $::env(SPARE_FAULT_OUT)
set stage [file rootname [file tail $source_def]]
set source_reports [file join [file dirname $source_def] reports]

# FAULTS
# Each fault and the FAIL lines that the floorplan check must then print.
# Single cells come from one cluster inside the grid; the cluster removed
# whole is the first, in the lower left corner of the level's first region,
# where no other cluster stands within the limit.
set cluster spare_012
set neighbour spare_013
set corner spare_000
set faults [dict create \
    gate_removed      [list "^FAIL spare count: \\S+ holds \[0-9\]+ nand2, not \[0-9\]+$"] \
    gate_renamed      [list "^FAIL spare count: 1 spares have no kind of the specification, such as ${cluster}_nand3$"] \
    cell_swapped      [list "^FAIL spare count: 1 spares are not their kind's cell, such as ${cluster}_nand2 \\(NAND2x1_ASAP7_75t_L\\)$"] \
    cell_moved        [list "^FAIL spare count: 1 spares lie outside their region, such as ${cluster}_inv "] \
    output_loaded     [list "^FAIL spare output: 1 spare gate outputs are connected, such as ${cluster}_inv Y drives "] \
    input_moved       [list "^FAIL spare tie: 1 spare inputs are off their own cluster's tie, such as ${cluster}_nand2 B on ${neighbour}_lo$" \
                            "^FAIL spare tie: 1 other pins are on spare tie nets, such as ${cluster}_nand2 B on ${neighbour}_lo$"] \
    tie_doubled       [list "^FAIL spare tie: 1 tie nets are not driven by their own tie alone, such as ${cluster}_lo is driven by "] \
    dont_touch_cleared [list "^FAIL spare dont_touch: 1 spare gates and ties are not dont_touch, such as ${cluster}_nor2$"] \
    report_missing    [list "^FAIL spare dont_touch: no report \\S+/$stage.spares.txt$"] \
    report_unparsed   [list "^FAIL spare dont_touch: line \[0-9\]+ of \\S+ is not parsed: ${cluster}_nor2 "] \
    cluster_removed   [list "^FAIL spare distance: \\S+ is \[0-9.\]+ um from \\S+, over \[0-9.\]+ um$"] \
    flop_unchained    [list "^FAIL spare chain: 1 spare flops are on no scan chain, such as ${cluster}_flop_core$"] \
    enable_moved      [list "^FAIL spare chain: 1 spare flops miss scan_en, such as ${cluster}_flop_core SE from no port$"] \
    clock_moved       [list "^FAIL spare chain: 1 spare flops miss their clock, such as ${cluster}_flop_core CLK from no port, not clk_core$"]]
if {![dict exists $faults $fault]} {
    error "spare_faults: no fault $fault, only [dict keys $faults]"
}

# COPIES
file delete -force $out
file mkdir $out/reports
file copy $source_reports/spares.txt $out/reports/spares.txt
set report $out/reports/$stage.spares.txt
file copy $source_reports/$stage.spares.txt $report
set expected [open $out/expected.txt w]
puts $expected [join [dict get $faults $fault] \n]
close $expected

# The report's line of one spare, rewritten by a script on its fields.
proc edit_report {file name script} {
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set found 0
    set lines [lmap line $lines {
        if {[lindex [split $line] 0] eq $name} {
            set fields [split $line]
            set line [join [apply [list fields $script] $fields]]
            incr found
        }
        set line
    }]
    if {$found != 1} {
        error "spare_faults: $name stands $found times in $file"
    }
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}

# REPORT FAULTS
switch $fault {
    dont_touch_cleared {
        edit_report $report ${cluster}_nor2 { lreplace $fields end end 0 }
    }
    report_missing {
        file delete $report
    }
    report_unparsed {
        edit_report $report ${cluster}_nor2 { lrange $fields 0 end-1 }
    }
}
if {$fault in {dont_touch_cleared report_missing report_unparsed}} {
    file copy $source_def $out/$stage.def
    puts "spare_faults: $fault in $out"
    exit
}

# LAYOUT FAULTS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(SPARE_FAULT_LEFS) {
    read_lef $lef
}
read_def $source_def
set db [ord::get_db]
set block [ord::get_db_block]

proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "spare_faults: no instance $name"
    }
    return $inst
}

proc move_pin {term net} {
    $term disconnect
    $term connect $net
}

# The first logic flop, whose D input and its net stand for any logic load
# and net.
proc logic_flop {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
        return $inst
    }
    error "spare_faults: no logic flop"
}

# A flop leaves its chain: the loads of its scan output move to the net of
# its scan input.
proc unchain {flop} {
    set scan_in [[$flop findITerm SI] getNet]
    set scan_out [[$flop findITerm QN] getNet]
    foreach term [$scan_out getITerms] {
        if {[$term getInst] eq $flop} continue
        move_pin $term $scan_in
    }
    foreach port [$scan_out getBTerms] {
        move_pin $port $scan_in
    }
    [$flop findITerm SI] disconnect
}

switch $fault {
    gate_removed {
        odb::dbInst_destroy [spare ${cluster}_nand2]
    }
    gate_renamed {
        [spare ${cluster}_nand2] rename ${cluster}_nand3
    }
    cell_swapped {
        [spare ${cluster}_nand2] swapMaster [$db findMaster NAND2x1_ASAP7_75t_L]
    }
    cell_moved {
        set inst [spare ${cluster}_inv]
        $inst setPlacementStatus PLACED
        $inst setLocation [[$block getDieArea] xMin] [[$block getDieArea] yMin]
    }
    output_loaded {
        # A metal change that takes one logic input from its net to the gate.
        set net [odb::dbNet_create $block ${cluster}_inv_Y]
        [[spare ${cluster}_inv] findITerm Y] connect $net
        move_pin [[logic_flop] findITerm D] $net
    }
    input_moved {
        move_pin [[spare ${cluster}_nand2] findITerm B] [$block findNet ${neighbour}_lo]
    }
    tie_doubled {
        set tie [spare ${cluster}_tie]
        set second [odb::dbInst_create $block [$tie getMaster] ${cluster}_tie_second]
        $second setLocation {*}[$tie getLocation]
        $second setPlacementStatus PLACED
        [$second findITerm L] connect [$block findNet ${cluster}_lo]
    }
    cluster_removed {
        foreach inst [$block getInsts] {
            if {![string match ${corner}_* [$inst getName]]} continue
            if {[string match SDF* [[$inst getMaster] getName]]} {
                set scan_out [[$inst findITerm QN] getNet]
                unchain $inst
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $scan_out
            } else {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy [$block findNet ${corner}_lo]
    }
    flop_unchained {
        unchain [spare ${cluster}_flop_core]
    }
    enable_moved {
        move_pin [[spare ${cluster}_flop_core] findITerm SE] [[[logic_flop] findITerm D] getNet]
    }
    clock_moved {
        move_pin [[spare ${cluster}_flop_core] findITerm CLK] [[[logic_flop] findITerm D] getNet]
    }
}

write_def $out/$stage.def
puts "spare_faults: $fault in $out"

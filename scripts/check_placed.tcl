# Landing gate on a placed level: unconstrained endpoints, constraints that
# match nothing, illegal macros and unconnected supplies all fail it.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(GATE_DEF)
set sdc_files $::env(GATE_SDC)
set macro_lefs [expr {[info exists ::env(GATE_LEFS)] ? $::env(GATE_LEFS) : ""}]
set macro_libs [expr {[info exists ::env(GATE_LIBS)] ? $::env(GATE_LIBS) : ""}]
set failures 0

proc fail {what} {
    puts "FAIL $what"
    incr ::failures
}

# LIBRARIES AND LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{L,SL,R}VT_SS_*.lib*] {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_def $def_file

# CONSTRAINTS THAT MATCH NOTHING
# The reader only warns about a name that matches nothing, so its messages are
# collected and searched.
foreach sdc $sdc_files {
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "constraints: $sdc does not read: $message"
    }
    foreach line [split $text \n] {
        if {[regexp -nocase {not found|matches nothing|no match} $line]} {
            fail "constraints: $line"
        }
    }
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
    fail "timing setup: [lindex [split $text \n] 0]"
    puts $text
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lappend macros $inst
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set two [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
if {[catch {check_placement} message]} {
    fail "placement: $message"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            if {$unconnected < 5} {
                puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr unconnected
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins are unconnected"
}

if {$failures} {
    puts "check_placed: FAIL $failures"
    exit 1
}
puts "check_placed: PASS [llength $macros] macros, [llength [$block getInsts]] instances"

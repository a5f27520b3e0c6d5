set check_name handoff_sdc
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set root [file dirname [file dirname [file normalize [info script]]]]
set role $::env(HANDOFF_ROLE)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# ROUTED TOP
flat_liberty $corner
read_liberty [flat_file $::env(HANDOFF_TILE_VIEWS)/besra_tile_[string tolower $corner].lib]
read_verilog [flat_file $::env(HANDOFF_TOP)/layout/final.v]
link_design besra_tc
set spef [flat_file $::env(HANDOFF_TOP)/parasitics/$corner.spef]
read_spef $spef

proc read_text {path} {
    set in [open [flat_file $path]]
    set text [read $in]
    close $in
    return $text
}

# STANDALONE CONSTRAINTS
# The mode's SDC with every file it sources written in its place. The port
# budgets' helper is replaced by what it gives on the routed top: the clock
# with a -reference_pin at the register nearest the mean arrival of its tree.
# The helper propagates the clocks when it is called, so its place takes
# set_propagated_clock.
if {$role eq "write"} {
    set ::clock_tree_built 1
    set sdc $root/flow/besra_tc/$mode.sdc
    read_sdc $sdc
    set text [read_text $sdc]
    set sources {}
    while {[regexp -line {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $text line file]} {
        lappend sources $file
        set text [string map [list $line [string trimright [read_text [file join [file dirname $sdc] $file]] \n]] $text]
    }
    set budgets {}
    foreach {line variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
        lassign [at_mean_arrival $clock] clock_option name reference_option pin
        if {$clock_option ne "-clock" || $reference_option ne "-reference_pin" || $pin eq ""} {
            flat_fail "at_mean_arrival $clock gave no reference pin; the clock tree is not propagated"
        }
        # Brackets of bus bits are escaped, so that no timer reads them as a pattern.
        set words "-clock $name -reference_pin \[get_pins {[string map {\[ \\\[ \] \\\]} [get_full_name $pin]]}\]"
        lappend budgets "$clock [get_full_name $pin]"
        set text [string map [list "$line\n" "" "{*}\$$variable" $words] $text]
    }
    set helper {# The port budgets count from the clock at a register near the mean arrival of
# each routed tree, named by -reference_pin below.
set_propagated_clock [all_clocks]}
    set text [regsub -line {^source /\S+/sdc\.tcl$} $text $helper]
    if {[regexp -line {^\s*source\s.*$} $text line]} {
        flat_fail "the standalone $mode constraints still source a file: $line"
    }
    foreach word {at_mean_arrival mean_clock_arrival clock_tree_built "{*}"} {
        if {[string first $word $text] >= 0} {
            flat_fail "the standalone $mode constraints still hold '$word'"
        }
    }
    set head "# Constraints of besra_tc in mode $mode, as handed off. Written by\n"
    append head "# scripts/handoff_sdc.tcl from flow/besra_tc/$mode.sdc and [join $sources {, }] on the\n"
    append head "# routed top at $corner, with the port budgets' reference registers resolved.\n\n"
    set out [open $::env(HANDOFF_OUT).partial w]
    puts -nonewline $out $head$text
    close $out
    file rename -force $::env(HANDOFF_OUT).partial $::env(HANDOFF_OUT)
    puts "handoff_sdc: $mode written to $::env(HANDOFF_OUT), reference registers: [join $budgets {; }]"
    exit 0
}

# PORT SLACKS
# The worst setup and hold slack through every port, in ps, with the
# project's own constraints or with a standalone file. The standalone file
# must not source anything.
if {$role eq "slacks"} {
    if {$::env(HANDOFF_SDC) eq "project"} {
        set ::clock_tree_built 1
        read_sdc [flat_file $root/flow/besra_tc/$mode.sdc]
        set_propagated_clock [all_clocks]
    } else {
        if {[info commands at_mean_arrival] ne ""} {
            flat_fail "the port budgets' helper is loaded before the standalone constraints"
        }
        trace add execution source enter {apply {{args} { flat_fail "the standalone constraints source a file: $args" }}}
        read_sdc [flat_file $::env(HANDOFF_SDC)]
        trace remove execution source enter {apply {{args} { flat_fail "the standalone constraints source a file: $args" }}}
    }
    # A load set after read_spef is timed only once the parasitics are read again.
    read_spef $spef
    set out [open $::env(HANDOFF_OUT).partial w]
    puts $out "design\t-\t[worst_slack -max]\t[worst_slack -min]"
    foreach port [concat [all_inputs] [all_outputs]] {
        set figures {}
        foreach side {max min} {
            set worst ""
            foreach edge {rise fall} {
                set slack [get_property $port slack_${side}_$edge]
                if {$slack ne "" && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
                    set worst $slack
                }
            }
            lappend figures [expr {$worst eq "" ? "-" : $worst}]
        }
        puts $out "port\t[get_full_name $port]\t[join $figures \t]"
    }
    close $out
    file rename -force $::env(HANDOFF_OUT).partial $::env(HANDOFF_OUT)
    puts "handoff_sdc: slacks of $mode with $::env(HANDOFF_SDC) written to $::env(HANDOFF_OUT)"
    exit 0
}
flat_fail "HANDOFF_ROLE is $role, not write or slacks"

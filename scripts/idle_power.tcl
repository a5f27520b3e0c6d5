set check_name idle_power
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set started [clock seconds]

# FLAT DESIGN AT TT
flat_design TT
flat_constraints func TT

# ACTIVITY
# Every pin of the netlists' cells as the simulator saw it in the window.
with_output_to_variable text [list read_saif -scope $::env(POWER_SCOPE) [flat_file $::env(POWER_SAIF)]]
puts $text
# Pins that power needs, by the source of their activity; the banks' pins
# have none, as their model is not recorded.
with_output_to_variable summary { report_activity_annotation }
with_output_to_variable unannotated { report_activity_annotation -report_unannotated }
set out [open $::env(POWER_SAIF).unannotated.txt w]
puts $out $unannotated
close $out
set counts {}
foreach line [split $summary \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        dict set counts $source $count
    }
}
if {![dict exists $counts saif]} {
    flat_fail "report_activity_annotation gave no count of pins annotated from the SAIF"
}
puts "activity [dict get $counts saif] of [tcl::mathop::+ {*}[dict values $counts]] pins ($counts)"

# POWER
# Standard-cell power is the total less the banks.
with_output_to_variable text { report_power -digits 6 }
puts $text
set groups {}
foreach line [split $text \n] {
    if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} \
            $line -> group internal switching leakage total]} {
        dict set groups $group $total
    }
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
        flat_fail "report_power gave no $group row"
    }
}
set cells [expr {[dict get $groups Total] - [dict get $groups Macro]}]
puts [format "power %s total %.6g macro %.6g cells %.6g sequential %.6g combinational %.6g clock %.6g (%d s)" \
    $::env(POWER_NAME) [dict get $groups Total] [dict get $groups Macro] $cells [dict get $groups Sequential] \
    [dict get $groups Combinational] [dict get $groups Clock] [expr {[clock seconds] - $started}]]

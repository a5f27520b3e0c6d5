# GATE-AWARE CHAINS
# The strips and halves of order_chains, but within each half the flops of one
# clock gate follow each other, in the order of their fragments' mean height,
# so that neighbours on a chain mostly share their clock branch and the shift
# paths need less hold padding. Call it before the clock tree is built, while
# each gate drives its flops directly.
proc order_chains_by_gate {flops chain_count from_top} {
    set placed [lmap inst $flops { list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst }]
    set placed [lsort -integer -index 0 $placed]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $placed $first $last]
        set middle [expr {[llength $strip] / 2}]
        set down [gate_fragments [lrange $strip 0 [expr {$middle - 1}]] [expr {$from_top ? "decreasing" : "increasing"}]]
        set up [gate_fragments [lrange $strip $middle end] [expr {$from_top ? "increasing" : "decreasing"}]]
        lappend chains [concat $down $up]
    }
    return $chains
}

proc gate_fragments {placed direction} {
    set members [dict create]
    foreach entry $placed {
        lassign $entry x y inst
        dict lappend members [[[$inst findITerm CLK] getNet] getName] [list $y $inst]
    }
    set fragments {}
    dict for {gate entries} $members {
        set heights [lmap entry $entries { lindex $entry 0 }]
        set mean [expr {double([tcl::mathop::+ {*}$heights]) / [llength $heights]}]
        lappend fragments [list $mean [lsort -integer -$direction -index 0 $entries]]
    }
    set order {}
    foreach fragment [lsort -real -$direction -index 0 $fragments] {
        foreach entry [lindex $fragment 1] {
            lappend order [lindex $entry 1]
        }
    }
    return $order
}

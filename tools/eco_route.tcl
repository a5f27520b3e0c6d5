# Routing of a functional ECO on the routed top, by laypnr's edit session:
# follow_edits, called ahead of the edits, records them; called again with
# -detailed, it places the changed cells, routes the changed nets globally
# and in detail, and extracts. global_route -end_incremental closes the
# session.
proc eco_route_begin {} {
    follow_edits
}

# The router rests once its count of violations falls too slowly; each
# further detailed_route with another seed (up to eco_route_retries) starts
# again from the wires that it left.
proc eco_route_finish {route_args extract_args} {
    set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
    global_route -end_incremental
    puts "eco: edit session: $result"
    set retries [expr {[info exists ::eco_route_retries] ? $::eco_route_retries : 0}]
    for {set seed 1} {$seed <= $retries && [dict get $result violations] > 0} {incr seed} {
        detailed_route {*}$route_args -or_seed $seed
        set report $::build_dir/reports/eco_route_seed$seed.drc.rpt
        detailed_route -check_only -output_drc $report
        set in [open $report]
        set left [regexp -all -line {^violation type} [read $in]]
        close $in
        dict set result violations $left
        puts "eco: detailed route with seed $seed leaves $left violations"
    }
    return $result
}

# Routing of a functional ECO on the routed top, by laypnr's edit session:
# follow_edits, called ahead of the edits, records them; called again with
# -detailed, it places the changed cells, routes the changed nets globally
# and in detail, and extracts. global_route -end_incremental closes the
# session.
proc eco_route_begin {} {
    follow_edits
}

proc eco_route_finish {route_args extract_args} {
    set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
    global_route -end_incremental
    puts "eco: edit session: $result"
    return $result
}

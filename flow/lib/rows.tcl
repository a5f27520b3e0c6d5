# An empty row of two sites at the west edge of the core at each row level
# that has no row, in the orientation that the level takes in the band.
proc fill_row_levels {} {
    set block [ord::get_db_block]
    set levels {}
    foreach row [$block getRows] {
        dict set levels [lindex [$row getOrigin] 1] [list [$row getOrient] [$row getSite]]
    }
    set heights [lsort -integer [dict keys $levels]]
    lassign [dict get $levels [lindex $heights 0]] first_orient site
    set height [$site getHeight]
    set x [[$block getCoreArea] xMin]
    set added 0
    for {set y [lindex $heights 0]} {$y <= [lindex $heights end]} {incr y $height} {
        if {[dict exists $levels $y]} continue
        set flipped [expr {(($y - [lindex $heights 0]) / $height) % 2}]
        set orient [expr {$flipped == ($first_orient eq "R0") ? "MX" : "R0"}]
        odb::dbRow_create $block level_row_$added $site $x $y $orient HORIZONTAL 2 [$site getWidth]
        incr added
    }
    puts "rows: $added empty rows at levels beside the tile rows"
}

# EARLIEST ARRIVAL OF THE BAND INPUTS
# The earliest change at each group of the tile's band inputs after the mean
# clock arrival of the tile's registers, in ps, as the top's routed timing gives
# it at FF in func mode over all eight tiles: scripts/tile_input_arrival.tcl on
# release 1.1's top (commit f6375fd, its whole sign-off run's netlists and
# parasitics). The tile's minimum input delays are these less the margin,
# rounded down to whole ps, and check-tile-inputs holds every later top to
# them: its earliest arrivals, less the margin, must not fall below them.
set tile_input_earliest {rst_n 32.1 vec_* 29.4 load_* 14.2 hold 111.5}
# For the top's layout to move between releases.
set tile_input_margin 8

proc tile_input_min {pattern} {
    expr {int(floor([dict get $::tile_input_earliest $pattern] - $::tile_input_margin))}
}

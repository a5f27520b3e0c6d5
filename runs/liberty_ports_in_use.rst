Liberty views in use
====================

Up to now ``make check-liberty-ports`` held every view to the routed macro
with ideal edges at every pin. We now also compare each view in use: the
tile at the largest slew over the eight tiles that the top's routed timing
gives at each tile pin, and the core at the transitions that the integration
notes give at its pins (clock 100, 60 and 45 ps, other inputs 65, 40 and
30 ps at SS, TT and FF).

First run
---------

The first run in use failed on release 1.2's tile at every corner, with the
setup and hold arcs of the band inputs off by up to 34 ps in opposite
directions::

    besra_tile SS in use: hold of vec_data[228] (fall, clk_core) is 61.4 ps in the view and 95.4 in the layout
    besra_tile SS in use: setup of vec_data[228] (fall, clk_core) is -27.2 ps in the view and -60.5 in the layout
    liberty_ports: FAIL at a transition of 0 largest +5.1 ps (besra_tile SS late scan_out[2] rise) with 0 faults, in use largest -34.1 ps (besra_tile SS hold vec_data[228] fall) with 6873 faults, over 12 of 12 views (at most 10 ps), 125 s

The fault was in the analysis, not in the view. The layout session sets a
drive resistance of 0 on every input, and the timer takes a drive resistance
over an input transition, so the layout was timed at a slew of 0 while the
view was read at the top's slew (253.5 ps at ``vec_data[128]``, SS). The
layout figures of ``vec_data[228]`` stayed the same at 0, 160 and 250 ps. An
input with a transition now gets the transition alone, and the layout's
setup of ``vec_data[228]`` (fall, SS) moved from -60.5 to -26.5 ps, against
-27.2 ps in the view.

Results
-------

Largest difference between view and layout (ps) and its arc:

======= ========================= ========================= ============================= =============================
View    Release 1.2, at 0         Release 1.2, in use       Later build, at 0             Later build, in use
======= ========================= ========================= ============================= =============================
tile SS +5.1 late scan_out[2]     +5.0 late scan_out[2]     +5.8 late sum_valid           +5.8 late sum_valid
tile TT +3.1 early scan_out[2]    +3.1 early scan_out[2]    +3.6 late sum_valid           +3.6 late sum_valid
tile FF +2.3 setup vec_valid      +2.3 setup vec_valid      +2.3 late sum_valid           +2.3 late sum_valid
core SS +1.2 setup axi_wvalid     +1.2 late result_data[45] +1.2 late result_data[148]    +1.1 late result_data[148]
core TT +0.7 late scan_out[24]    +0.7 late scan_out[24]    +1.0 late axi_rdata[8]        +1.0 late axi_rdata[8]
core FF +0.7 late result_data[54] +0.7 late result_data[54] +0.7 late stream_out_data[61] +0.7 late stream_out_data[61]
======= ========================= ========================= ============================= =============================

The slews at the tile pins were 27.9, 18.9 and 14.4 ps on the clock pin and
up to 253.5, 217.9 and 201.6 ps on the band inputs at SS, TT and FF in
release 1.2, and 30.5, 23.4 and 20.1 ps and up to 262.5, 215.9 and 195.2 ps
in the later build. The later build is an unreleased development build whose
outputs were read as they stood. The check took 143 s and 140 s with
``CHECK_THREADS=3``::

    liberty_ports: PASS at a transition of 0 largest +5.1 ps (besra_tile SS late scan_out[2] rise) with 0 faults, in use largest +5.0 ps (besra_tile SS late scan_out[2] rise) with 0 faults, over 12 of 12 views (at most 10 ps), 143 s
    liberty_ports: PASS at a transition of 0 largest +5.8 ps (besra_tile SS late sum_valid rise) with 0 faults, in use largest +5.8 ps (besra_tile SS late sum_valid rise) with 0 faults, over 12 of 12 views (at most 10 ps), 140 s

``make check-liberty-ports-fault`` reads the tile's FF view with 15 ps added
to every entry away from a clock transition of 0. It passed on both builds,
in 126 s and 140 s::

    liberty_ports: FAIL at a transition of 0 largest +5.8 ps (besra_tile SS late sum_valid rise) with 0 faults, in use largest +17.3 ps (besra_tile FF late sum_valid rise) with 1508 faults, over 12 of 12 views (at most 10 ps), 140 s
    liberty_ports_fault: PASS the check fails in use and passes at 0 with the view shifted (besra_tile:FF:15 ps)

At FF the tile's view is within 2.3 ps of the tile's own analysis at the
clock slew that the top delivers. The tile's clock-to-output arcs at FF that
the flat check times about 22 ps later than the view are therefore not
explained by the view's dependence on the clock slew. That cause is still
open. The tile's outputs are compared at the loads of the tile's constraints
and not at the top's wires.

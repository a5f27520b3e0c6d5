Tile views against the flat design
==================================

Release 1.2's flat check timed the early clock-to-output of the tiles at FF
about 22 ps sooner than the top did through the tile's Liberty view, and the
top padded every end behind a tile with 30 ps of extra hold margin to cover
the difference (83 hold cells of the class "tile to register"). We traced one
path stage by stage, found that the flat design and not the view was wrong,
corrected the flat design and removed the extra margin.

Trace
-----

The path is ``u_tile_4/t9_result[13]`` to ``u_drain.capture_data[141]`` on
release 1.2's routed top (runs 18 and 19), func mode at FF, with both clock
pins aligned. The view side is the top's netlist and extraction with the
tile's FF view, as the top's layout and sign-off time it; the flat side is
the flat design of ``check-flat-timing``, before and after the correction.

=================================== ================== ================== ==================
Item                                Through the view   Flat, release 1.2  Flat, corrected
=================================== ================== ================== ==================
clock at the tile's pin             114.3 ps,          112.5 ps,          113.9 ps,
                                    slew 12.6 ps       slew 8.9 ps        slew 12.6 ps
tile's own clock tree to the flop   in the arc         77.6 ps            78.6 ps
data part, flop to the tile's pin   in the arc         47.0 ps            55.2 ps
clock-to-output at the pin          146.4 ps           124.8 ps           133.7 ps
load on the tile's output driver    14.25 fF           0.39 fF            13.88 fF
derates                             0.95 early on the  0.95 early on      0.95 early on
                                    arc                cells and nets     cells and nets
arrival at the end                  290.1 ps           254.4 ps           289.1 ps
hold slack                          +43.8 ps           +8.0 ps            +42.8 ps
=================================== ================== ================== ==================

The clock and the derates agree, and the data part differs by its load. The
view times the arc at the pin's own capacitance (11.57 fF, the tile's
extracted output net) plus the top's wire and pins, which is the load that
the tile's own analysis gives the same driver (11.34 fF and 146.0 ps with
ideal clock edges). The flat design gave the driver its pin loads alone,
for two reasons:

* the flat script read the top's parasitics a second time after the
  constraints, and that second read dropped the networks of every net that
  crosses a tile pin, which the tiles' parasitics had joined at the pin;
* where the two networks are joined, the timer keeps only the top's
  capacitance on the pin's node. The tile's extraction puts most of a port
  net's capacitance on the port node itself (10.1 of 11.3 fF on
  ``sum_data[3]``), so even a join in the right order lost it there: on 27 of
  96 sampled output nets the driver still saw under 80% of its two
  extractions' total.

The flat design now reads each level's parasitics once, after the
constraints, the top's first, and each tile copy reads a copy of the tile's
extraction in which every capacitance of a port node sits on a node of its
own, one milliohm inside the port (``scripts/flat_design.tcl``). Every one of
the 96 sampled nets then sees at least its two extractions' total. The same
loss applied to the tiles' clock pins and band inputs. With the correction,
tile 4's root clock gate drives 1.88 fF instead of 1.22 fF and clocks the
tile 1.4 ps later.

Ends behind the tiles
---------------------

``make view-hold-ends`` times at FF every end of the top whose worst hold
path starts in a tile, once through the view and once flat. On release 1.2's
layouts (runs 18 and 19)::

    view_hold_ends: 273 ends, view minus flat from -1.6 to +2.0 ps (median +0.7), worst slack view 38.0 flat 37.2 ps, 254 s

Before the correction the same ends read up to 20.0 ps apart (view minus
flat, median +1.5 ps, with only the second read fixed) and 35.9 ps apart on
the traced path (release 1.2's flat script). The top's hold repair therefore
takes the common margin (5 ps, 3 ps in the ECO) on ends behind a tile as on
any other, and the 30 ps block margin is gone (``flow/besra_tc/setup.tcl``).
The residual of up to 2.0 ps lies within the ECO's margin.

The view itself needs no change. Writing it without the constraints' output
load (10 fF) gave a byte-identical file, since the timing model tabulates the
output arcs from the pin's own capacitance and adds no port load. The
Liberty check's comparison in use (``runs/liberty_ports_in_use.rst``) puts
the tile's views within 5.8 ps of the tile's own analysis at the slews that
the top delivers, and the core's within 1.2 ps at the transitions of the
integration notes. The core's view is written by the same script, with the
same settings, and shares no part of the flat design's fault.

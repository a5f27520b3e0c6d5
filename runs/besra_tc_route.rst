Top clock trees, routing and first sign-off run
===============================================

The top was taken from the placed database through both clock trees,
routing on M1 to M7, two ECO rounds and fill to GDS with the tiles' layouts
(``make final-besra_tc``, about 7 minutes on three threads), and signed off with
the whole run (31 minutes on eight threads).

Global route
------------

With the drain's empty flag registered and the stream pass registers placed in
the west strip, the inverter behind each one drives across the macro on M6 and
M7 with one repeater halfway. A full repair after global routing added about
10,000 buffers and overflowed the band, so that stage repairs timing only.
Global routing then ended at +37.2 ps with no overflow on any layer (it was
-52.5 ps with 1 track over).

Clock trees
-----------

The banks' clock pins are taken off before the tree and each gets its own
buffer from the parent of the nearest register leaf afterwards, which cured
the clock slew and port skew failures of the first tree. ``clk_fabric`` is
brought to ``clk_core``'s arrival by nine buffers at its root. Each tile's clock
pin is reached in 193 to 253 ps at SS, within the 350 ps share, and the tiles'
own latency from their views is 120 to 170 ps.

About 11,700 hold buffers went in, mostly on shift paths between flops under
different gated branches.

Power grid
----------

The first grid dropped 3.45% at the top's share of 2%. The M7 straps at a
10.8 um pitch and M8 and M9 at 21.6 um brought it to 1.05% on VDD and 1.18% on
VSS. Rows and straps keep a halo from the banks, which removed about 2,800
router shorts and unblocked the banks' pins.

Sign-off
--------

=============================== =============
Figure                          Value
=============================== =============
Setup slack, func SS, TT, FF    +96.6, +179.9, +213.8 ps
Hold slack, func SS, TT, FF     +17.6, +11.0, +5.7 ps
Setup slack, scan_shift SS      +909 ps
Clock latency, skew             367 ps, 72 ps
Port skew, clk_core, clk_fabric 18.5 ps, 4.8 ps
Clock slew at TT                38.9 ps
Static IR drop                  1.05% VDD, 1.18% VSS
Power at TT                     83.1 mW
Placed cells                    52,219
Router violations               0
=============================== =============

The verdict was SIGNOFF FAIL on four checks:

* ``electrical``: 129 slew violations on the clock gates' test-enable pins,
  worst 0.79 ns against 0.32 ns. The flow timed ``scan_en`` and ``test_mode``
  as constants and never buffered them. They are now freed from case analysis
  during repair, and ``electrical`` passes 13 of 13 on the final layout
  (``--only`` run).
* ``gatesim``: seeds 2 and 3 of the synthesized netlist stopped at 4 ns on the
  tile's accumulator-spacing assertion. From a random start the per-tile reset
  register can come up released before the reset reaches it, so the tile
  judged random inputs. The assertion now sits in the issue logic, disabled by
  the reset pin (commit 895c719). The final netlist passed every run.
* ``drc``: one ``V0.M1.AUX.3`` marker at (112.83, 41.45), inside ``u_tile_5`` at
  about (36.79, 35.23) in the tile's own coordinates. The tile's own run checks
  36 of its 56 windows and did not reach it, so the fault is in the tile's
  layout.
* ``record``: the top had no row in ``signoff.csv`` yet.

.. image:: besra_tc_route.png

The whole run was on the layout just before the test-enable fix; drc, ir and
power have not been rerun on the final layout by this run.

Flat clock insertion and skew
-----------------------------

The project's own check (``make check-clock-insertion``) times every flop of
the top and of the eight tiles flat at SS, with each tile's parasitics read
by path.

==================== ============================ ==============================
Clock                Layout of 06:10              Final layout (commit 3a142bc)
==================== ============================ ==============================
clk_core insertion   438.3 ps                     434.7 ps
clk_core skew        124.3 ps (limit 100, missed) 80.7 ps
clk_fabric insertion 366.7 ps                     397.2 ps
clk_fabric skew      14.2 ps                      10.0 ps
==================== ============================ ==============================

On the earlier layout the tiles' flops arrived at 314 to 349 ps and the top's
late end at 438 ps (the scheduler's bank controls and the tile reset
registers). The final trees, with the banks' clock pins hung on the register
tree and ``clk_fabric`` balanced at its root, bring the spread within the
limit.

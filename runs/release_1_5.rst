Release 1.5: base revision B
============================

Release 1.5 is commit 9af9228. It is a new base layout of both levels: the
function of release 1.4 (``RESULT_FLAGS`` and ``REVISION``, made as ECO 1 on
release 1.3's routed top) now stands in the RTL, and both levels carry spare
cells for a later metal-only change. Outline, ports, pins, pin order and
layers are those of release 1.4. The release run ran from a clean clone
beside the project's lock folder, with ``build/`` a link to an empty folder:

::

    make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=8 HANDOFF_THREADS=8

The run started at 07:27:32 on the machine's clock and printed ``signoff:
PASS every step ran and passed, and the hand-off folder is built`` at
08:46:10, 79 minutes later (``release_1_5_run.txt``):

* the tile to GDS and its views, then its whole run (run 25) beside the
  top's layout: SIGNOFF PASS, 27 checks, setup +71.0 ps at func SS, hold
  +9.2 ps at FF, 2,809.1 um2;
* the top's whole run (run 26): SIGNOFF PASS, 29 checks, DRC included,
  setup +57.3 ps, hold +1.6 ps at FF, 7,674.2 um2, 82.58 mW;
* the top's views, then every project check (``checks.txt``): flat timing
  +56.5 / +1.6 ps over 12 runs, band inputs earliest 24.5 ps, insertion
  396.6 and 375.3 ps with skews 67.8 and 25.2 ps, layout targets 8 of 8,
  idle 5.1%, IR drop 1.267%, pin pairs 258 of 258, Liberty within 4.8 ps,
  scan 40 of 40 chains with 41,971 flops, seam 0 markers, both floorplan
  checks with the spares and the 28 spare faults, and the fault runs of the
  band-input, Liberty and seam checks failing as they must;
* the hand-off folder, whose SDCs give the project's port slacks within
  0.000 ps on all 4,924 of them.

A first candidate (commit 3b4cfdd, guard of 5 ps on the band inputs) was
stopped during the top's whole run, once the development build's
``check-tile-inputs`` had failed on the same flow (below); commit 9af9228
sets the guard to 8 ps. The tile of the release run is the development
build's byte for byte (GDS sha256 f007fa90...), and so are its views. Both
levels also give SIGNOFF PASS with ``--release`` on the release run's
layouts (28 and 30 checks, ``runs/besra_tile_release_1_5.txt``, ``runs/besra_tc_release_1_5.txt``).

Spare cells
-----------

The specification's Spare cells section gives the plan: clusters of one
each of seven RVT gates, a ``clk_core`` scan flop (the top adds a
``clk_fabric`` one) and a tie-low, on a grid whose cells keep every point
within 12 um of a cluster, so that no logic cell stands more than 14 um from
a spare of each kind. ``flow/lib/spares.tcl`` places them after global
placement and a first legalization, in the free sites nearest each cluster's
middle. The floorplan checks hold the placed spares to the plan on the
placed DEFs of the release run:

================================ ======================== ========================
Figure                           Plan (specification)     Placed (release run)
================================ ======================== ========================
tile clusters                    30, a 5 x 6 grid         30
tile cells, area                 270, 32.4 um2            270, 32.4 um2 (1.2% of
                                                          2,809.1 um2)
top clusters                     band and strips by the   151: band 102 and 8 dense,
                                 grid, a second one where north 16, south 16 and 9
                                 60 registers of the      dense
                                 dense units stand
top cells, area                  1,510, 218.0 um2         1,510, 218.0 um2 (2.8% of
                                                          7,674.2 um2)
largest distance to a spare      14 um                    tile 12.9 um (oai21,
of each kind                                              xnor2), top 12.8 um
                                                          (flop_fabric, oai21)
gate inputs on their own tie     all                      tile 450, top 2,416, none
                                                          off
gate outputs open                all                      tile 210, top 1,057
dont_touch (gates and ties)      all                      tile 240, top 1,208
spare flops on chains, SE on     all                      tile 30, top 302
scan_en, CLK from their clock
================================ ======================== ========================

The dense count follows the placement: the first layout with spares, on a
fixed 12 um pitch and 40 registers, gave 195 clusters (281.5 um2, 3.6% of
the top's cell area), which the grid by reach and 60 registers brought to
151. After the tree, every spare flop hangs on a leaf buffer of its own
clock (``scripts/spare_leaves.py`` on the final DEFs: the top's 302, 9.7 um
away on average and at most 42.0 um; the tile's 30, 12.7 um and at most
21.8 um). ``make check-spares-fault-besra_tile`` and ``-besra_tc`` show each
spare check failing on 14 faulted copies (a gate removed, renamed, swapped
or moved out of its region, an output loaded, an input on another cluster's
tie, a second tie, a dont_touch flag cleared, the report missing or cut, a
cluster removed, a flop off its chain, its SE or CLK moved).

Layouts before the release
--------------------------

Each attempt is a development layout of the same RTL, with the flow's own
figures (the router's extraction at SS) unless a sign-off run is named.

=========================================== ======================================= ===================================
Attempt                                     Result                                  What followed
=========================================== ======================================= ===================================
tile with spares, repair after the tree to  accumulator paths at 36.6 ps after the  repair to 45 ps: 63.0 ps after the
15 ps                                       tree, 30.5 ps routed                    tree, 59.4 routed, sign-off +71.0
top, fixed 12 um pitch, flags free          flags paths -24.0 ps after detailed     flags fixed in the middle of the
                                            route, +15.1 after the ECO stage,       south strip; the grid by reach
                                            195 clusters (3.6%)
top, flags fixed in the south strip         global placement's wire 10% longer,     flags fixed at the band's bottom
                                            fill capture registers 100 um from
                                            their pins, 104,620 router violations
                                            left (M6, M7)
top, flags fixed at the band's bottom       15,006 router violations left around    flags left to the placer
                                            the point where their 248 inputs meet
top, flags free, grid by reach              routed clean; sign-off: hold -4.8 ps at the ECO stage reads the
                                            FF on stream_in_data[173]; the flow     constraints again on the
                                            read +15.2 ps there                     extracted wires
top, constraints read again in the ECO      SIGNOFF PASS, setup +63.1, hold +1.3;   guard of the band inputs back
stage, guard of 5 ps                        check-tile-inputs 0.6 ps short          to 8 ps (below)
=========================================== ======================================= ===================================

The port delays count from the register nearest the mean clock arrival,
which the constraints pick when they are read. The ECO stage read them before
any parasitics, and the pin that they picked gave ``stream_in_data[173]``
+15.2 ps of hold at FF; read again on the extracted wires, the flow reads
-4.2 ps there, near sign-off's -4.8, and repairs it.

Result flags
------------

Left to the placer, the two flags stand at the top of the band, west of the
centre (``u_control.result_inf`` at 84.2, 134.7 um and ``result_nan`` at
85.3, 135.0 um), and their fan-in of 427 cells, the result registers
included, spans x 8.4 to 272.5 um and y 0.5 to 136.1 um
(``scripts/flags_timing.tcl`` on the release run's top). The worst setup path
into them has +141.6 ps at SS (``u_drain.result_data[231]`` to
``result_nan``), so they are not among the top's worst paths: those are the
stream pass to ``stream_out_data[67]`` (+57.3 ps) and the tiles' sums into the
drain's reduction (+58.1 ps). Against release 1.3's +74.0 ps
(``result_ready`` to ``u_control.busy``) the top lost 16.7 ps, on paths that
ECO 1 did not touch; release 1.4's ECO had left +26.2 ps on the flags' own
paths.

Clock of a tile's registers
---------------------------

The top's flow delivers the tiles' band inputs no earlier than their budget
after the mean clock arrival at a tile's registers. It took that clock as the
arrival at the tile's pin plus the tile's mean latency, measured in the
tile's view with a sharp edge at its clock pin. The tile's latency grows with
the slew at the pin (83.6 ps at 0 ps to 88.6 ps at 40 ps on release 1.4's
tile), and the top brings 16 to 22 ps there. The tile's FF view now gives the
latency for pin slews of 0 to 60 ps (``besra_tile_clock_ff.tcl``: 91.6 to
97.6 ps on release 1.5's tile), and the top reads it at each tile's pin slew.

The table gives each tile's register clock at FF as the top's flow had it at
the end of its ECO stage (the router's extraction) and as the flat check
reads it (``check-tile-inputs``, sign-off parasitics), on the release run's
layout. "Before" is the pin arrival plus the view's latency at a sharp edge
(91.6 ps), the way the flow took it until this release:

======== ========= ========== ====== ===== ====== ============ =============
Tile     Pin, ps   Pin slew   Before After  Flat   Flat-before  Flat-after
======== ========= ========== ====== ===== ====== ============ =============
u_tile_0 100.6     19.5       192.2  195.4  196.9  4.7          1.5
u_tile_1 96.7      18.7       188.3  191.4  192.6  4.3          1.2
u_tile_2 98.6      18.2       190.2  193.2  194.1  3.9          0.9
u_tile_3 103.1     17.3       194.7  197.6  199.3  4.6          1.7
u_tile_4 105.5     20.0       197.1  200.3  202.3  5.2          2.0
u_tile_5 98.2      16.6       189.8  192.6  193.8  4.0          1.2
u_tile_6 96.7      17.4       188.3  191.2  192.2  3.9          1.0
u_tile_7 100.4     20.1       192.0  195.2  197.2  5.2          2.0
======== ========= ========== ====== ===== ====== ============ =============

The error falls from 3.9 to 5.2 ps to 0.9 to 2.0 ps. On release 1.3's final
layout the same correction gave 1.9 to 2.9 ps on the flow's extraction, and
0.2 to 0.3 ps when the flow read the sign-off run's parasitics, so the rest is
the difference between the two extractions, not the clock model.

The guard on the band inputs was first set to 5 ps from this figure. On the
first layout with spares that left ``u_tile_0/vec_data[94]`` at 28.4 ps in the
flat design against the 29 ps that ``check-tile-inputs`` asks: its clock
2.6 ps later and its input 3.0 ps earlier than the flow had them when it
delivered the inputs on the global routes. The guard is therefore 8 ps: the
corrected clock's error and the routes after the last delivery, with 2 ps
to spare. On the release run the earliest band input is 24.5 ps after the
tile's clock (``load_*`` at ``u_tile_2``, at least 14 ps needed; vec_* 43.3
ps, at least 29), and ``check-tile-inputs-fault`` still fails with 20 ps more
claimed, as it must.

Release 1.4 against release 1.5
-------------------------------

``scripts/release_figures.py --before`` release 1.4's release build (its
tile and ECO'd top, runs 23 and 24, and the checks on them) ``--after``
release 1.5's (runs 25 and 26), both read from their release runs'
folders:


======================== =========== ===========
Tile (besra_tile)        Release 1.4 Release 1.5
======================== =========== ===========
cells                    16,182      16,691
cell area, um2           2,755.8     2,809.1
hold buffers             290         432
setup slack, func SS, ps 82.2        71.0
hold slack, func SS, ps  19.1        15.4
setup slack, func FF, ps 298.2       301.8
hold slack, func FF, ps  9.68        9.23
======================== =========== ===========

======================== =========== ===========
Top (besra_tc)           Release 1.4 Release 1.5
======================== =========== ===========
cells                    42,721      44,552
cell area, um2           7,646.2     7,674.2
hold buffers             2,115       2,109
setup slack, func SS, ps 26.2        57.3
hold slack, func SS, ps  13.1        13.5
setup slack, func FF, ps 190.1       153.0
hold slack, func FF, ps  2.58        1.56
======================== =========== ===========

=================================================== =========== ===========
Whole core                                          Release 1.4 Release 1.5
=================================================== =========== ===========
longest scan chain, flops                           1,052       1,062
shift cycles a pattern                              1,052       1,062
flat hold slack, func FF, ps                        2.60        1.60
flat hold slack, func SS, ps                        13.1        13.5
flat hold slack, scan_shift FF, ps                  2.60        1.60
flat hold slack, scan_shift SS, ps                  13.1        13.5
flat setup slack, func FF, ps                       200.3       165.9
flat setup slack, func SS, ps                       26.2        56.5
flat setup slack, scan_shift FF, ps                 959.8       966.1
flat setup slack, scan_shift SS, ps                 919.2       932.2
clk_core insertion delay, ps                        405.3       396.6
clk_core skew, ps                                   67.9        67.8
clk_fabric insertion delay, ps                      377.7       375.3
clk_fabric skew, ps                                 31.8        25.2
largest Liberty difference at a transition of 0, ps 5.80        4.80
largest Liberty difference in use, ps               5.80        4.80
full-load power at TT, mW                           120.5       121.4
idle power at TT, mW                                5.58        6.24
standard-cell leakage of 1,024 cores at TT, mW      379.1       358.3
workload power of the top at TT, mW                 82.6        82.6
=================================================== =========== ===========

===================================== =========== ===========
Tile, hold buffers by class           Release 1.4 Release 1.5
===================================== =========== ===========
  hold buffers, functional from port  155         276        
  hold buffers, functional from flop  73          91         
  hold buffers, shift between gates   54          58         
  hold buffers, shift from port       7           7          
  hold buffers, shift within one leaf 1           0          
===================================== =========== ===========

===================================================== =========== ===========
Top, hold buffers by class                            Release 1.4 Release 1.5
===================================================== =========== ===========
  hold buffers, functional from port                  837         757        
  hold buffers, functional from logic                 483         575        
  hold buffers, to bank pin                           430         382        
  hold buffers, shift between gates                   205         190        
  hold buffers, to tile pin                           111         111        
  hold buffers, functional from flop                  32          82         
  hold buffers, shift from tile pin                   5           7          
  hold buffers, shift within one gate, between leaves 7           2          
  hold buffers, shift from port                       2           3          
  hold buffers, no load                               3           0          
===================================================== =========== ===========

========================================================== =========== ===========
Whole core, hold buffers by class                          Release 1.4 Release 1.5
========================================================== =========== ===========
  hold buffers, tile: functional from port                 1,240       2,208      
  hold buffers, top: functional from port                  837         757        
  hold buffers, tile: functional from flop                 584         728        
  hold buffers, top: functional from logic                 483         575        
  hold buffers, tile: shift between gates                  432         464        
  hold buffers, top: to bank pin                           430         382        
  hold buffers, top: shift between gates                   205         190        
  hold buffers, top: to tile pin                           111         111        
  hold buffers, top: functional from flop                  32          82         
  hold buffers, tile: shift from port                      56          56         
  hold buffers, top: shift from tile pin                   5           7          
  hold buffers, top: shift within one gate, between leaves 7           2          
  hold buffers, tile: shift within one leaf                8           0          
  hold buffers, top: shift from port                       2           3          
  hold buffers, top: no load                               3           0          
========================================================== =========== ===========

The spares add 270 cells to a tile and 1,510 to the top; the tile's new
placement also took 142 more hold cells, all but a few on functional paths
from its ports (155 to 276), whose cause was not traced. The tile's repair
took fewer SLVT cells (1.9% of its cells against 3.4%), and the core's
leakage at TT fell from 379.1 to 358.3 mW over 1,024 cores, the spares'
0.24 mW included. Idle power rose from 5.58 to 6.24 mW: the 332
spare flops of a core are clocked on every cycle from leaves of the
free-running trees, which is the likely cause, reasoned but not measured
apart.

DRC
---

The top's whole run (run 26) and seeded DRC runs 51 to 56 (``signoff run
signoff/besra_tc.toml --only drc --seed N``, each with its own output folder,
on the release run's GDS) found no marker outside the classes that stock
blocks also show. The tile's whole run (run 25) and seeds 51 to 54 did the
same on the tile's GDS and drew all 56 of its windows.
``scripts/drc_windows.py --def`` gives the top's union by what lies under
each window, and ``--need`` with the 166 windows that hold spare cells
(``scripts/spare_windows.py``; ``release_1_5_drc.txt`` has the whole
listing)::

    class         windows  drawn  never
    tile              240     45    195
    band              218    183     35
    channel            94     26     68
    edge strip         86     55     31
    all               638    309    329
    drc_windows: 150 of 166 needed windows drawn

309 of 638 windows are drawn. 47 windows that hold the top's own cells were
never drawn, listed by column and row (column 0 west, row 0 south, each
window 9.776 x 9.708 um):

* band (35): 1,7 17,7 24,7 27,8 2,9 7,9 10,9 21,9 24,9 26,9 28,9 2,10
  5,10 7,10 10,10 23,10 26,10 27,10 28,10 1,11 2,11 4,11 7,11 8,11 10,11
  23,11 26,11 27,11 28,11 7,12 24,12 26,12 28,12 26,13 4,14
* edge strip (12): 0,0 1,0 4,0 26,0 0,7 28,7 28,14 0,21 2,21 9,21 26,21
  27,21

Of them, 16 hold spare cells: 0,0 0,21 2,21 4,0 5,10 9,21 23,10 23,11
26,0 26,21 27,8 27,21 28,9 28,10 28,11 28,12.

Failed or unchecked
-------------------

* The top's setup slack is +57.3 ps against release 1.3's +74.0 ps; the
  loss lies on the stream pass and the tiles' sums into the drain, paths
  that the flags do not touch, and was not traced further.
* The tile lost 11.2 ps of setup slack (+82.2 to +71.0) and took 142 more
  hold cells with its new placement; the hold cells' cause was not traced.
* The rise of idle power (5.58 to 6.24 mW) is put down to the spare flops'
  clocks by reasoning; no run measured it apart.
* The top's hold slack is +1.6 ps at FF, near the margin, as in earlier
  releases.
* The spares' use in a metal-only change was not tried on a layout.
* Two placements of the flags beside their inputs were tried and left, since
  the top did not route; the flags stand where the placer puts them.
* DRC: the windows listed above that hold the top's own cells or spares were
  not drawn by any run.
* No seam check across the north and south edges (rows do not abut there).
* No locked limit was found to misstate the requirements.

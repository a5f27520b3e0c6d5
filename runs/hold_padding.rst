Hold padding of release 1.2
===========================

This record covers the hold buffers of both levels: what they padded in
release 1.1, the cause of each class, the fix at that cause, and the counts
and costs on the new layouts. Every figure names the layout it comes from.

``scripts/hold_buffers.py`` names every hold buffer of a DEF by the path it
pads, in two ways:

* by its neighbours (the classes of earlier records): it follows the
  buffer's chain back to the driver and forward to the loads, and for a shift
  path compares the clock paths of the two flops;
* by path ends: it follows the padded net through logic, back to the points
  where the paths start (registers, banks, tiles, ports) and forward to where
  they end (registers, scan inputs, clock gates, banks, tiles, ports). These
  classes do not depend on where along a path the repair put its cell, which
  the first kind does: the same wd_in path of a bank counts as "functional
  from flop" when it is padded after its register and as "to bank pin" when it
  is padded at the bank.

A hold buffer is a cell named ``hold`` and a number (the router's own hold
repair) or ``hold_cost`` and a number (the flow's repair by cost, below).

Layouts
-------

* Release 1.1: the final layouts of a clean ``make signoff`` of commit
  f6375fd (``runs/release_1_1_check.txt``); the tile GDS (sha256
  77400f76...) and the top GDS (c2a6b25b...) are those of release 1.1's own
  run.
* New: the final layouts of the flow of commit 9546e58, built in the
  project's build folder at 8 threads, the same layouts that the release run
  of that commit builds (``runs/release_1_2.rst``).

The tile in release 1.1
-----------------------

=========================================== ======= ===== =============================
Class (neighbours)                          Buffers Share Path ends
=========================================== ======= ===== =============================
functional from port                            972 79.2% port to register (976)
shift between gates                             176 14.3% register to scan input (176)
functional from flop                             62  5.0% register to register (62)
shift from port                                  12  1.0% port to scan input (12)
functional from logic                             4  0.3% (in port to register)
functional from flop + shift between gates        2  0.2% register to register and scan
all                                           1,228
=========================================== ======= ===== =============================

915 of them were BUFx2 and 313 BUFx4 in the base flavour.

Causes and fixes:

* Port class. The tile's constraints gave its band inputs (rst_n, vec_*,
  load_*, hold) a minimum input delay of 0 from the mean clock arrival at its
  registers, so its own repair padded each input path for data that changes
  with that clock edge. The top registers those inputs and drives them over
  the band, so they change later. ``scripts/tile_input_arrival.tcl`` measures
  on the flat design at FF, in func mode, the earliest change at each tile's
  pins after the mean clock arrival of that tile's registers (the mean as the
  constraints' helper takes it, midway between early and late; the arrival at
  the output of the top's cell that drives the pin, which comes before the pin
  by the wire between them). On release 1.1's top, over all eight tiles:

  ======== ============== ============================ ==============
  Group    Earliest (ps)  At                           Minimum delay
  ======== ============== ============================ ==============
  rst_n    32.1           u_tile_2/rst_n               24 ps
  vec_*    29.4           u_tile_5/vec_data[36]        21 ps
  load_*   14.2           u_tile_3/load_data[18]       6 ps
  hold     111.5          u_tile_5/hold                103 ps
  ======== ============== ============================ ==============

  The tile's minimum input delays are these less a margin of 8 ps for the
  top's layout to move, rounded down (``flow/besra_tile/band_inputs.tcl``,
  read by ``flow/besra_tile/ports.sdc``; the tile's port budgets in
  ``signoff/besra_tile.toml`` follow). ``make check-tile-inputs`` holds every
  later top to them: on the flat design it measures the same figures and fails
  when one less the margin falls below the tile's minimum delay. It passes on
  release 1.1's layouts (6.2 ps of room on load_*, the least), and
  ``make check-tile-inputs-fault``, which claims 20 ps more for every group,
  fails as it must (4 of 4 groups short).
* Shift class. The tile's chains were stitched at placement by location and
  clock gate, so neighbours on a chain could sit on different branches of the
  tree, where derates count on the unshared part of their clock paths. After
  the tree is built the four chains are now stitched again in the order of a
  walk down the tree (``restitch_chains_by_tree``, as the top's chains are):
  the ends, port wiring and lengths stay (955 flops each). The walk that
  finds a chain's flops now also passes inverters, since repair had put an
  inverter pair behind a scan output that logic shares (chain 0 had stopped
  at 527 of its 955 flops there).
* Functional paths between flops, and every end behind a register: the hold
  repair by cost (below).

The repair by cost
------------------

A delay cell costs its delay at SS on the path whose hold it pads, and gives
its delay at FF. The kit's delay cells in the base flavour, HB1xp67 to
HB4xp67, have nearly one ratio of SS to FF delay (1.80 to 1.86 at a slew and
load in the middle of their tables, against 1.72 to 1.78 for BUFx2 to BUFx8),
and leak far less than buffers of the same delay (HB4xp67 0.36 nW at TT
against 1.34 nW for BUFx2, which gives half its delay). So what a pad costs at
SS follows the margin it buys at FF, and the waste is the margin bought
beyond the need, by too large a cell or by a cell that also delays loads that
did not need it.

``repair_hold_by_cost`` (``flow/lib/hold.tcl``) takes the ends that miss the
hold margin a net at a time. The ends of one net that still miss share one
delay cell on their own input pins, so that no other load of the net is
slowed: beside the pin of a single end, beside the net's driver for several.
The smallest cell comes first and steps up while the first of those ends
still misses, and while every one keeps its setup slack over the setup
margin; a step that breaks setup is taken back, and an end without room for
the smallest cell gets none. The router's own repair then takes what is left.
On the top it takes the ends behind input ports as well, which it pads with
one cell an end where the router's repair used about two (1,689 cells for 803
ends at the clock tree of one layout). On the tile the router's repair keeps
the ends behind the band inputs, and its cells are trimmed afterwards to the
smallest delay cell that keeps the margin (``trim_hold_cells``): 290 cells on
the routed tile, against 461 with those ends taken by cost.

One cause was found in the router's own repair. Once no end was left under
the margin, the router's repair padded every end that met hold narrowly,
against coupling and variation, which no limit of the specification asks
for: 1,645 ends on the global routes of one layout, with 1,710 cells, after
the repair by cost had taken them all. Its options (``tools/hold_repair.tcl``)
now keep it to the ends that still miss.

Trials on one netlist
~~~~~~~~~~~~~~~~~~~~~

Each trial ran the top's clock-tree and routing stages from one global-route
database, at 4 threads (the last row at 8). Counts are hold cells from
``hold_buffers.py``; setup is the flow's worst slack at SS.

================================================ ====== ======= ========= ============
Trial                                            CTS    Routed  Setup,    Setup,
                                                                CTS       routed
================================================ ====== ======= ========= ============
Release 1.1's netlist, its own repair            1,881  3,261   +16.8 ps  +31.7 ps
  (release 1.1's run)
Release 1.1's netlist, repair by cost, ports     1,220  2,368   +61.7 ps  +39.2 ps
  to the router, router's cells trimmed
New netlist, repair by cost, ports to the        2,414  3,760   +2.9 ps   +50.2 ps
  router, no trim
New netlist, repair by cost with ports, no trim  1,447  3,534   +72.9 ps  +42.5 ps
New netlist, as above, router's repair kept to   1,447  1,824   +72.9 ps  +64.2 ps
  ends that miss (the flow of commit 9546e58)
================================================ ====== ======= ========= ============

"Routed" is the stage after detailed routing (``6_route``). The second row
ran with the flow of the time, whose router repair padded 603 ends against
coupling at global route; the fourth padded 1,645 there. A trial on the new
netlist with the router's cells trimmed at every stage ended with 4,231 hold
cells in the final top: cells cut to the margin at the clock tree were padded
again on the global routes. The message of commit 11b24fc gives 1,521 cells
at CTS for the second row; that figure came from a trial on another netlist
(built with an earlier tile), and the row above is the one measured on
release 1.1's netlist.

The top
-------

Release 1.1's final top against the new one, by path ends:

=================================== ============ ========
Path ends                           Release 1.1  New
=================================== ============ ========
register to register                1,111        552
port to register                    1,002        785
register to bank                    831          379
register to scan input              240          49
port and register to register       60           52
tile to register                    8            0
port to scan input                  6            6
register to bank and scan input     1            0
register to clock gate and register 1            0
register to (no load)               1            0
port and register to clock gate    0            1
all                                 3,261        1,824
=================================== ============ ========

By neighbours:

=========================================== ============ ========
Class (neighbours)                          Release 1.1  New
=========================================== ============ ========
functional from flop                        1,009        74
functional from port                        1,000        784
functional from logic                       969          534
shift between gates                         216          47
to bank pin                                 29           377
shift within one gate, between leaves       23           2
from tile pin                               8            0
shift from port                             6            6
functional from flop + shift between gates  1            0
all                                         3,261        1,824
=========================================== ============ ========

The count fell by 44%. By path ends one class grew, from none to one cell
(a path from a port and a register to a clock gate's enable). By neighbours
"to bank pin" grew from 29 to 377, because the repair by cost puts its cell
at the bank's pin where the router's repair had padded the same paths after
their registers ("functional from flop", which fell from 1,009 to 74); by path
ends the paths into the banks took 379 cells against 831.

The port class is the padding of the inputs whose minimum input delay the
specification fixes at 0 ns, into registers clocked after the clock pin. The
constraint stays; the class fell from 1,002 to 785 cells because each end now
gets one delay cell stepped up to its need.

Across the hierarchy
--------------------

The clean ``make signoff`` of commit 9546e58 (``runs/release_1_2.rst``) gave
SIGNOFF PASS at both levels, but two of the project's checks failed on its
layouts:

* ``check-flat-timing``: hold -6.4 ps at FF (-4.3 ps at SS) on one path, from
  ``u_tile_4/t9_result[13]`` through the tile's ``sum_data[13]`` to
  ``u_drain.capture_data[141]``, in every mode and at every clock offset.
  Timed through the tile's view at FF, as the top's repair and its sign-off
  time it, the same path has +19.7 ps: the view, derated by the top's
  constraints, gives the tile's clock-to-output at 145.4 ps after its clock
  pin, where the flat design has 123.3 ps (75.9 ps of the tile's tree and
  47.4 ps of data), and the capture
  register's hold time is 0.9 ps there against 4.3 ps flat. Release 1.1 had
  the same views; its top kept more padding on these paths (the router's
  coupling padding), which hid the difference. Commit a78a66d has ends whose
  worst path starts in a tile meet the hold margin plus 30 ps
  (``hold_block_margin`` in ``flow/besra_tc/setup.tcl``); at the clock tree of
  the same netlist it padded 30 more ends (1,433 cells by cost against 1,403).
  On the final top of that commit the flat design at FF in ``func``, with the
  clock pins aligned, has +3.4 ps of hold and +151.8 ps of setup, and +34.7
  and +35.8 ps of hold between the two clocks (one run of
  ``scripts/flat_timing.tcl``, on parasitics that the sign-off command
  extracted with ``--only parasitics``; the whole check is in
  ``runs/release_1_2.rst``). Why the view's clock-to-output arc is later than
  the flat design's is not found yet.
* ``check-tile-inputs``: the new top delivers three groups of the tiles' band
  inputs earlier than release 1.1's did, by more than the 8 ps margin:

  ======== =============== ============ ============== =======
  Group    Release 1.1, ps New top, ps  Minimum delay  Verdict
  ======== =============== ============ ============== =======
  rst_n    32.1            29.8         24             short
  vec_*    29.4            22.0         21             short
  load_*   14.2            14.6         6              held
  hold     111.5           75.7         103            short
  ======== =============== ============ ============== =======

  The top's repair pads the tiles' input paths only to what the tile's views
  ask, and the views follow the tile's own padding, which now assumes the
  later arrival. Nothing in the top's flow holds it to the tile's budget, so
  a new top can break it; the check shows that it did. The flat check, which
  times the tile's input paths on both levels' wires, found no hold miss on
  them (its one miss is the path above), so no register misses hold; but the
  tile's own sign-off rests on an arrival that the top does not give.
  On the top of commit a78a66d the check fails on all four groups (rst_n
  30.2, vec_* 19.1, load_* 8.8, hold 66.9 ps). Through the tiles' views the
  top reads 25.4 ps of hold slack or more at every tile input pin at its clock
  tree (vec_* 25.4, load_* 31.5, rst_n 50.7, hold 79.0 ps), so a margin on
  those ends in the top's repair does not reach them: with 12 ps more on ends
  at tile input pins the clock tree stage of the same netlist padded no end
  more. The fix belongs in the top: measure each group's arrival against the
  tiles' clock as the check does, and pad a broadcast net once for all eight
  tiles until it arrives no earlier than the tile's minimum delay and the
  margin. It is not written yet; the miss stands in ``signoff/pending``.

The top of commit a78a66d
-------------------------

With the 30 ps on ends behind the tiles, the final top of commit a78a66d
(the same DEF in the project's build folder and in its clean run, sha256
b8e703ca...) holds 1,967 hold cells, against 1,824 on commit 9546e58 and
3,261 in release 1.1:

=================================== ============ ========= ========
Path ends                           Release 1.1  9546e58   a78a66d
=================================== ============ ========= ========
register to register                1,111        552       630
port to register                    1,002        785       759
register to bank                    831          379       384
register to scan input              240          49        40
port and register to register       60           52        57
tile to register                    8            0         90
port to scan input                  6            6         6
others                              3            1         1
all                                 3,261        1,824     1,967
=================================== ============ ========= ========

The paths from the tiles took 90 cells, against 8 in release 1.1: the class
grew, as the flat check asks.

Figures before and after
------------------------

Release 1.1's final layouts (the build folder of its clean run of commit
f6375fd) against those of commit 9546e58 (its clean run), both measured by
``scripts/hold_figures.py``: cells without fill, tap and decap cells, from the
final DEF; cell area, workload power and slack from each level's whole
sign-off run; leakage of the standard cells at TT from that run's power
check (the banks' model and the tiles left out of the top's); full-load and
idle power from ``check-idle-power``. The whole core counts eight tiles
and the top. The layouts of commit a78a66d (above) differ in the top alone.

::

    Generated by scripts/hold_figures.py.

    ========================================================== =========== =======
    Tile (besra_tile)                                          Release 1.1 9546e58
    ========================================================== =========== =======
    cells                                                      17,088      16,151
    cell area, um2                                             2,834.6     2,754.1
    hold buffers                                               1,228       290
    standard-cell leakage at TT, uW                            32.0        30.4
    of it in hold buffers, uW                                  1.47        0.10
    workload power at TT, mW                                   3.52        3.41
    setup slack, func SS, ps                                   86.7        59.4
    hold slack, func SS, ps                                    28.9        18.8
    setup slack, func FF, ps                                   311.0       291.7
    hold slack, func FF, ps                                    9.64        9.74
      hold buffers, functional from port                       972         156
      hold buffers, shift between gates                        176         55
      hold buffers, functional from flop                       62          72
      hold buffers, shift from port                            12          7
      hold buffers, functional from logic                      4           0
      hold buffers, functional from flop + shift between gates 2           0
    ========================================================== =========== =======

    ========================================================== =========== =======
    Top (besra_tc)                                             Release 1.1 9546e58
    ========================================================== =========== =======
    cells                                                      45,368      42,898
    cell area, um2                                             7,830.9     7,640.6
    hold buffers                                               3,261       1,824
    standard-cell leakage at TT, uW                            132.0       121.0
    of it in hold buffers, uW                                  1.70        0.77
    workload power at TT, mW                                   83.5        81.7
    setup slack, func SS, ps                                   48.2        68.3
    hold slack, func SS, ps                                    23.2        12.3
    setup slack, func FF, ps                                   155.0       178.0
    hold slack, func FF, ps                                    6.88        2.43
      hold buffers, functional from port                       1,000       784
      hold buffers, functional from logic                      969         534
      hold buffers, functional from flop                       1,009       74
      hold buffers, to bank pin                                29          377
      hold buffers, shift between gates                        216         47
      hold buffers, shift within one gate, between leaves      23          2
      hold buffers, shift from port                            6           6
      hold buffers, from tile pin                              8           0
      hold buffers, functional from flop + shift between gates 1           0
    ========================================================== =========== =======

    ================================================================ =========== ========
    Whole core (8 tiles and the top)                                 Release 1.1 9546e58
    ================================================================ =========== ========
    cells                                                            182,072     172,106
    cell area, um2                                                   30,507.7    29,673.6
    hold buffers                                                     13,085      4,144
    standard-cell leakage at TT, uW                                  387.8       364.3
    of it in hold buffers, uW                                        13.5        1.60
    standard-cell leakage of 1,024 cores at TT, mW                   397.1       373.0
    full-load power at TT, mW                                        123.0       119.3
    idle power at TT, mW                                             5.45        5.46
      hold buffers, tile: functional from port                       7,776       1,248
      hold buffers, tile: shift between gates                        1,408       440
      hold buffers, top: functional from port                        1,000       784
      hold buffers, top: functional from logic                       969         534
      hold buffers, top: functional from flop                        1,009       74
      hold buffers, tile: functional from flop                       496         576
      hold buffers, top: to bank pin                                 29          377
      hold buffers, top: shift between gates                         216         47
      hold buffers, tile: shift from port                            96          56
      hold buffers, tile: functional from logic                      32          0
      hold buffers, top: shift within one gate, between leaves       23          2
      hold buffers, tile: functional from flop + shift between gates 16          0
      hold buffers, top: shift from port                             6           6
      hold buffers, top: from tile pin                               8           0
      hold buffers, top: functional from flop + shift between gates  1           0
    ================================================================ =========== ========

The hold padding's own leakage fell from 13.5 to 1.6 uW a core, but it was a
small share of the whole: standard-cell leakage fell by 6%, from 397 to 373
mW over 1,024 cores at TT (most of the rest is the logic itself). The top's
setup slack at func SS rose by 20.1 ps, and the tile's fell by 27.3 ps to
+59.4 ps; its worst path now runs between two of its own registers
(``t1_exponent[65]`` to ``t2_maximum[1]``), where release 1.1's ran from
``t7_subtract`` to ``accumulator[3].value[24]``. Why it lost that much was not
traced.

The top of the release run
--------------------------

Commit 725b4f3 holds the tiles' band inputs to their budget from the top.
The tile's views stage writes the mean clock arrival at the tile's registers
after its clock pin at FF (83.2 ps, ``besra_tile_clock_ff.tcl`` beside the
views), and after each hold repair the top measures, at FF, the earliest
arrival of every band input at the output of the cell that drives it
against the tile's clock pin arrival plus that latency plus the group's
minimum delay, the 8 ps margin and a 3 ps guard (``deliver_block_inputs``,
``flow/lib/hold.tcl``). A pin that arrives early gets a delay cell on its own
loads of the net, beside the driver, so that one cell serves every tile on a
shared net. At the clock tree of the netlist of commit a78a66d this added 53
cells (47 pins early), and one more on the global routes. Commit df0af57 then
splits every wire over 300 ps of extracted slew in the ECO, in rounds, since
sign-off's extraction had read a split wire of the ECO of commit a78a66d at
339.1 ps.

Built in another folder at 8 threads from the same global-route database
(top DEF sha256 372c3e70...), the top of commit df0af57 gave, before its clean
run:

* sign-off's ``electrical`` and ``slack`` checks alone: both pass, setup
  +79.6 ps at func SS, hold +1.8 ps;
* ``check-tile-inputs``: PASS, rst_n 35.6, vec_* 34.5, load_* 15.0, hold
  119.2 ps, against 32, 29, 14 and 111 ps;
* one run each of ``scripts/flat_timing.tcl`` with the clocks aligned: hold
  +1.9 ps at FF and +8.3 ps at SS in func, +1.9 ps at FF in scan_shift;
  between the clocks at FF, +34.9 ps of hold from clk_core to clk_fabric and
  +37.6 ps back, which leaves 9.9 and 12.6 ps at the 25 ps ends of the window.

Its hold cells, by path ends, against release 1.1:

=================================== ============ ========
Path ends                           Release 1.1  df0af57
=================================== ============ ========
port to register                    1,002        817
register to register                1,111        594
register to bank                    831          382
tile to register                    8            83
register to tile                    0            54
port and register to register       60           53
register to scan input              240          46
port to scan input                  6            6
port and register to clock gate     0            1
others                              3            0
all                                 3,261        2,036
=================================== ============ ========

Three classes grew, each for a stated cause: the paths out of the tiles, for
the flat check's miss (8 to 83); the paths into the tiles, for the tiles'
input budget (0 to 54, one cell a shared net); and one path from a port and
a register to a clock gate's enable (0 to 1). The whole core holds 4,356 hold
cells (8 x 290 + 2,036), against 13,085.

The same script on the release's own layouts (release 1.1's clean run against
the clean run of commit df0af57, runs 18 and 19):

::

    Generated by scripts/hold_figures.py.
    
    ========================================================== =========== ===========
    Tile (besra_tile)                                          Release 1.1 Release 1.2
    ========================================================== =========== ===========
    cells                                                      17,088      16,151
    cell area, um2                                             2,834.6     2,754.1
    hold buffers                                               1,228       290
    standard-cell leakage at TT, uW                            32.0        30.4
    of it in hold buffers, uW                                  1.47        0.10
    workload power at TT, mW                                   3.52        3.41
    setup slack, func SS, ps                                   86.7        59.4
    hold slack, func SS, ps                                    28.9        18.8
    setup slack, func FF, ps                                   311.0       291.7
    hold slack, func FF, ps                                    9.64        9.74
      hold buffers, functional from port                       972         156
      hold buffers, shift between gates                        176         55
      hold buffers, functional from flop                       62          72
      hold buffers, shift from port                            12          7
      hold buffers, functional from logic                      4           0
      hold buffers, functional from flop + shift between gates 2           0
    ========================================================== =========== ===========
    
    ========================================================== =========== ===========
    Top (besra_tc)                                             Release 1.1 Release 1.2
    ========================================================== =========== ===========
    cells                                                      45,368      43,113
    cell area, um2                                             7,830.9     7,643.9
    hold buffers                                               3,261       2,036
    standard-cell leakage at TT, uW                            132.0       120.4
    of it in hold buffers, uW                                  1.70        0.90
    workload power at TT, mW                                   83.5        81.6
    setup slack, func SS, ps                                   48.2        79.6
    hold slack, func SS, ps                                    23.2        17.7
    setup slack, func FF, ps                                   155.0       170.6
    hold slack, func FF, ps                                    6.88        1.76
      hold buffers, functional from port                       1,000       816
      hold buffers, functional from logic                      969         584
      hold buffers, functional from flop                       1,009       67
      hold buffers, to bank pin                                29          380
      hold buffers, shift between gates                        216         44
      hold buffers, from tile pin                              8           83
      hold buffers, to tile pin                                0           54
      hold buffers, shift within one gate, between leaves      23          2
      hold buffers, shift from port                            6           6
      hold buffers, functional from flop + shift between gates 1           0
    ========================================================== =========== ===========
    
    ================================================================ =========== ===========
    Whole core (8 tiles and the top)                                 Release 1.1 Release 1.2
    ================================================================ =========== ===========
    cells                                                            182,072     172,321
    cell area, um2                                                   30,507.7    29,676.9
    hold buffers                                                     13,085      4,356
    standard-cell leakage at TT, uW                                  387.8       363.7
    of it in hold buffers, uW                                        13.5        1.73
    standard-cell leakage of 1,024 cores at TT, mW                   397.1       372.4
    full-load power at TT, mW                                        123.0       119.2
    idle power at TT, mW                                             5.45        5.46
      hold buffers, tile: functional from port                       7,776       1,248
      hold buffers, tile: shift between gates                        1,408       440
      hold buffers, top: functional from port                        1,000       816
      hold buffers, top: functional from logic                       969         584
      hold buffers, top: functional from flop                        1,009       67
      hold buffers, tile: functional from flop                       496         576
      hold buffers, top: to bank pin                                 29          380
      hold buffers, top: shift between gates                         216         44
      hold buffers, tile: shift from port                            96          56
      hold buffers, top: from tile pin                               8           83
      hold buffers, top: to tile pin                                 0           54
      hold buffers, tile: functional from logic                      32          0
      hold buffers, top: shift within one gate, between leaves       23          2
      hold buffers, tile: functional from flop + shift between gates 16          0
      hold buffers, top: shift from port                             6           6
      hold buffers, top: functional from flop + shift between gates  1           0
    ================================================================ =========== ===========

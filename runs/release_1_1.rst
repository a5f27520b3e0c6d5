Release 1.1: Liberty views, clock-pin window, DRC coverage and the seam
=========================================================================

This record covers the changes from release 1.0 to release 1.1 on the frozen
RTL of commit 895c719 and the same outline: the cause and fix of the top's
Liberty misses, the clock-pin window of 25 ps each way, one clock-gate net
that the new layout took over its slew limit, the DRC of two abutted cores,
the DRC coverage of the top, and the whole run from a clean checkout.

Liberty views of the top
------------------------

Release 1.0 failed ``check-liberty-ports`` on the top: the views' setup arcs
of ``axi_araddr[8]`` to ``axi_araddr[11]`` (rising) stood 12.4 to 14.8 ps above
the routed top's own analysis at every corner.

Where the two analyses part. One path was timed in both sessions, stage by
stage with slew, load and input pin: the view generator's session (the
router's timer, as ``flow/besra_tc/views.tcl`` sets it up) and the check's
(``scripts/liberty_ports.tcl``), on the top built from commit 48163ee, which
gives the figures of run 13 (setup +29.7 ps, hold +6.7 ps) and the same
misses. The worst rising path of ``axi_araddr[9]`` in the view session runs
to ``u_regs.axi_rdata[4]``; the two sessions agree within 0.2 ps on every
stage up to ``_30267_`` (AO32x1, SLVT), with the same input slew (140.3
against 140.5 ps) and load (1.96 fF). There they part:

=================================== ============== ==============
Stage (SS)                          View session   Check session
=================================== ============== ==============
``_30267_`` B1 rise to Y (AO32x1)   54.2 ps        42.0 ps
``_30269_`` A1 rise to Y (AO332x1)  41.7 ps        35.7 ps
=================================== ============== ==============

The delay calculation report of the first stage shows the same table value
(41.3 ps) in both, and in the view session one more line: inputs that switch
together, delay 12.19 ps. The router's timer by default takes the inputs of
one gate that carry one signal as switching together and adds their joint
delay; here B1 and B2 of the AO32 both follow ``axi_araddr[9]``. The sign-off
timer and the check time each input on its own. The node with the 205 ps
slew (``_30313_/Y``), the first suspect, lies on the falling path, where the
two sessions agree (168.4 against 168.2 ps); it is not the cause.

Fix. The views of both levels now set the router's timer to time inputs one
by one before they are written (``FLOW_VIEW_TIMER``, listed in the tools'
list), so that each arc is what sign-off times. The figures of the four ports
(setup, rising, ps), view against layout, on the same layout before and after:

====== ===== ================ ================
Corner Bit   Before           After
====== ===== ================ ================
SS     8     122.9 / 108.0    108.3 / 108.0
SS     9     123.5 / 108.7    109.0 / 108.7
SS     10    123.8 / 109.0    109.2 / 109.0
SS     11    124.5 / 109.7    109.9 / 109.7
TT     8     99.1 / 85.8      86.0 / 85.8
TT     9     99.7 / 86.4      86.5 / 86.4
TT     10    100.0 / 86.7     86.8 / 86.7
TT     11    100.5 / 87.2     87.3 / 87.2
FF     8     84.8 / 72.3      72.4 / 72.3
FF     9     85.2 / 72.8      72.9 / 72.8
FF     10    85.5 / 73.1      73.2 / 73.1
FF     11    85.9 / 73.5      73.5 / 73.5
====== ===== ================ ================

Before: +14.8, +13.3 and +12.4 ps at SS, TT and FF. After: +0.3, +0.1 and
+0.1 ps; the top's largest difference over all its arcs fell to +1.5 ps (an
output's clock-to-output). The release's own figures are under the whole run
below.

The 205 ps slew at ``_30313_/Y`` was not worked on: it is within the 320 ps
limit, both analyses agree on it, and the top has many such nets (on the
final top of this release, 432 pins pass 180 ps at SS, with the
sign-off parasitics), since its ECO repairs setup and hold only.

Clock-pin window
----------------

Release 1.0 allowed ``clk_fabric`` 5 ps early and 15 ps late against
``clk_core``. The window is now in the top's constraints of both modes, as
clock uncertainty between the two clocks on top of the specification's
margins: setup 30 + 25 ps into ``clk_core`` and 60 + 25 ps into
``clk_fabric``, hold 8 + 25 ps both ways. Sign-off and the flow's repairs
time it; the flow's hold repair gave the paths between the clocks the margin
it asks for, with no change beyond the constraints.

``check-flat-timing`` takes the window's share out again and times the
offset itself. On the final top (the same layout as the whole run below), at
zero offset, worst slack between the clocks in ps:

=========== ====== ========== ========== ========== ==========
Mode        Corner Core to    Core to    Fabric to  Fabric to
                   fabric,    fabric,    core,      core,
                   setup      hold       setup      hold
=========== ====== ========== ========== ========== ==========
func        SS          189.0       91.3       73.2      106.3
func        FF          257.0       52.4      349.5       43.0
scan_shift  SS         3689.0       91.3     3730.0      106.3
scan_shift  FF         3757.0       52.4     3849.5       43.0
=========== ====== ========== ========== ========== ==========

So ``clk_fabric`` may arrive up to 52.4 ps late (hold at FF from
``u_control.last_core`` to ``u_regs.row_copy``) and up to 43.0 ps early
(hold at FF from ``u_fill.capture_data[205]`` to
``u_fill.entry_data[3][205]``); the setup bound is 73.2 ps at SS
(``u_regs.start_toggle`` to ``u_issue.job_table[47]``). The window of 25 ps
keeps 27.4 and 18.0 ps of these in reserve. At both ends of the window the
check passes in both modes at SS and FF:

::

    flat_timing: PASS setup WNS 48.2 ps, hold WNS 6.9 ps over 12 runs at clock offsets 0, -25, 25 ps, 0 failed (900 s)

A clock gate's far register
---------------------------

The window changed the constraints that synthesis reads, and the new netlist
placed ``u_regs.slice_table[0]`` 29.4 um from its clock gate
(``clockgate$_21``, ICGx5). The tree builder ends at each gate, so that
register hung on a long wire of the gate's own net: 110 ps of slew at SS on
the global routes (the next gate's worst was 49 ps) and 61.6 ps at TT after
sign-off's extraction, over the 60 ps clock-pin limit (sign-off's ``clocks``
check failed on it, one pin of 10,863). Before detailed routing, the top's
route stage now moves each register more than 20 um from its gate beside it,
where the gate's register clock pins pass 70 ps at SS on the global routes;
only this register moved. ``clocks`` then passed, setup +48.2 ps and hold
+6.9 ps in the timing checks on that layout.

A first try moved the register in the ECO stage, on the routed layout; the
router then left 37 violations on M6 and M7 after several passes, and the
move went to the route stage instead. The ECO's incremental routing of the
two split pass wires still takes about ten minutes on the final top, where
it oscillates before it reaches 0 violations.

Seam between two cores
----------------------

``make check-seam`` places two copies of the final top east edge to west
edge, cuts a strip 5 um either side of the shared edge (10 x 213.57 um), and
runs the flow's KLayout DRC deck over the pair and over the same strip with
each copy alone. Markers of the pair that neither copy has alone belong to
the seam. It also lists every shape that touches the shared edge; each must
meet exactly its partner pin of the other copy, on the same layer and over
the same span.

Only the stream pins touch the east and west edges: 258 pins, each an M4
shape and its pin shape, 516 shapes on each side. On the final top:

::

    shared edge: 516 shapes of the west copy and 516 of the east copy touch it, 516 partner pairs meet
    strip pair: 8432 markers (188 s)
    strip west: 3764 markers (78 s)
    strip east: 4668 markers (92 s)
    seam markers: 0 that the pair adds to the single copies
    seam_drc: PASS 0 seam markers in a 10 x 213.57 um strip, 516 of 516 edge shapes meet their partner, 0 pin faults (366 s)

``make check-seam-fault`` moves ``stream_out_data[100]`` up by one M4 track
(0.048 um) and runs the same check, which must fail:

::

    moved pin stream_out_data[100] up by 1 track(s), 0.048 um (3 shapes)
    shared edge: 516 shapes of the west copy and 516 of the east copy touch it, 514 partner pairs meet
    seam markers: 0 that the pair adds to the single copies
    seam_drc: FAIL 0 seam markers in a 10 x 213.57 um strip, 514 of 516 edge shapes meet their partner, 4 pin faults (366 s)
    seam_fault: PASS the seam check fails with stream_out_data[100] moved by one track

The check reads the deck's markers of every rule; it does not sort them
into the classes that the sign-off command sets aside, and needs not, since
it judges only what the pair adds. The pair's markers are exactly the sum of
the two copies' (8,432 = 3,764 + 4,668).

The moved pin adds no DRC marker (the pins are 0.192 um apart or more); the
pin contact list is what catches it.

North and south. The integration notes do not let rows abut there: the north
edge holds 442 pin shapes and the south edge 259, all on M7 and spread over
the same span (5.2 to 278.3 um from the west edge), so abutted rows would
join pins of unrelated nets. The notes now state the space between rows: a
channel for the chip's routing to those pins, whose width the chip's routing
sets, and no shape nearer the edge than the kit's M7 end-to-end spacing of
0.04 um but the wires that join the pins. No seam check ran across the north
and south edges.

DRC coverage of the top
-----------------------

The sign-off command draws 128 of the top's 638 windows (10 um, a grid of 29
columns by 22 rows) on each run, and ``--seed`` draws others. On the final
GDS of this release (sha256 c2a6b25b..., the same in the whole run 15 and
in the build folder where the seeds ran, with the DEF equal too), each seed
ran as ``signoff run signoff/besra_tc.toml --only drc --seed N -j 3 --out
build/signoff/drc_besra_tc_seedN``, side by side with the rest of this
release's work. ``scripts/drc_windows.py --columns 29 --rows 22`` gives the
union after each:

============================ ======== ========== ================
Runs                         New      Union      DRC markers
                             windows  of 638     outside stock
============================ ======== ========== ================
whole run 15 (default seed)  128      128        0
+ seed 21                    61       189        0
+ seed 22                    45       234        0
+ seed 23                    34       268        0
+ seed 25                    22       290        0
+ seed 26                    21       311        0
+ seed 27                    17       328        0
============================ ======== ========== ================

Seed 24 was stopped part way to free cores for the release runs, and is not
counted. The draws are not uniform: they return mostly to six rows across
the middle of the die and to the north and south edge rows, and seldom reach
the rest. Each new seed added fewer windows than
the one before, 17 at the end, so the remaining 310 windows would take
many more seeds at about 35 minutes each. They are listed in this map
(``drc_windows.py --map``, north row first; a digit is the number of runs
that drew the window, ``.`` a window never drawn):

::

    1..33153454545555667732133.11
    ..11.1..1..2.321.1.311.2....1
    1.......1..1.12.1.111...1....
    .1........1..11.....1.1.1....
    .........1..111.11......1....
    ........11....1..1.11........
    ......1..1.1...1..2.11....1..
    1..32322131313221431232.2..1.
    5563544554534467656773555642.
    41.31232.313644664325.1..3.2.
    3..3.13.1213142565121.4112.1.
    12.5124.22.1254564152.5.14.11
    3.13.24.4513455754315.2..5..1
    364556656551466665653453323..
    1.11.341134321233113.422..1..
    .....1....12..3..2...1..1....
    ..1......1....1....1.1...1...
    ......1....1.........1.....2.
    ...111..1.1.1...11...........
    .....1....1.1.....1......1...
    1..........211.1.....1.......
    .1125243332424544533224422.2.

No run found a marker outside the classes that stock blocks also show, so
nothing needed a fix. The tile's 56 windows were all drawn in release 1.0 on
the same tile GDS (sha256 77400f76..., unchanged).

Whole run
---------

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
dfd9e36 with an empty build folder (``runs/release_run.txt``), 23:13 to
01:13 (two hours):

* both levels from RTL to GDS; the tile's whole run beside the top's layout;
* the tile: SIGNOFF PASS (run 14), setup +86.7 ps, hold +9.6 ps, the same
  layout as release 1.0 (GDS sha256 77400f76...);
* the top: SIGNOFF PASS (run 15), 29 checks passing, setup +48.2 ps (was
  +29.7), hold +6.9 ps (was +6.7), 83.51 mW, 45,368 cells (was 44,962) with
  3,261 hold buffers (was 2,850; the window's hold margin takes the
  difference), cell area 7,830.9 um2 (was 7,710.0);
* the top's views, then the project's checks: eight passed, and three failed
  on defects of the checks themselves. The Liberty check set the clocks'
  uncertainty to zero but kept the new uncertainty between the two clocks,
  so every port timed into the other clock stood 85.2 ps (setup), 33.4 ps
  (hold) or 55.1 ps (clock-to-output) away from the views; the seam check
  gave the deck a relative report path, which the deck resolved against the
  layout's folder, so no report was written and the check failed as a check
  that cannot run must; the seam fault run failed with it. The target
  stopped there, before the hand-off.

Commits 0d07754 (the Liberty check also zeroes the uncertainty between the
clocks) and f6375fd (absolute paths for the seam check's deck) fix the two
checks; no layout stage reads either file. In the same checkout brought to
f6375fd, ``make check-liberty-ports``, ``make check-seam`` and ``make
check-seam-fault`` passed on the same outputs (``runs/checks.txt``), and
``make handoff`` built the hand-off folder (SDC 0.000 ps over 4,924 port
slacks; the tile cell in the macro GDS 9,463,008 shapes). So every sign-off
and project figure of the release comes from that one run's layouts, but the
release was not made by one uninterrupted ``make signoff``.

The release runs: ``signoff run signoff/besra_tile.toml --release -j 4 --out
build/signoff/release_besra_tile`` and the same for the top, in the same
checkout after the whole run, at commit dfd9e36, with ``runs/signoff.csv``
as the whole run recorded it: both SIGNOFF PASS, the tile with 28 checks
passing and the top with 30, ``record`` among them (``runs/besra_tile_release.txt``,
``runs/besra_tc_release.txt``).

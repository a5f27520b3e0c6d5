Towards release 1.2: candidate runs
===================================

Release 1.2 is the commit whose one ``make signoff``, from a clean checkout
with an empty build folder, gives SIGNOFF PASS at both levels, passes every
project check and builds the hand-off folder. Three candidates ran, with the
RTL of commit 895c719 and the testbench of release 1.1; the third, commit
df0af57, is the release.

Candidate 1: commit 9546e58
---------------------------

A clean clone of commit 9546e58 beside the project's lock folder, with
``build/`` a link to an empty folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` (``FLOW_THREADS=8``), from 04:38 on the machine's
clock. The layouts are byte for byte those built in the project's build
folder at the same commit and thread count (tile GDS sha256 3e7dd3dd..., top
GDS 28533fc2..., top DEF 0bde80d2...).

* Both layout steps passed. The tile: setup +33.6 ps and hold +9.8 ps in the
  flow's routed stage, 16,151 cells. The top: setup +64.5 ps and hold +3.1 ps
  after the ECO, 0 router violations.
* The tile's whole run (run 16, ``runs/besra_tile_signoff.txt``): SIGNOFF PASS,
  27 checks passed, setup +59.4 ps at func SS, hold +9.7 ps at FF, 2,754.1 um2
  of cells, 3.410 mW.
* The top's whole run (run 17, ``runs/besra_tc_signoff.txt``): SIGNOFF PASS,
  29 checks passed, setup +68.3 ps at func SS, hold +2.4 ps at FF, 42,898
  cells, 7,640.6 um2, 81.67 mW, 926,304 um of wire.
* The top's views were built, and the checks step ran. Two checks failed
  (``runs/hold_padding.rst`` gives the paths and causes):

  ::

      flat_timing: FAIL setup WNS 59.4 ps, hold WNS -6.4 ps over 12 runs at clock offsets 0, -25, 25 ps, 12 failed (1183 s)
      tile_input_arrival: FAIL 3 of 4 groups arrive earlier than the tile's minimum input delay and its margin

  Once those two had failed, the ``make signoff`` process was ended, to free
  the machine for the next candidate; the checks step that it had started ran
  on in the same build folder to its end, and its lines are in
  ``runs/checks.txt``. No hand-off folder was built.

The tile's release run (``--release``) on the same tile gave SIGNOFF PASS,
28 checks passed (``runs/besra_tile_release.txt``). The top's release run was
started and stopped unfinished when the flat check failed, since that
layout could no longer become the release.

Candidate 2: commit a78a66d
---------------------------

Commit a78a66d pads the ends whose worst path starts in a tile to the hold
margin plus 30 ps, against the flat check's miss above. Its clean ``make
signoff SIGNOFF_FLAGS=--record`` started at 05:54 on the machine's clock and
ended at 06:37 with ``signoff: FAIL at make signoff-besra_tc``:

* the tile's layout and whole run were those of candidate 1 (the tile's
  inputs did not change): SIGNOFF PASS, 27 checks passed;
* the top's layout: setup +41.8 ps and hold +3.1 ps after the ECO (the flow's
  figures), 0 router violations, top DEF sha256 b8e703ca...;
* the top's whole run: SIGNOFF FAIL, 28 checks passed and ``electrical``
  failed::

      FAIL  electrical   11 of 13 items passed, 415 s
              fail slew/func/SS: 1 pins over; worst slew_split101292/A 0.3391 ns (at most 0.32)
              fail slew/scan_shift/SS: 1 pins over; worst slew_split101292/A 0.3391 ns (at most 0.32)

  The input of a buffer that the routing stage put halfway along a slow wire
  saw 339.1 ps at SS in sign-off's extraction. The ECO split only wires that
  the flow's own extraction put over the limit, and the stream pass wires
  over 290 ps.

On the same top DEF, built in another folder at the same thread count, the
flat design at FF in ``func`` with the clocks aligned had +3.4 ps of hold
(``scripts/flat_timing.tcl``, one run, on parasitics that the sign-off
command extracted with ``--only parasitics``), and ``check-tile-inputs`` failed
on all four groups (rst_n 30.2, vec_* 19.1, load_* 8.8, hold 66.9 ps against
32, 29, 14 and 111 ps).

Release: commit df0af57
-----------------------

Commit 725b4f3 delivers the tiles' band inputs from the top, and commit
df0af57 splits every wire over 300 ps in the ECO, in rounds
(``runs/hold_padding.rst``). A clean clone of commit df0af57 beside the
project's lock folder, with ``build/`` a link to an empty folder, ran ``make
signoff SIGNOFF_FLAGS=--record CHECK_THREADS=8 HANDOFF_THREADS=8`` from 07:06
on the machine's clock to 08:38, 92 minutes, ending with ``signoff: PASS every step ran and passed, and the hand-off folder is built``; its console excerpt is
``runs/release_1_2_run.txt``.

* The tile (run 18) is the layout of run 16, byte for byte: SIGNOFF PASS, 27
  checks passed.
* The top's layout: setup +55.6 ps and hold +3.3 ps after the ECO (the flow's
  figures), 0 router violations, top GDS sha256 b701e059..., DEF 372c3e70...,
  the same as the build where it was tried first.
* The top's whole run (run 19, ``runs/besra_tc_signoff.txt``): SIGNOFF PASS,
  29 checks passed, setup +79.6 ps at func SS, hold +1.8 ps at FF, 43,113
  cells, 7,643.9 um2, 81.62 mW.
* Views, then every project check passed flat timing hold +1.9 ps over 12 runs, band inputs earliest 15.0 ps, insertion 433.0 and 413.8 ps with skews 80.8 and 18.9 ps, layout targets 8 of 8, idle 4.6%, IR drop 1.268%, pin pairs 258 of 258, Liberty within 5.1 ps, scan 40 of 40 chains, seam 0 markers, the seam fault failing as it must, the four-state reset check, and the hand-off folder
  was built the hand-off SDCs give the project port slacks within 0.000 ps over 4,924 of them. ``runs/checks.txt`` holds the checks' lines.

The release runs with ``--release``: the tile's ran on the same tile layout
(``runs/besra_tile_release.txt``, 28 checks passed, record included); the
top's ran on the same top layout in the build folder where it was tried first,
with ``runs/signoff.csv`` as the release run recorded it
(``runs/besra_tc_release.txt``, SIGNOFF PASS, 30 checks passed, record included).

DRC coverage
------------

The tile's GDS is the same in both candidates (sha256 3e7dd3dd...). The
sign-off command draws 36 of its 56 windows (a grid of 7 columns by 8 rows) on
each run and ``--seed`` draws others; each seed ran as ``signoff run
signoff/besra_tile.toml --only drc --seed N -j 2 --out
build/signoff/drc_besra_tile_seedN``. ``scripts/drc_windows.py --columns 7
--rows 8`` gives the union after each run:

============================ ======== ============== ================
Runs                         Windows  Union of 56    DRC markers
                                                     outside stock
============================ ======== ============== ================
whole run 16 (default seed)  36       36             0
+ seed 11                    36       46             0
+ seed 12                    36       52             0
+ seed 13                    36       55             0
+ seed 14                    36       56             0
============================ ======== ============== ================

Each run found 11,025 to 11,277 markers in 9 or 10 rules that stock blocks
also break, which the command does not judge.

On the top of the release (GDS sha256 b701e059...), the whole run 19 drew
128 of the top's 638 windows (10 um, a grid of 29 columns by 22 rows), and
seeds 21 and 22 ran beside the release run as ``signoff run
signoff/besra_tc.toml --only drc --seed N -j 3`` on the same GDS in the build
where it was tried first:

============================ ======== ========== ================
Runs                         New      Union      DRC markers
                             windows  of 638     outside stock
============================ ======== ========== ================
whole run 19 (default seed)  128      128        0
+ seed 21                    57       185        0
+ seed 22                    45       230        0
============================ ======== ========== ================

(110,831, 109,707 and 106,553 markers in 13 or 14 rules that stock blocks
also break, which the command does not judge.) 408 windows were not drawn on
this GDS; as on release 1.1's top, the draws return mostly to the rows across
the middle of the die and to the north and south edge rows. The map
(``drc_windows.py --map``, north row first; a digit is the number of runs
that drew the window, ``.`` a window never drawn):

::

    ....1.211111..13122331...2..1
    ...1.........1.....1...1.....
    1..........1........1........
    .............................
    .........1..1...........1....
    ........11.........11........
    ......1..1........2..........
    1..112111...11.1..1..22....1.
    22312222213131332233312223.1.
    3..1.12..111312332122.11.2...
    1..1.11..1111112321.1.1111.1.
    ...3..1.2..1223231.2..2.11..1
    3..2..3.23..222311111.1..1..1
    3333333133322233333322222.1..
    ..11.32..1212..22.1123.1..1..
    ...1.1....11..2..............
    .....................1.......
    ......1....1.........1.....1.
    .....1......1................
    ..........111.1..............
    .......1...11................
    ..1122113112233322211111...1.


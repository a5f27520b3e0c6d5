Release 1.6: STATUS in a core reset
===================================

Release 1.6 is commit 8b03007. It mends one fault of release 1.5's RTL: a
``STATUS`` read in the first cycles of a core reset showed ``busy`` and
``fill_busy`` with no job running and no fill beat pending. The tile's RTL,
flow and layout are release 1.5's; the top is laid out again from the mended
RTL, inside release 1.5's outline, ports, pins, pin order and layers. The
release run ran from a clean clone beside the project's lock folder, with
``build/`` a link to an empty folder:

::

    make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=8 HANDOFF_THREADS=8

The run started at 20:19:01 on the machine's clock and printed ``signoff:
PASS every step ran and passed, and the hand-off folder is built`` at
22:41:38, 143 minutes later (``release_1_6_run.txt``):

* the tile to GDS and its views, then its whole run (run 27) beside the
  top's layout: SIGNOFF PASS, 27 checks, setup +71.0 ps at func SS, hold
  +9.2 ps at FF, 2,809.1 um2; its GDS (sha256 f007fa90...), DEF and views
  are release 1.5's, byte for byte;
* the top's whole run (run 28): SIGNOFF PASS, 29 checks, DRC included,
  setup +69.8 ps, hold +1.4 ps at FF, 7,720.4 um2, 83.71 mW;
* the top's views, then every project check (``checks.txt``): flat timing
  +69.6 / +1.6 ps over 12 runs, band inputs earliest 25.1 ps, insertion
  397.9 and 392.9 ps with skews 60.4 and 45.9 ps, layout targets 8 of 8,
  idle 5.3%, IR drop 1.265%, pin pairs 258 of 258, Liberty within 4.8 ps,
  scan 40 of 40 chains with 41,963 flops, seam 0 markers, both floorplan
  checks with the spares and the 28 spare faults, and the fault runs of the
  band-input, Liberty and seam checks failing as they must;
* the hand-off folder, whose SDCs give the project's port slacks within
  0.000 ps on all 4,924 of them.

An earlier release run of the same commit, from another clean clone with an
empty build folder, started at 18:58:18 and passed every step up to the
checks: both levels gave SIGNOFF PASS with the figures above. At 20:18,
in its checks step, the shell that ran it was restarted and every process it
had started ended with it, so it is not the release run. The checks, run
again on its build folder (``make checks``, 20:19 to 21:35), all passed,
and its final layouts have the same sha256 as the release run's (top DEF
b07cb205..., top GDS 9ca643bd...). Both levels also give SIGNOFF PASS with
``--release`` on these layouts (28 and 30 checks,
``besra_tile_release_1_6.txt``, ``besra_tc_release_1_6.txt``).

The fault
---------

The fabric side passes each request to the core as a toggle, and the core
keeps a copy of it. The core reset clears the copy at once (``start_seen`` in
``besra_tc_control.v``, ``fill_seen`` in ``besra_tc_fill.v``); the
fabric-side toggle (``start_toggle`` in ``besra_tc_regs.v``, ``fill_toggle``
in ``besra_tc_fill.v``) follows it only on the next ``clk_fabric`` edge.
After an odd number of accepted STARTs or fill beats, toggle and copy
differed for that cycle, so ``start_pending`` and ``handed`` were 1. The
core's own uses of them are masked by ``core_reset``, but the ``STATUS`` copy
took ``start_pending`` into ``busy`` and ``fill_busy`` took ``handed``: the
read whose address is taken 9 or 10 ``clk_core`` cycles after the first edge
that samples ``rst_core_n`` low returned 0x07. The core started no job and
wrote nothing.

The mend (commit d828585) makes every comparison of a request toggle with a
core copy that the core reset clears only outside that reset:

* ``start_pending`` is compared only while the core is open
  (``~core_closed``). It feeds ``STATUS.busy`` and the refusal of a START;
  the refusal already answers SLVERR while the core is closed, so only
  ``STATUS`` changes.
* ``fill_busy`` counts a hand-over through ``arrival`` (the hand-over outside
  the core reset), as the fill buffer's count does. A beat still waiting
  keeps ``fill_busy`` at 1: ``accept`` covers its ``clk_fabric`` edge,
  ``arrival`` its ``clk_core`` edge, and the buffer's count and the bank
  write the rest.
* The START, ``ROW_CONTROL`` and ``RESULT_FLAGS`` requests in the core
  (``start``, ``row_write``, ``flags_write``) were already masked by
  ``core_reset``; the ``ROW_CONTROL`` and ``RESULT_FLAGS`` toggles are
  compared nowhere else.

The locked bench's ``reset_core`` run (task ``status_at_core_reset``: after
one reset, one fill beat and one job, a core reset at eight offsets against
``clk_fabric`` and on both pin phases, with ``STATUS`` read back to back)
failed on release 1.5's RTL with eight errors, one at each offset, and passes
on the mended RTL (``reset_core_status.txt``). Until it passed, the row
``besra_tc:bench:run/test=reset_core`` stood in ``signoff/pending``
(commits 661de57 to d828585).

Layout
------

The change is made as a new layout of the top. A metal-only change with the
spares, which the specification plans (Spare cells), has not been tried on a
layout; release 1.4's ECO took twice a full layout and rerouted nets that it
did not touch. The top's whole flow took 42 minutes on the development build
from the new netlist to GDS. Each attempt below is a development layout of
the mended RTL, with the flow's own figures unless a sign-off run is named.

=========================================== ======================================= ===================================
Attempt                                     Result                                  What followed
=========================================== ======================================= ===================================
top of commit d828585 (release 1.5's flow)  ECO stage +34.4 / +3.7 ps; sign-off:    the ECO stage's slew rounds run
                                            electrical fails on one pin,            again after its repair (commit
                                            ``load_slew86825/A`` at 398.7 ps at SS  b0aaf47)
                                            (limit 320), everything else passes
top of commit b0aaf47                       the pin split after the repair; ECO     none; sign-off passes every check
                                            stage +35.0 / +3.7 ps                   but record (run without
                                                                                    ``--record``)
floorplan check on that placement           23 of 3,424 checks fail: 13 dense       the check and the specification
                                            spare clusters against the plan's 17    take 13 (147 clusters, commit
                                                                                    8b03007)
=========================================== ======================================= ===================================

The pin over the limit is on a bank's write data
(``u_sched.bank_write_data[456]`` to ``u_bank_7`` ``wd_in[8]``), through two
slew buffers 41 um apart whose wire the router took up over the band. The
ECO stage's slew rounds read no pin over 300 ps after their last split, and
the repair's first read, after the constraints are read again on the
extracted wires, put it 28% over its limit; the repair mends only setup and
hold, so it stayed. The rounds now run once more after the repair, which
split that one wire (``flow/besra_tc/eco.tcl``). Why the two reads of the
same wire differ was not traced.

On the release layout the top's worst setup paths run from ``u_tile_0``
into the drain's reduction (+69.8 ps) and from the stream pass register to
``stream_out_data[245]`` (+71.6 ps); the worst hold at FF is
``fill_data[241]`` into the fill capture register (+1.4 ps). The top has
1,639 hold cells against release 1.5's 2,109, fewer on every functional
class (port 757 to 618, logic 575 to 275, flop 82 to 33) and more into the
banks (382 to 438); the cause lies in the new placement and was not traced
further.

Spare cells
-----------

The grid clusters are release 1.5's; the second clusters, where a grid cell
holds at least 60 registers of the register file, the control, the scheduler
or the drain, follow the placement (floorplan checks on the release run's
placed DEFs):

================================ ======================== ========================
Figure                           Plan (specification)     Placed (release run)
================================ ======================== ========================
tile clusters, cells             30, 270                  30, 270 (release 1.5's)
top clusters                     band and strips by the   147: band 102 and 7 dense,
                                 grid, a second one where north 16, south 16 and 6
                                 60 registers of the      dense
                                 dense units stand
top cells, area                  1,470, 212.2 um2         1,470 (2.7% of 7,720.4
                                                          um2)
largest distance to a spare      14 um                    tile 12.9 um, top 12.7 um
of each kind                                              (flop_fabric)
gate inputs on their own tie     all                      top 2,352, none off
gate outputs open                all                      top 1,029
dont_touch (gates and ties)      all                      top 1,176
spare flops on chains, SE on     all                      top 294
scan_en, CLK from their clock
================================ ======================== ========================

After the tree the top's 294 spare flops hang on leaf buffers of their own
clock, 10.2 um away on average and at most 30.1 um
(``scripts/spare_leaves.py`` on the final DEF). ``make
check-spares-fault-besra_tc`` still fails each spare check on its 14 faulted
copies.

Release 1.5 against release 1.6
-------------------------------

The release 1.6 column is ``scripts/release_figures.py`` on the release
run's build folder (runs 27 and 28 and the checks on them); the release 1.5
column is the same script's on release 1.5's release build, as
``release_1_5.rst`` gives it. Release 1.5's build folder is not on this
machine, so the two columns were not made in one run of the script.

======================== =========== ===========
Tile (besra_tile)        Release 1.5 Release 1.6
======================== =========== ===========
cells                    16,691      16,691
cell area, um2           2,809.1     2,809.1
hold buffers             432         432
setup slack, func SS, ps 71.0        71.0
hold slack, func SS, ps  15.4        15.4
setup slack, func FF, ps 301.8       301.8
hold slack, func FF, ps  9.23        9.23
======================== =========== ===========

======================== =========== ===========
Top (besra_tc)           Release 1.5 Release 1.6
======================== =========== ===========
cells                    44,552      44,432
cell area, um2           7,674.2     7,720.4
hold buffers             2,109       1,639
setup slack, func SS, ps 57.3        69.8
hold slack, func SS, ps  13.5        15.8
setup slack, func FF, ps 153.0       175.3
hold slack, func FF, ps  1.56        1.38
======================== =========== ===========

=================================================== =========== ===========
Whole core                                          Release 1.5 Release 1.6
=================================================== =========== ===========
longest scan chain, flops                           1,062       1,062
shift cycles a pattern                              1,062       1,062
flat hold slack, func FF, ps                        1.60        1.60
flat hold slack, func SS, ps                        13.5        11.0
flat hold slack, scan_shift FF, ps                  1.60        1.60
flat hold slack, scan_shift SS, ps                  13.5        11.0
flat setup slack, func FF, ps                       165.9       172.5
flat setup slack, func SS, ps                       56.5        69.6
flat setup slack, scan_shift FF, ps                 966.1       958.6
flat setup slack, scan_shift SS, ps                 932.2       916.7
clk_core insertion delay, ps                        396.6       397.9
clk_core skew, ps                                   67.8        60.4
clk_fabric insertion delay, ps                      375.3       392.9
clk_fabric skew, ps                                 25.2        45.9
largest Liberty difference at a transition of 0, ps 4.80        4.80
largest Liberty difference in use, ps               4.80        4.80
full-load power at TT, mW                           121.4       122.2
idle power at TT, mW                                6.24        6.43
standard-cell leakage of 1,024 cores at TT, mW      358.3       365.1
workload power of the top at TT, mW                 82.6        83.7
=================================================== =========== ===========

===================================================== =========== ===========
Top, hold buffers by class                            Release 1.5 Release 1.6
===================================================== =========== ===========
  hold buffers, functional from port                  757         618
  hold buffers, functional from logic                 575         275
  hold buffers, to bank pin                           382         438
  hold buffers, shift between gates                   190         190
  hold buffers, to tile pin                           111         72
  hold buffers, functional from flop                  82          33
  hold buffers, shift from tile pin                   7           9
  hold buffers, shift within one gate, between leaves 2           3
  hold buffers, shift from port                       3           1
===================================================== =========== ===========

The tile's hold buffers by class are release 1.5's. The top's wire is 6.7%
longer (949,370 to 1,013,270 um) and its workload power 1.1 mW higher; the
clk_fabric tree is 17.6 ps later and its skew 20.7 ps wider, within the
limits of 595 and 100 ps.

DRC
---

The top's whole run (run 28) and seeded DRC runs 61 to 64 (``signoff run
signoff/besra_tc.toml --only drc --seed N``, each with its own output folder,
on the development build's GDS, whose sha256 is the release run's) found no
marker outside the classes that stock blocks also show. The tile's GDS is
release 1.5's, whose whole run and seeds 51 to 54 drew all 56 of its
windows. ``scripts/drc_windows.py --def`` gives the top's union by what lies
under each window, and ``--need`` with the 164 windows that hold spare
cells (``scripts/spare_windows.py``; ``release_1_6_drc.txt`` has the whole
listing)::

    class         windows  drawn  never
    tile              240     37    203
    band              218    167     51
    channel            94     27     67
    edge strip         86     52     34
    all               638    283    355
    drc_windows: 142 of 164 needed windows drawn

283 of 638 windows are drawn, against 309 for release 1.5's top with six
seeds; the session's time allowed four. 65 windows that hold the top's own
cells were never drawn, listed by column and row (column 0 west, row 0
south, each window 9.776 x 9.708 um):

* band (51): 8,7 9,7 17,7 24,7 26,7 27,7 27,8 28,8 0,9 1,9 2,9 4,9 7,9 10,9
  18,9 21,9 23,9 26,9 27,9 28,9 2,10 4,10 5,10 9,10 10,10 21,10 23,10
  24,10 26,10 27,10 1,11 2,11 3,11 4,11 8,11 21,11 25,11 26,11 2,12 4,12
  21,12 24,12 26,12 28,12 26,13 27,13 28,13 15,14 19,14 26,14 27,14
* edge strip (14): 0,0 16,0 19,0 20,0 25,0 26,0 28,0 0,7 28,7 0,14 0,21
  1,21 2,21 24,21

Of them, 22 hold spare cells: 0,0 0,9 0,21 1,21 2,21 3,11 5,10 9,10 19,0
20,0 23,9 23,10 24,21 25,11 26,0 27,8 27,13 28,0 28,8 28,9 28,12 28,13.

Failed or unchecked
-------------------

* The metal-only use of the spares was not tried; the change is a new
  layout.
* Why the ECO stage's slew rounds and its repair read the bank write data
  wire so differently (under 300 ps against 28% over 320 ps) was not traced.
* The top's gain in setup slack (+57.3 to +69.8 ps) and its 470 fewer hold
  cells come with the new placement; neither was traced further.
* The top's hold slack is +1.4 ps at FF, near the margin, as in earlier
  releases.
* The rise of idle power (6.24 to 6.43 mW) was not measured apart.
* DRC: the windows listed above that hold the top's own cells or spares were
  not drawn by any run.
* No seam check across the north and south edges (rows do not abut there).
* No locked limit was found to misstate the requirements.


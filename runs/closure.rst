Closure of both levels
======================

This record covers the DRC class V0.M1.AUX.3, the DRC runs with further
seeds, the hold padding of the top, the slew of the stream pass wires, and
the whole run from a clean checkout. Every figure names the run that made it.

The whole run
-------------

A clean checkout of commit d636b1c with an empty build folder ran
``make signoff FLOW_THREADS=8``: both levels from RTL to GDS, then the
sign-off command at each level.

* The tile gave SIGNOFF PASS, 27 checks passed (``runs/besra_tile_signoff.txt``
  as of commit 48163ee).
* The top gave SIGNOFF FAIL on three checks: ``electrical``, with two pins
  over the 320 ps slew limit at SS (``output1116/A`` 376 ps,
  ``output944/A`` 329 ps, the east pins' buffers of two stream pass wires);
  ``drc``, only because nothing failed any more under the pending row of
  V0.M1.AUX.3, which had to be removed; and ``record``, because the figures
  had moved from ``runs/signoff.csv`` (cell area 7,708.7 against 8,500.7 um2,
  setup slack +23.4 against +86.8 ps, wire length 1,020,600 against
  900,760 um).

The fixes below (commits f23d5e3, ac1f645, 8eecd44 and e080fc7) then ran in
the same checkout, from the stage that each changed: the top's ECO and final
stages, and the top's whole run with ``SIGNOFF_FLAGS=--record``. The tile's
inputs did not change after d636b1c, so its run stands. A run on commit
ac1f645 still found one pass wire over the limit at sign-off
(``output1140/A``, 322 ps, which the flow's extraction had put under
320 ps); e080fc7 splits every pass wire over 290 ps.

DRC class V0.M1.AUX.3
---------------------

The open marker of the earlier top run sat inside the XOR2x2 instance
``_23229_`` of ``u_tile_5``, at the cell's pin B. The tile was routed with
M1 as its lowest routing layer, and the router reached that pin with its own
M1 wires and patches beside two stacked VIA12s. Those M1 shapes merged with
the cell's own M1 over a V0 and widened it past what the rule allows for the
V0's width. Every tile has the same layout, so the marker was in all eight.
A probe with only the kit's rule over the whole tile found one marker (this
one), over the whole earlier top eight (the same one in each tile) and none in
the top's own logic.

Fix (commit e0e447f): the tile's routing starts at M2
(``-bottom_routing_layer M2`` in ``flow/besra_tile/route.tcl``). Pins on M1
are reached through VIA12 alone, and the router adds no M1 of its own, so no
V0 can meet router metal. The routed tile has no M1 wire or patch in its
nets, the router reports 0 violations, and its timing did not move (5_route
setup +64.1 ps, hold +10.3 ps in the flow's report; sign-off +86.7 ps and
+9.6 ps).

Seeds. The sign-off command checks 36 of the tile's 56 windows and 128 of the
top's 638 on each run; ``--seed`` draws others. ``scripts/drc_windows.py``
names the windows each run drew, from the window files it leaves.

============ ====== ======= ======== ====================================
Level        Run    Seed    Windows  DRC markers outside the stock classes
============ ====== ======= ======== ====================================
besra_tile   12     default 36 of 56 0
besra_tile   own    11      36       0
besra_tile   own    12      36       0
besra_tile   own    13      36       0
besra_tile   own    14      36       0
besra_tile   union          56 of 56 0
besra_tc     13     default 128      0
besra_tc     own    21      128      0
besra_tc     own    22      128      0
besra_tc     own    23      128      0
besra_tc     union          261 of   0
                            638
============ ====== ======= ======== ====================================

Each seeded run is ``signoff run signoff/LEVEL.toml --only drc --seed N
--out build/signoff/drc_LEVEL_seedN``, on the same GDS as the level's whole
run (tile GDS sha256 77400f76..., the same in every run; the top's final GDS, sha256 2455acf1...,
of run 13). Seed 14 was added on the tile because seeds 11 to 13 with the
default run left one window, column 4 and row 3 of the 7 x 8 grid. On the
top, ``scripts/drc_windows.py`` mapped two of seed 22's 128 window files to
one window, so the top's union may be one window larger than it says; 41% of
the top's windows have been drawn. No run found a marker of any class that
stock blocks do not also show:

::

    PASS  drc          3 of 3 items passed, 6820 s
            note: the deck ran on 128 of the die's 638 windows; --seed draws others
            note: 104509 markers lie in 14 rules that stock blocks break too, and are not judged

(seed 21; seeds 22 and 23 the same with 103,129 and 105,515 stock markers.)

Hold padding of the top
-----------------------

``scripts/hold_buffers.py`` names every hold buffer of a DEF by the path it
pads: it follows the buffer's chain back to the driver and forward to the
loads, and for a shift path compares the clock paths of the two flops (same
leaf net, same clock gate, or different gates). With ``--liberty`` it also
sums cells, area and leakage from the typical Liberty (cells without fill,
decap and tap cells, the count that the README's cell row uses).

Before: the final top of run 11 (flow of commit 3a142bc), classified in an
earlier session on the same DEF:

=========================================== ======= =====
Path class                                  Buffers Share
=========================================== ======= =====
shift between clock gates                    7,063   60%
functional, from a port                      2,215   19%
  of which ``stream_in_data``                1,390
  of which ``fill_data``                       795
to a bank pin                                  791    7%
functional, from a flop                        752    6%
functional, from logic                         674    6%
from a tile pin                                 98    1%
shift within one gate, between leaves           95    1%
mixed shift and functional                      66    1%
shift from a port                               16    0%
all                                         11,770
=========================================== ======= =====

No hold buffer padded a path between ``clk_core`` and ``clk_fabric`` flops or
a shift path within one leaf. Of the 10,855 shift pairs, 7,904 joined flops
of different clock gates: the chains were stitched at placement by place
alone. The cause is the derate on the part of two clock paths that they do
not share. At FF the early launch and late capture arrivals of one such pair
were 194.9 ps and 227.8 ps, and pessimism removal credits only the common
part, so every pair whose common part ends near the root is a hold path.
Ordering the chains by arrival alone (tried at CTS) still left 2,756.

Fix (commit 7176443): after the tree is built, the top's chains are stitched
again in the order of a walk down each clock's tree
(``flow/lib/scan_tree.tcl``): at each net the later branches first, in steps
of 10 ps at FF, and within a step the branch or flop nearest to the chain's
last flop. The chains keep their ends, port wiring and lengths. A walk by
arrival alone put 105,000 um of wire on the chains (from 20,000 um) and the
routed stage stopped on overflow; the nearest-first steps give 58,700 um.
Hold repair may now also take the kit's HB delay cells.

At CTS, the flow of commit e0e447f against the fix, with the same tile and
the same netlist (measured in this session; the earlier flow at 6 threads,
the fix at 8):

============================== =========== ===========
At CTS                         Before      After
============================== =========== ===========
hold buffers                   7,623       1,764
  shift between gates          3,932       82
cells                          47,266      43,849
cell area, um2                 8,155.9     7,637.9
leakage at TT, uW              126.1       102.7
  of it in hold buffers        12.5        0.8
============================== =========== ===========

Final top (``8_final.def``), before from run 11, after from the final top that
run 13 signed off (ECO of commit e080fc7):

============================== ============ ===========
Final                          Before       After
============================== ============ ===========
hold buffers                   11,770       2,850
cells                          52,404       44,962
cell area, um2                 8,500.7      7,710.0
leakage at TT, uW              not measured 103.8
  of it in hold buffers        not measured 1.3
============================== ============ ===========

The after count is 24.2% of the before count, under the aim of a quarter
(2,942). Leakage of the earlier final top was not measured before its layout
was lost with its machine, and the flow of commit e0e447f no longer reaches
a routed top with the corrected tile (it stops in the slew split on a stream
pass wire, at 4 and at 6 threads), so the only measured comparison of leakage
is the one at CTS.

After the fix, by class, on the final top:

=========================================== ======= =====
Path class                                  Buffers Share
=========================================== ======= =====
functional, from a port                      1,023   36%
functional, from a flop                        964   34%
functional, from logic                         584   20%
shift between clock gates                      215    8%
to a bank pin                                   36    1%
shift within one gate, between leaves           11    0%
from a tile pin                                 10    0%
shift from a port                                7    0%
all                                          2,850
=========================================== ======= =====

What remains is functional. The port class pads the inputs whose minimum
input delay the specification fixes at 0 ns, into capture registers clocked
about 30 ps after the clock pin; the flop and logic classes are short paths
in the top's band at FF.
Stream pass wires
-----------------

The 257 stream pass wires (256 data and the valid) cross the macro from the
west pins to the east pins on M6 and M7 with one repeater halfway, and repair
may not touch them. The band between the tile rows is crowded on M6, and with
the corrected tile the router detoured some of them far from the straight
line: ``net1133`` ran 353 um of global route for a span of 131 um, 61 fF,
and its east buffer saw 351 ps at the routed estimate. The flow's slew split
after global routing stopped on such a net, because it was marked (with the
earlier flow at 4 and at 6 threads as well), and the whole run of d636b1c
failed ``electrical`` on two of them.

Fixes: the split after global routing now also splits a marked pass wire,
keeping the pass layers and the mark on both halves (commit 7176443), and the
ECO splits every pass wire whose extracted slew passes 290 ps, 30 ps under
the limit, since sign-off's extraction saw one 2 ps over the limit that the
flow's put under it (commits f23d5e3, ac1f645, e080fc7). On the final top
the ECO split 4 wires over the limit and 7 between 290 and 320 ps, and the
whole run passes ``electrical`` (13 of 13).

Setup slack
-----------

The top's setup slack at func SS fell from +86.8 ps (run 11) to +29.7 ps
(run 13), so "setup unchanged" is not met. Two kinds of path set it:

* ``u_reset.core_reset`` to ``u_issue.job_table[26]``, +29.7 ps: the core
  reset reaches the flops through their data inputs, and hold repair at FF
  put an HB4 delay cell at the end of such paths. A delay cell gives about
  30 ps at FF and 82 ps at SS (``hold96949`` on ``job_table[29]`` in the
  routed stage), so the padding that FF needs costs more than twice as much
  at SS.
* ``u_ingress.stream_out_data[30]`` to its port, +35.1 ps: the detoured pass
  wires above.

Both stay above zero, and the flow's ECO keeps a 5 ps margin. A hold repair
that weighs the SS cost of a delay cell, and pass wires routed before the
band fills, are the next steps; neither has been run.

Run 11
------

Run 11 was the earlier top's whole run (flow of commit 3a142bc): SIGNOFF
OPEN with DRC the only open check, 29 checks passing, setup +86.8 ps and hold
+5.6 ps. Its console excerpt is ``runs/besra_tc_signoff.txt`` as of commit
10709a9; run 13's is that file as of commit 48163ee, and it now holds run 15.

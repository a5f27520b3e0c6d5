After release 1.2
=================

Release 1.2 (commit df0af57, runs 18 and 19) is still the release. This
record covers the changes made after it: balanced scan chains, root clock
gates held at the band's centre, the tile's buffered scan hops, and the DRC
window classes. None of them has been through one ``make signoff`` of a clean
checkout yet, and the top's only sign-off run with them is an unrecorded one
in the development build.

Scan chains
-----------

In release 1.2 the 32 tile chains held 955 flops each and the top's seven
``clk_core`` chains 1,490 or 1,491, so every pattern shifted 1,491 cycles
where 1,052 would do. The top now puts a segment of its own ``clk_core``
flops behind each tile chain (``flow/besra_tc/place.tcl``). The tile's chain
lengths come from its views stage (``besra_tile_scan.tcl``), since the top
sees the tile only as a black box. Each segment takes the flops nearest the
tile's ``scan_out`` pin, which lies on the band's edge, each segment in turn
taking its next nearest flop, so neighbouring pins share the flops evenly
and no segment reaches across the band. After the clock tree is built, each
segment is stitched again along the tree within its own flops, and chains 32
to 38 together as before. The ``clk_fabric`` flops keep chain 39, so no chain
changes clock and none needs a lock-up latch; sharing them out would save 16
cycles a pattern.

The top's floorplan check now traces each tile chain's segment to its port,
adds the tile's chain length, and holds the 39 ``clk_core`` chains within one
flop (``make check-floorplan-besra_tc``, on the placed top of commit 0c9f922
built at 8 threads)::

    chains on clk_core: 1051 1052 1051 1052 1051 1052 1052 1051 1051 ... 1051   (39 chains)
    chains on clk_fabric: 430
    check_floorplan: all 3339 checks passed

On release 1.2's placed top the same check fails 37 of its 3,339 checks:
the four root gates below, 32 tile chains without a segment, and the chain
lengths (955 to 1,491).

================================= ============= ===============
Chains                            Release 1.2   Commit 0c9f922
================================= ============= ===============
tile chains (0 to 31)             955           1,051
top's ``clk_core`` chains (32-38) 1,490 - 1,491 1,051 - 1,052
``clk_fabric`` chain (39)         430           430
shift cycles a pattern            1,491         1,052
================================= ============= ===============

The shift check (``make check-scan-shift``) has not run on a final netlist
with these chains; it now prints the longest chain and the shift cycles a
pattern.

Top layout with the new chains and held gates
---------------------------------------------

The top was laid out in the development build at 8 threads, with release
1.2's tile. The figures are the flow's own stage reports (``report_stage``),
not sign-off's.

=============== ======================== ========================
Stage           Release 1.2              Commit 0c9f922 and later
=============== ======================== ========================
3_place         +68.5 / +5.0 ps          +63.4 / +11.7 ps
4_groute        +30.8 / +5.5 ps          +30.4 / +11.7 ps
5_cts           +72.9 / +3.9 ps          +27.2 / +1.7 ps
6_route         +53.8 / +2.6 ps          +47.7 / -5.9 ps
7_eco           +55.6 / +3.3 ps          +47.4 / +3.3 ps
cells at 7_eco  89,885 with fill         90,272 with fill
=============== ======================== ========================

Setup and hold are the worst slacks at SS and FF. A sign-off run of this
top in the development build (not recorded, with release 1.2's tile run
beside it) gave SIGNOFF PASS with all 30 applicable checks, DRC included:
setup +81.8 ps at func SS, hold +8.3 ps at SS and +1.7 ps at FF in both
modes, 7,713.6 um2 of cells and 82.1 mW at TT (release 1.2: +79.6, +17.7 and
+1.8 ps, 7,643.9 um2, 81.6 mW). The project's checks did not run on it. The worst setup paths at
the clock tree start at input ports (``result_ready`` to clock gates), whose
budgets count from the mean clock arrival, which the held root gates bring
earlier (``runs/floorplan_check.txt``).

Tile setup
----------

The tile's loss from +86.7 to +59.4 ps in release 1.2 came from one long scan
hop after the restitch along the tree, and the sizers then trading slack for
area (``runs/tile_setup.rst``). Hops over 20 um are now buffered; the tile's
whole run with ``--record`` (run 20) gives SIGNOFF PASS with +82.2 ps at SS
and 290 hold cells. The tile of commit 0c9f922 is byte for byte that of run 20
(``6_final.def``). The top has not been laid out with this tile yet.

DRC windows
-----------

``scripts/drc_windows.py --def`` classes each of the 638 windows of the top by
what lies under it. A window over any of the top's own area takes the kind
with most of that area (band, then channel, then edge strip on a tie); only a
window wholly over tiles is a tile window. On release 1.2's whole run and
seeds 21 and 22:

========== ======= ===== =========== ================================
Class      Windows Drawn Never drawn Never drawn, with the top's cells
========== ======= ===== =========== ================================
tile       240     27    213         n/a
band       218     148   70          70
channel    94      14    80          4
edge strip 86      42    44          21
all        638     231   407         95
========== ======= ===== =========== ================================

Two window files of seed 22 lie mostly over bank B7 and are placed one column
east by their small shapes, so the union counts 231 here against the 230 of
release 1.2's record. No DRC ran on a new GDS: the top's GDS of these commits
has not been signed off.

Figures of releases 1.1 and 1.2
-------------------------------

``scripts/release_figures.py`` tabulates two build folders' whole runs and
checks by the same scripts. Its table of releases 1.1 and 1.2 (runs 14, 15,
18 and 19) is the left side of the next release's table::

    Generated by scripts/release_figures.py.

    ======================== =========== ===========
    Tile (besra_tile)        Release 1.1 Release 1.2
    ======================== =========== ===========
    cells                    17,088      16,151
    cell area, um2           2,834.6     2,754.1
    hold buffers             1,228       290
    setup slack, func SS, ps 86.7        59.4
    hold slack, func SS, ps  28.9        18.8
    setup slack, func FF, ps 311.0       291.7
    hold slack, func FF, ps  9.64        9.74
    ======================== =========== ===========

    ======================== =========== ===========
    Top (besra_tc)           Release 1.1 Release 1.2
    ======================== =========== ===========
    cells                    45,368      43,113
    cell area, um2           7,830.9     7,643.9
    hold buffers             3,261       2,036
    setup slack, func SS, ps 48.2        79.6
    hold slack, func SS, ps  23.2        17.7
    setup slack, func FF, ps 155.0       170.6
    hold slack, func FF, ps  6.88        1.76
    ======================== =========== ===========

    =================================================== ============ ============
    Whole core                                          Release 1.1  Release 1.2
    =================================================== ============ ============
    longest scan chain, flops                           1,491        1,491
    shift cycles a pattern                              1,491        1,491
    flat hold slack, func FF, ps                        6.90         1.90
    flat hold slack, func SS, ps                        14.9         8.30
    flat hold slack, scan_shift FF, ps                  6.90         1.90
    flat hold slack, scan_shift SS, ps                  14.9         8.30
    flat setup slack, func FF, ps                       156.1        170.4
    flat setup slack, func SS, ps                       48.2         59.4
    flat setup slack, scan_shift FF, ps                 909.7        971.7
    flat setup slack, scan_shift SS, ps                 833.5        946.9
    clk_core insertion delay, ps                        379.0        433.0
    clk_core skew, ps                                   61.0         80.8
    clk_fabric insertion delay, ps                      384.1        413.8
    clk_fabric skew, ps                                 38.9         18.9
    largest Liberty difference at a transition of 0, ps 4.80         5.10
    largest Liberty difference in use, ps               not measured not measured
    full-load power at TT, mW                           123.0        119.2
    idle power at TT, mW                                5.45         5.46
    standard-cell leakage of 1,024 cores at TT, mW      397.1        372.4
    workload power of the top at TT, mW                 83.5         81.6
    =================================================== ============ ============

    ========================================================== =========== ===========
    Tile, hold buffers by class                                Release 1.1 Release 1.2
    ========================================================== =========== ===========
      hold buffers, functional from port                       972         156
      hold buffers, shift between gates                        176         55
      hold buffers, functional from flop                       62          72
      hold buffers, shift from port                            12          7
      hold buffers, functional from logic                      4           0
      hold buffers, functional from flop + shift between gates 2           0
    ========================================================== =========== ===========

    ========================================================== =========== ===========
    Top, hold buffers by class                                 Release 1.1 Release 1.2
    ========================================================== =========== ===========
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
    Whole core, hold buffers by class                                Release 1.1 Release 1.2
    ================================================================ =========== ===========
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

Not done
--------

* The tile view's clock-to-output at FF, about 22 ps later than flat timing
  on ``u_tile_4`` to ``u_drain.capture_data[141]``, is not traced, and the
  Liberty check still compares the views only at a transition of 0. The
  30 ps of hold margin on ends behind the tiles stays.
* No release 1.3 run and no recorded top sign-off run with the new chains;
  no shift run on their final netlist and no flat timing of them.
* No DRC on a new top GDS; 95 never-drawn windows of release 1.2 hold the
  top's own cells.

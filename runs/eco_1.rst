ECO 1: sticky flags for non-finite results
==========================================

Release 1.4 adds ``RESULT_FLAGS`` (0x014) and ``REVISION`` (0x018) to the
top as a functional ECO on release 1.3's routed top (the specification, ECO 1;
the interface description, Registers). This record is of the release run of
commit 2a8fe6d (runs 23 and 24 of the run table) unless a paragraph names a
development layout.

Start
-----

``make check-eco-start`` compares the rebuilt start with the checksums of
release 1.3's release run (runs 21 and 22): the top's final DEF (sha256
bad29d53...), and the tile's final DEF, GDS, LEF and its Liberty, clock and
scan views. A rebuild of commit dd951be (release 1.3's flow) matched all nine
in 11 minutes, and so did the release run. ``make check-eco-start-fault``
changes one byte of a copy of the top's DEF, and the check then fails.

The patch
---------

* RTL: ``eco/1_rtl.patch``, 70 lines added or changed in ``besra_tc``,
  ``besra_tc_regs`` and ``besra_tc_control``. The testbench, the model and
  the design description are patched the same way (``eco/2_bench.patch`` to
  ``eco/4_design.patch``), with two new runs (``flags``, ``flags_reset``) and a
  new case (``flags``).
* Synthesis of the patched copy with the top's own script: 26,225 cells
  against release 1.3's 26,149, and 10,869 registers against 10,863.
* ``scripts/eco_cones.py`` cuts the cones of the three changed registers
  (``u_regs.axi_rdata[0]``, ``[1]``, ``u_regs.axi_bresp[1]``) and the six
  added ones: 240 cone cells (88 inverters) and the six flops, reading 304
  released registers, 26 ports and three nets ahead of output ports.

Figures derived before the first run against the release run
-------------------------------------------------------------

The figures on the left were written in the specification (ECO 1) from the
synthesized patch before the ECO's first layout run, and stand in
``signoff/besra_tc_eco1.toml`` as goals; those on the right are the frozen
check's of run 24 (all six goals pass)::

    figure            derived                      run 24
    cells_added       246 (at least)               947
    nets_rerouted     582 (at least)               7,673
    cells_moved       0 (at most)                  0
    cells_removed     (recorded)                   36
    cells_resized     (recorded)                   0

* Cells added: the 246 cells of the patch (240 cone cells and six flops),
  with 106 buffers and delay cells that the repairs before routing add
  (slew, the ends' hold and setup), 352 in the patch stage, and 595 more in
  the repair stage on the extracted wires. There, 301 touched nets ran into
  or over the tiles, where the router's repair asks for sharper edges than
  the slew limit, and took most of them.
* Nets rerouted: 740 nets are touched by the patch stage and 1,335 by the
  end of the repair stage. The rest, about 6,300, are nets beside them that
  the router took up and laid again to make room, mostly in the 6.2 um strip
  along the south edge, where the cones gather the result bits.
* Cells removed: 36 start cells, the gates of the three changed registers'
  old cones that drove nothing else and the buffers of the scan hops that the
  new flops split. They and the six new flops are the frozen check's listed
  exceptions, which ``make check-eco-except`` holds to the ECO's own records.
* No start cell moved: every start cell is locked through each stage, the
  router's edit session included.

Frozen check
------------

From run 24's report (``[frozen]`` keeps ports, pins, pin order, outline,
placement and clock tree, and holds layers M8, M9, V7 and V8)::

    ports        pass  0 changes
    pins         pass  0 changes
    pin_order    pass  0 changes
    outline      pass  0 changes
    placement    pass  0 changes (36 removed cells listed)
    clock_tree   pass  0 changes (6 added flops listed)
    layer/M8     pass  0 changes
    layer/M9     pass  0 changes
    layer/V7     pass  0 changes
    layer/V8     pass  0 changes
    listed       pass  0 frozen.except names that match no change

Layers M1 to M7 and their vias changed. ``runs/eco_1_layers.txt`` names
every net whose wires on M6 or M7 moved: 4,696 on M6 (922 of them touched by
the ECO) and 3,621 on M7 (608 touched). The ECO's nets need M6 and M7: kept
to M2-M5, the incremental global route of one development layout ended with
an overflow of 13,669 and the first detailed pass with 54,946 violations,
nearly all in the south edge strip. With M6 and M7 open, the detailed router
clears its conflicts there by taking up the neighbouring wires of the strip
and of the band above it and laying them again; it does so whatever their
wire type (``signoff help closing``, ECOs), so the untouched nets on M6 and
M7 moved with it.

Time
----

On the release run's clock (file times of the stages' databases), the ECO
from its edit list to its final database took 32 minutes: 16 for the patch
stage (placement, repairs before routing, three reseeded detailed routes) and
16 for the repair stage. A full layout of the top, from its synthesized
netlist to its final database, took 16 minutes in the same run. The ECO costs
twice a full layout, nearly all of it in the detailed router's passes over
the whole die.

Before and after
----------------

Release 1.3 (runs 21 and 22, the checks of its release run) against release
1.4 (runs 23 and 24, the checks of its release run, ``runs/checks_eco1.txt``):

Generated by scripts/release_figures.py (the top of release 1.4 is ``besra_tc_eco1``)::

    ======================== =========== ===========
    Tile (besra_tile)        Release 1.3 Release 1.4
    ======================== =========== ===========
    cells                    16,182      16,182
    cell area, um2           2,755.8     2,755.8
    hold buffers             290         290
    setup slack, func SS, ps 82.2        82.2
    hold slack, func SS, ps  19.1        19.1
    setup slack, func FF, ps 298.2       298.2
    hold slack, func FF, ps  9.68        9.68
    ======================== =========== ===========

    ======================== =========== ===========
    Top (besra_tc)           Release 1.3 Release 1.4
    ======================== =========== ===========
    cells                    41,810      42,721
    cell area, um2           7,573.2     7,646.2
    hold buffers             2,112       2,115
    setup slack, func SS, ps 74.0        26.2
    hold slack, func SS, ps  15.3        13.1
    setup slack, func FF, ps 189.7       190.1
    hold slack, func FF, ps  2.49        2.58
    ======================== =========== ===========

    =================================================== =========== ===========
    Whole core                                          Release 1.3 Release 1.4
    =================================================== =========== ===========
    longest scan chain, flops                           1,052       1,052
    shift cycles a pattern                              1,052       1,052
    flat hold slack, func FF, ps                        2.50        2.60
    flat hold slack, func SS, ps                        13.8        13.1
    flat hold slack, scan_shift FF, ps                  2.50        2.60
    flat hold slack, scan_shift SS, ps                  13.8        13.1
    flat setup slack, func FF, ps                       199.7       200.3
    flat setup slack, func SS, ps                       63.5        26.2
    flat setup slack, scan_shift FF, ps                 959.7       959.8
    flat setup slack, scan_shift SS, ps                 918.8       919.2
    clk_core insertion delay, ps                        394.6       405.3
    clk_core skew, ps                                   57.4        67.9
    clk_fabric insertion delay, ps                      376.7       377.7
    clk_fabric skew, ps                                 31.6        31.8
    largest Liberty difference at a transition of 0, ps 5.80        5.80
    largest Liberty difference in use, ps               5.80        5.80
    full-load power at TT, mW                           120.0       120.5
    idle power at TT, mW                                5.55        5.58
    standard-cell leakage of 1,024 cores at TT, mW      377.0       379.1
    workload power of the top at TT, mW                 82.4        82.6
    =================================================== =========== ===========

The ECO's paths are the slowest of the top now. The worst setup path at SS
runs from a ``result_data`` register along the south edge through the cone of
``result_nan`` to its flop at the middle of that edge: 26.2 ps of slack,
against the released top's 74.0 ps on paths that the ECO did not touch.
Hold at FF is +2.6 ps (release 1.3: +2.5 ps).

DRC
---

The ECO'd top's whole run (run 24) and seeded DRC runs 41 to 44
(``signoff run signoff/besra_tc_eco1.toml --only drc --seed N``, each with
its own output folder, on the same GDS) found no marker outside the stock
classes. ``scripts/eco_windows.py`` lists the windows that the ECO touched
(``runs/eco_1_windows.txt``): 58 windows hold cells that it added, and 503
of the 638 hold wires of a rerouted net. ``scripts/drc_windows.py --need``
gives what the runs drew:

::

    runs: whole run 24, seeds 41, 42, 43, 44 (128 windows each)
    drc_windows: 286 of 638 windows drawn by the union
    windows with added cells:       47 of 58 drawn
    windows with rerouted wires:   261 of 503 drawn

Windows with added cells that no run drew (column,row; column 0 west, row 0
south, each window 9.776 x 9.708 um): 0,0 1,0 1,21 2,21 3,0 4,0 4,21 24,0
26,0 27,0 28,0. They lie in the south and north edge strips.

Development layouts
-------------------

The stages were developed on release 1.3's rebuilt top in a development
build. Each attempt below is a layout of that build, with the flow's own
figures (the router's extraction at SS) unless a sign-off run is named.

======================================== ================================ ====================================
Attempt                                  Result                           What followed
======================================== ================================ ====================================
cone cells at the mean of their pins,    detailed route left 10,057       cells strung across the die; the
result flags beside the register read    violations; setup -182.6 ps      result registers drove long wires
(north)                                                                   (the ``result_data[146]`` port path
                                                                          missed by 20 ps)
touched nets kept to M2-M5               global route overflow 13,669,    M6 and M7 are needed across the
                                         first pass 54,946 violations     south edge strip
cones as trees at the median of their    detailed route left 13,010       every cone funnelled into the
nets, flags at the median of their       (hot spots at x 132 to 165 um,   middle of the 6.2 um edge strip
sources, isolation buffers beside the    y 1 to 4 um); setup -146.6 ps
result registers
flags computed at the drain's capture    setup -358.6 ps before routing   tile results arrive 522 ps into the
(patch carried two flag bits through                                      cycle and the capture registers are
the drain FIFO)                                                           spread over 130 x 130 um; the RTL
                                                                          patch went back to the result bits
cone cells at the pin of their nets      routed clean after two reseeded  the cones' paths ran the length of
nearest to all others, flags free        detailed routes; setup -423.4 ps the die and back
                                         after repair
the same, flags at the median of their   routed clean (two reseeds),      sign-off: slack passes; frozen
sources (the release's procedure)        setup -15.2 ps in the flow       failed on one start buffer moved by
                                                                          a site, grid, LVS and IR on fill in
                                                                          the empty rows beside the tile rows;
                                                                          both fixed before the release run
======================================== ================================ ====================================


Failed or unchecked
-------------------

* DRC: not every window that the ECO touched was drawn (above). The
  windows never drawn are listed; no seed was aimed at them, since the
  sign-off command draws its windows at random.
* The router rerouted about 6,300 nets that the ECO did not touch, 3,774 of
  them on M6 and 3,013 on M7, so M6 and M7 are not held
  (``runs/eco_1_layers.txt``).
* The ECO took 32 minutes, twice a full layout of the top (16 minutes): the
  detailed router needed three reseeded starts after the patch stage's
  edit session and one after the repair stage's before it closed. The
  development layouts show that the count of starts varies; the stage allows
  three.
* The flags are set from the result bits at the south edge. FP32 overflow
  cannot occur (the specification, Accumulation), so no test makes an
  infinity from accumulation; a NaN from infinities of opposite sign in two
  slices is tested.
* Gate-level runs of the new tests: the sign-off command's gatesim runs every
  bench run, the new ones included, on the ECO's netlists (22 items pass in
  run 24); the project's simulator rules (``tools/sim.mk``) do not cover the
  patched copy.

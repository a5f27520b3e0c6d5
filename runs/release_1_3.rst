Release 1.3
===========

Release 1.3 is commit fcced76, with the RTL of commit 895c719 and the
testbench of release 1.2. Two candidates ran from a clean clone beside the
project's lock folder, each with ``build/`` a link to an empty folder and
``make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=8 HANDOFF_THREADS=8``;
the second is the release. Both followed a development build of the same
flow, which found the faults that the candidates then carried fixed.

Development builds
------------------

The first development build (commit 57d8a92, without the 30 ps block margin
and with the corrected flat check) gave the top SIGNOFF FAIL on
``electrical``::

    fail slew/func/SS: 2 pins over; worst u_tile_6/load_data[36] 0.3899 ns (at most 0.3199), _27603_/Y 0.374 ns (at most 0.32)

The ECO splits every wire whose slew passes 300 ps, but its pattern for the
violators took only word characters as a pin name, so a tile's bus pin was
never split, and the halfway point was taken to the tile's origin. Commit
3a33804 corrects both; the ECO's first round then split five wires and left
none over 300 ps. The second development build (commit 3a33804) gave the top
SIGNOFF PASS on every check but ``record`` (the wire length moved from
925,340 to 1,001,213 um against release 1.2's record, which only a
``--record`` run updates), and every project check passed but one::

    load_*         13.5        8.0            6  SHORT
    tile_input_arrival: FAIL 1 of 4 groups arrive earlier than the tile's minimum input delay and its margin

The flow's own timing read ``u_tile_5/load_data[42]`` at 17.4 ps after the
tile's mean clock, over its budget of 17 ps (6 ps, the 8 ps margin and a
3 ps guard). The corrected flat design clocks the tile's registers 5.6 ps
later than the flow's pin arrival plus the tile's own mean, since the tile's
clock pin now carries its extracted capacitance and the tile's tree sees the
top's slew. Commit fcced76 raises the guard to 8 ps.

Candidate 1 (commit 3a33804) had started before the development build's
checks showed the miss, and was stopped during the top's whole run, since
its layout would have failed the same check.

Release run (commit fcced76)
----------------------------

The run started at 18:09:59 on the machine's clock. It printed ``signoff: PASS every step ran and passed, and the hand-off folder
is built`` at 19:50:25, 100 minutes later; its console excerpt is
``runs/release_1_3_run.txt``.

* The tile (run 21) is the layout of run 20, byte for byte
  (``6_final.def``): SIGNOFF PASS, 27 checks passed, setup +82.2 ps at func
  SS, hold +9.7 ps at FF, 16,182 cells, 2,755.8 um2, 3.414 mW.
* The top (run 22): SIGNOFF PASS, 29 checks passed, DRC included, setup
  +74.0 ps at func SS, hold +15.3 ps at SS and +2.5 ps at FF in both modes,
  41,810 cells, 7,573.2 um2, 82.42 mW, 997,026 um of wire, IR drop 1.181%.
  The flow's ECO stage had read +41.3 ps and +4.0 ps. The top delivered the
  band inputs with 111 delay cells at the clock tree and one at routing.
* The checks step passed every check::

      flat_timing: PASS setup WNS 63.5 ps, hold WNS 2.5 ps over 12 runs at clock offsets 0, -25, 25 ps, 0 failed (333 s)
      tile_input_arrival: PASS every band input group arrives at least its margin after the tile's minimum input delay (earliest 19.4 ps, u_tile_5/load_data[32])
      clock_insertion: PASS clk_core insertion 394.6 ps skew 57.4 ps, clk_fabric insertion 376.7 ps skew 31.6 ps (129 s)
      layout_targets: PASS 8 of 8 targets met
      idle_power: PASS idle 5.552 mW is 4.6% of full load 119.998 mW (at most 15%), TT, 1435 s
      ir_drop: PASS worst VSS 1.259% of the supply (limit 3.0%)
      pin_pairs: PASS 258 of 258 east pins match their west partner, 0 faults
      liberty_ports: PASS at a transition of 0 largest +5.8 ps (besra_tile SS late sum_valid rise) with 0 faults, in use largest +5.8 ps (besra_tile SS late sum_valid rise) with 0 faults, over 12 of 12 views (at most 10 ps), 85 s
      liberty_ports_fault: PASS the check fails in use and passes at 0 with the view shifted (besra_tile:FF:15 ps)
      scan_shift: PASS 40 of 40 chains shift, 41423 of 41423 scan flops, longest 1052, 254 s
      seam_drc: PASS 0 seam markers in a 10 x 213.57 um strip, 516 of 516 edge shapes meet their partner, 0 pin faults (304 s)
      seam_fault: PASS the seam check fails with stream_out_data[100] moved by one track
      check_floorplan: all 797 checks passed
      check_floorplan: all 3339 checks passed
      checks: PASS

  ``runs/checks.txt`` holds every verdict line, the fault runs' included.

Both levels then gave SIGNOFF PASS with ``--release`` on the same layouts,
in the same checkout: the tile with 28 checks passed and the top with 30,
``record`` among them (``runs/besra_tile_release.txt``,
``runs/besra_tc_release.txt``). The landing checks (``.ci/run``) passed on a
clean clone of commit fcced76 in 12 minutes 15 seconds.

``make view-hold-ends`` on runs 21 and 22, after the block margin went::

    view_hold_ends: 305 ends, view minus flat from -1.5 to +2.3 ps (median +0.7), worst slack view 14.3 flat 12.6 ps, 314 s

Release 1.2 against 1.3
-----------------------

Measured on the final layouts of runs 18 and 19 and runs 21 and 22 by the
same scripts (``scripts/release_figures.py``, ``scripts/hold_buffers.py``).
The flat figures of release 1.2 come from its own checks step, before the
flat design was corrected (``runs/timing_views.rst``); those of release 1.3
from the corrected one. Release 1.2's Liberty check compared the views only
at a transition of 0.

::

    Generated by scripts/release_figures.py.

    ======================== =========== ===========
    Tile (besra_tile)        Release 1.2 Release 1.3
    ======================== =========== ===========
    cells                    16,151      16,182
    cell area, um2           2,754.1     2,755.8
    hold buffers             290         290
    setup slack, func SS, ps 59.4        82.2
    hold slack, func SS, ps  18.8        19.1
    setup slack, func FF, ps 291.7       298.2
    hold slack, func FF, ps  9.74        9.68
    ======================== =========== ===========

    ======================== =========== ===========
    Top (besra_tc)           Release 1.2 Release 1.3
    ======================== =========== ===========
    cells                    43,113      41,810
    cell area, um2           7,643.9     7,573.2
    hold buffers             2,036       2,112
    setup slack, func SS, ps 79.6        74.0
    hold slack, func SS, ps  17.7        15.3
    setup slack, func FF, ps 170.6       189.7
    hold slack, func FF, ps  1.76        2.49
    ======================== =========== ===========

    =================================================== ============ ===========
    Whole core                                          Release 1.2  Release 1.3
    =================================================== ============ ===========
    longest scan chain, flops                           1,491        1,052
    shift cycles a pattern                              1,491        1,052
    flat hold slack, func FF, ps                        1.90         2.50
    flat hold slack, func SS, ps                        8.30         13.8
    flat hold slack, scan_shift FF, ps                  1.90         2.50
    flat hold slack, scan_shift SS, ps                  8.30         13.8
    flat setup slack, func FF, ps                       170.4        199.7
    flat setup slack, func SS, ps                       59.4         63.5
    flat setup slack, scan_shift FF, ps                 971.7        959.7
    flat setup slack, scan_shift SS, ps                 946.9        918.8
    clk_core insertion delay, ps                        433.0        394.6
    clk_core skew, ps                                   80.8         57.4
    clk_fabric insertion delay, ps                      413.8        376.7
    clk_fabric skew, ps                                 18.9         31.6
    largest Liberty difference at a transition of 0, ps 5.10         5.80
    largest Liberty difference in use, ps               not measured 5.80
    full-load power at TT, mW                           119.2        120.0
    idle power at TT, mW                                5.46         5.55
    standard-cell leakage of 1,024 cores at TT, mW      372.4        377.0
    workload power of the top at TT, mW                 81.6         82.4
    =================================================== ============ ===========

    ===================================== =========== ===========
    Tile, hold buffers by class           Release 1.2 Release 1.3
    ===================================== =========== ===========
      hold buffers, functional from port  156         155        
      hold buffers, functional from flop  72          73         
      hold buffers, shift between gates   55          54         
      hold buffers, shift from port       7           7          
      hold buffers, shift within one leaf 0           1          
    ===================================== =========== ===========

    ===================================================== =========== ===========
    Top, hold buffers by class                            Release 1.2 Release 1.3
    ===================================================== =========== ===========
      hold buffers, functional from port                  816         837        
      hold buffers, functional from logic                 584         481        
      hold buffers, to bank pin                           380         430        
      hold buffers, shift between gates                   44          204        
      hold buffers, to tile pin                           54          111        
      hold buffers, functional from flop                  67          32         
      hold buffers, from tile pin                         83          0          
      hold buffers, shift within one gate, between leaves 2           7          
      hold buffers, shift from port                       6           2          
      hold buffers, shift from tile pin                   0           5          
      hold buffers, no load                               0           3          
    ===================================================== =========== ===========

    ========================================================== =========== ===========
    Whole core, hold buffers by class                          Release 1.2 Release 1.3
    ========================================================== =========== ===========
      hold buffers, tile: functional from port                 1,248       1,240      
      hold buffers, top: functional from port                  816         837        
      hold buffers, tile: functional from flop                 576         584        
      hold buffers, top: functional from logic                 584         481        
      hold buffers, tile: shift between gates                  440         432        
      hold buffers, top: to bank pin                           380         430        
      hold buffers, top: shift between gates                   44          204        
      hold buffers, top: to tile pin                           54          111        
      hold buffers, tile: shift from port                      56          56         
      hold buffers, top: functional from flop                  67          32         
      hold buffers, top: from tile pin                         83          0          
      hold buffers, top: shift within one gate, between leaves 2           7          
      hold buffers, tile: shift within one leaf                0           8          
      hold buffers, top: shift from port                       6           2          
      hold buffers, top: shift from tile pin                   0           5          
      hold buffers, top: no load                               0           3          
    ========================================================== =========== ===========

Hold cells of the top by path ends (``scripts/hold_buffers.py``):

========================== =========== ===========
Path ends                  Release 1.2 Release 1.3
========================== =========== ===========
port to register           817         837
register to register       594         472
register to bank           382         448
register to scan input     46          211
register to tile           54          112
tile to register           83          0
port+register to register  53          22
other                      7           10
all                        2,036       2,112
========================== =========== ===========

The class "tile to register" fell from 83 cells to none, since the top's
hold repair no longer adds 30 ps on ends behind a tile
(``runs/timing_views.rst``). The shift paths between gated branches grew
from 46 to 211 cells: each tile chain now runs on into 96 of the
top's flops near its ``scan_out`` pin, whose shift hops cross clock gates.
The paths into the tiles grew from 54 to 112 cells, for the band inputs'
guard of 8 ps.
Three cells that pad ``scan_out[39]`` to its port are filed as "no load" and
"register to" by the script, which does not list ports among a net's loads.

Wire length rose from 925,340 to 997,026 um (8%): the tiles' chains now run
on into the top's flops on both sides of the band.

Liberty views
-------------

``check-liberty-ports`` on runs 21 and 22, at a transition of 0 and in use
(the tile at the slews that the top gives its pins, the core at the
transitions of the integration notes)::

    besra_tile SS: 1508 figures in the view, 1508 from the layout, 1508 compared, largest difference +5.8 ps (late sum_valid rise)
    besra_tile TT: 1508 figures in the view, 1508 from the layout, 1508 compared, largest difference +3.6 ps (late sum_valid rise)
    besra_tile FF: 1508 figures in the view, 1508 from the layout, 1508 compared, largest difference +2.3 ps (late sum_valid rise)
    besra_tc SS: 4836 figures in the view, 4836 from the layout, 4836 compared, largest difference +1.1 ps (late result_data[148] rise)
    besra_tc TT: 4836 figures in the view, 4836 from the layout, 4836 compared, largest difference +1.0 ps (late axi_rdata[13] rise)
    besra_tc FF: 4836 figures in the view, 4836 from the layout, 4836 compared, largest difference +0.9 ps (late stream_out_data[150] rise)
    besra_tile SS in use: 1508 figures in the view, 1508 from the layout, 1508 compared, largest difference +5.8 ps (late sum_valid rise)
    besra_tile TT in use: 1508 figures in the view, 1508 from the layout, 1508 compared, largest difference +3.6 ps (late sum_valid rise)
    besra_tile FF in use: 1508 figures in the view, 1508 from the layout, 1508 compared, largest difference +2.3 ps (late sum_valid rise)
    besra_tc SS in use: 4836 figures in the view, 4836 from the layout, 4836 compared, largest difference +1.1 ps (late result_data[148] rise)
    besra_tc TT in use: 4836 figures in the view, 4836 from the layout, 4836 compared, largest difference +1.0 ps (late axi_rdata[13] rise)
    besra_tc FF in use: 4836 figures in the view, 4836 from the layout, 4836 compared, largest difference +0.9 ps (late stream_out_data[150] rise)

The core's view is within 1.1 ps of the core's own analysis at every corner
at the stated transitions. It is written by the same script and settings as
the tile's, and the flat check's fault never touched it.

DRC
---

The top's GDS is new in this release. Its whole run (run 22) and the seeded
DRC runs 31 to 34 (``signoff run signoff/besra_tc.toml --only drc --seed N``,
each with its own output folder, on the same GDS, sha256 9ffe5d9a...) each
drew 128 of the 638 windows and found no marker outside the classes that stock
blocks also show. ``scripts/drc_windows.py --def`` gives their union by what
lies under each window::

    class         windows  drawn  never
    tile              240     27    213
    band              218    171     47
    channel            94     29     65
    edge strip         86     50     36
    all               638    277    361

277 of 638 windows are drawn. 62 windows that hold the top's own cells
were never drawn, listed by column and row (column 0 west, row 0 south, each
window 9.776 x 9.708 um):

* edge strip (14): 0,0, 1,0, 19,0, 24,0, 25,0, 26,0, 27,0, 0,14, 28,14, 0,21, 1,21, 3,21, 4,21, 23,21
* band (47): 1,7, 4,7, 8,7, 25,7, 27,7, 27,8, 2,9, 7,9, 18,9, 21,9, 23,9, 24,9, 25,9, 26,9, 27,9, 28,9, 0,10, 1,10, 2,10, 5,10, 10,10, 17,10, 18,10, 21,10, 23,10, 24,10, 25,10, 26,10, 28,10, 2,11, 4,11, 17,11, 26,11, 28,11, 4,12, 26,12, 27,12, 28,12, 27,13, 28,13, 2,14, 4,14, 10,14, 20,14, 25,14, 26,14, 27,14
* channel (1): 7,7

The tile's GDS did not change (run 21 is the layout of run 20), so its 56
windows, all drawn on release 1.2's tile, were not drawn again.

Open
----

* DRC of the top's GDS on the windows listed above, which no run drew.
* No seam check across the north and south edges; rows do not abut there.
* The top's flow takes a tile's registers as clocked at the tile's pin plus
  the tile's own mean latency, 5.6 ps earlier than the flat check on one
  layout. The band inputs' guard of 8 ps covers it; the flow's figure is not
  corrected at its cause.
* The top's hold cells rose from 2,036 to 2,112 for the two causes above,
  while the paths out of the tiles fell from 83 to none.
* No locked limit was found to misstate the requirements.

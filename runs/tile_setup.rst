Tile setup slack after release 1.2
==================================

The tile's setup slack at func SS fell from +86.7 ps in release 1.1 to
+59.4 ps in release 1.2 (runs 14 and 18). Both releases have the same netlist
and the same placed tile (``3_place.def`` is byte-identical), so the loss
arises after placement.

Cause
-----

The worst path of release 1.2, ``t1_exponent[65]`` to ``t2_maximum[1]``, has
the same cells, placement and clock paths as in release 1.1, where it has
+90.7 ps. Its data arrives 31.1 ps later because seven of its cells went from
SLVT to LVT (``_17335_``, ``_17336_``, ``_17338_``, ``_17339_``, ``_17380_``,
``_17386_``, ``_17387_``, together about +36 ps), partly offset by larger
launch and capture flops. Clock arrival at launch (149.6 against 150.0 ps)
and capture differ by less than 0.5 ps. The swaps were made by the sizing of
the global-route stage.

The sizing had room to slow that path because the worst slack was already
low. The chains are stitched again along the clock tree after CTS (commit
c7889cb), and the walk joins branches that can lie far apart. It leaves 32
hops over 20 um, where the stitch at placement left none. One hop of 29 um
hangs on the QN of ``t6_read_select[15]``, which also drives a fan-out of
32. On the flow's estimates the worst slack after the tree fell from +67.5 ps
before the restitch to +41.3 ps after it (``t7_smaller[1]``). The sizers of
the clock-tree and global-route stages size every cell together, for slack
and area, and they recovered area down to that level on paths that met. The
routing stage later mended the ``t7_smaller`` paths, but the swaps stayed.
Without the restitch the same flow gives +62.7 ps at the routed stage, with
400 hold cells instead of 290.

Fix
---

Every hop over 20 um after the restitch gets a ``BUFx2`` beside its launching
flop (``buffer_long_scan_hops``), so that the functional net carries one
buffer pin. The chains keep their count, ports and 955 flops each, and the
band input delays and check targets are unchanged.

================================ ============ ============ ============
Tile, func mode                  Release 1.1  Release 1.2  This fix
================================ ============ ============ ============
Setup after the tree (flow) ps   +67.5        +39.8        +68.6
Setup after routing (flow) ps    +64.1        +33.6        +74.0
Setup SS ps                      +86.7        +59.4        +82.2
Setup FF ps                      +311.0       +291.7       +298.2
Hold SS ps                       +28.9        +18.8        +19.1
Hold FF ps                       +9.6         +9.7         +9.7
Ends under 90 ps at SS           45           199          4
Cells                            17,088       16,151       16,182
Cell area um2                    2,834.6      2,754.1      2,755.8
Hold cells                       1,228        290          290
Leakage uW                       32.0         30.4         31.4
================================ ============ ============ ============

Sign-off figures come from whole runs of ``signoff run
signoff/besra_tile.toml -j 4``, for release 1.1 and 1.2 from their own
release runs. The new worst path is ``t4_word_1[3]`` to
``t5_block_sum[29]``, and ``t1_exponent[65]`` to ``t2_maximum[1]`` now has
+113.2 ps. The first run on the new tile failed only the ``record`` check,
because its setup slack lies outside 2% of the recorded figure. The
figures were then recorded with ``--record`` (row 20 of the run table).
Hold cells are counted by ``scripts/hold_buffers.py`` on the final DEF.

The routed slack varies by several ps when the buffered length changes.
Buffering hops over 15 um gave +56.8 ps after routing, and hops over 25 um
gave +65.5 ps. The 20 um limit is the longest hop of the stitch made at
placement. The mean clock arrival of the tile's view at FF moved from 83.24
to 83.64 ps. The top was not rerun on the new tile.

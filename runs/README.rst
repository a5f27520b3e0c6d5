Runs
====

Each row is one run of the flow that decided something. Timing is at SS with
5% OCV and the specification's uncertainty, with ideal clocks before the clock
tree. Hold is the worst hold slack. Area is standard-cell area without macros.
The records beside this table give the paths, the diagnosis and the fix.

===== ========== ================ ======= ======== ======= ======== ===== ======== ========= ==========================
Run   Level      Stage            WNS ps  TNS ps   Hold ps Overflow DRC   Cells    Area um2  Record
===== ========== ================ ======= ======== ======= ======== ===== ======== ========= ==========================
1     besra_tile synthesis, 16    n/a     n/a      n/a     n/a      n/a   14,708   2,280.6   first_synthesis.rst
2     besra_tile synthesis, 24    -74.2   n/a      n/a     n/a      n/a   15,151   2,385.1   first_synthesis.rst
3     besra_tc   synthesis        +7.2    0        n/a     n/a      n/a   26,092   4,868     first_synthesis.rst
4     besra_tc   placement        -608    n/a      n/a     n/a      n/a   n/a      n/a       first_placement.rst
5     besra_tile placement        +45.6   0        -5.1    n/a      n/a   15,735   2,738.5   first_placement.rst
6     besra_tc   placement        +52.5   0        +13.3   n/a      n/a   39,930   7,374.1   first_placement.rst
7     besra_tc   global route     -52.5   -248.6   +14.9   1        n/a   39,930   7,374.1   top_global_route.rst
8     besra_tile sign-off, routed +86.3   0        +9.6    0        0     17,088   2,834.6   besra_tile_route.rst
9     besra_tc   global route     +37.2   0        n/a     0        n/a   n/a      n/a       besra_tc_route.rst
10    besra_tc   sign-off, routed +96.6   0        +5.7    0        1     52,219   8,481.8   besra_tc_route.rst
11    besra_tc   sign-off, final  +86.8   0        +5.6    0        1     52,404   8,500.7   closure.rst
12    besra_tile sign-off, final  +86.7   0        +9.6    0        0     17,088   2,834.6   closure.rst
13    besra_tc   sign-off, final  +29.7   0        +6.7    0        0     44,962   7,710.0   closure.rst
14    besra_tile sign-off, final  +86.7   0        +9.6    0        0     17,088   2,834.6   release_1_1.rst
15    besra_tc   sign-off, final  +48.2   0        +6.9    0        0     45,368   7,830.9   release_1_1.rst
16    besra_tile sign-off, final  +59.4   0        +9.7    0        0     16,151   2,754.1   release_1_2.rst
17    besra_tc   sign-off, final  +68.3   0        +2.4    0        0     42,898   7,640.6   release_1_2.rst
18    besra_tile sign-off, final  +59.4   0        +9.7    0        0     16,151   2,754.1   release_1_2_run.txt
19    besra_tc   sign-off, final  +79.6   0        +1.8    0        0     43,113   7,643.9   release_1_2_run.txt
20    besra_tile sign-off, final  +82.2   0        +9.7    0        0     16,182   2,755.8   tile_setup.rst
21    besra_tile sign-off, final  +82.2   0        +9.7    0        0     16,182   2,755.8   besra_tile_signoff.txt
22    besra_tc   sign-off, final  +74.0   0        +2.5    0        0     41,810   7,573.2   besra_tc_signoff.txt
23    besra_tile sign-off, final  +82.2   0        +9.7    0        0     16,182   2,755.8   release_1_4_run.txt
24    besra_tc   ECO 1, final     +26.2   0        +2.6    0        0     42,721   7,646.2   eco_1.rst
25    besra_tile sign-off, final  +71.0   0        +9.2    0        0     16,691   2,809.1   besra_tile_signoff.txt
26    besra_tc   sign-off, final  +57.3   0        +1.6    0        0     44,552   7,674.2   besra_tc_signoff.txt
27    besra_tile sign-off, final  +71.0   0        +9.2    0        0     16,691   2,809.1   besra_tile_signoff.txt
28    besra_tc   sign-off, final  +69.8   0        +1.4    0        0     44,432   7,720.4   besra_tc_signoff.txt
29    besra_tile sign-off, final  +71.0   0        +9.2    0        0     16,691   2,809.1   besra_tile_signoff.txt
30    besra_tc   sign-off, final  +69.8   0        +1.4    0        0     44,432   7,720.4   besra_tc_signoff.txt
===== ========== ================ ======= ======== ======= ======== ===== ======== ========= ==========================

Synthesis slack is the synthesis tool's own estimate (ideal clocks, wires by
fan-out, before any repair). Rows 1 to 7 come from commit 12b2920 and the
RTL of commit 26a0f8c (row 1 from commit 0e81472). Rows 8 to 10 are the
sign-off command's figures (setup at func SS, hold at the worst corner, DRC
markers outside the classes that stock blocks also show): row 8 from commit
c38b4e3, rows 9 and 10 from the layout of commit 17b7a0c before its last
test-enable fix, row 11 from the final top of commit 3a142bc with the RTL of
commit 895c719. Row 12 is the tile's whole run from a clean checkout of
commit d636b1c with an empty build folder (``make signoff``), and row 13 the
top's whole run on the final top of that checkout brought to commit be6a9bf
(ECO of commit e080fc7), both with the RTL of commit 895c719; ``closure.rst``
tells how the two came about; their console excerpts were replaced by those
of rows 14 and 15. Rows 14 and 15 are release 1.1: one ``make signoff`` from
a clean checkout of commit dfd9e36 with an empty build folder, both whole runs
with the RTL of commit 895c719 (``release_run.txt``, ``release_1_1.rst``); a
clean ``make signoff`` of commit f6375fd rebuilt the same layouts byte for byte
and passed every step (``release_1_1_check.txt``). Their console excerpts were
replaced by those of rows 18 and 19. Rows 16 and 17 are the first candidate
for release 1.2: one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 9546e58 with an empty build folder, with the same RTL; both
levels passed and two project checks failed (``release_1_2.rst``,
``hold_padding.rst``). Rows 18 and 19 are release 1.2: one ``make signoff``
from a clean checkout of commit df0af57 with an empty build folder
(``release_1_2_run.txt``, ``release_1_2.rst``); the tile is the same layout as
row 16. Row 20 is the tile's whole run with ``--record`` on the flow of
commit 667f9fe, whose long scan hops are buffered (``tile_setup.rst``).
Rows 21 and 22 are release 1.3: one ``make signoff`` from a clean checkout of
commit fcced76 with an empty build folder (``release_1_3_run.txt``,
``release_1_3.rst``); the tile is the same layout as row 20. The console
excerpts of rows 18 and 19 were replaced by those of rows 21 and 22.
Timing from row 8 on is with propagated clocks and extracted parasitics.

Rows 23 and 24 are release 1.4: one ``make signoff`` from a clean checkout of
commit 2a8fe6d with an empty build folder (``release_1_4_run.txt``). Row 23
is the tile's whole run on the rebuilt tile, byte for byte the layout of row
21; row 24 is the whole run of ECO 1 on release 1.3's rebuilt top
(``besra_tc_eco1``), the configuration's first recorded run.

Rows 25 and 26 are release 1.5, the new base with ECO 1's function in the
RTL and spare cells at both levels: one ``make signoff`` from a clean
checkout of commit 9af9228 with an empty build folder
(``release_1_5_run.txt``, ``release_1_5.rst``). The console excerpts of rows
21 and 22 were replaced by those of rows 25 and 26; commit fcced76 holds
them.

Rows 27 and 28 are release 1.6, the mended ``STATUS`` on a new layout of
the top: one ``make signoff`` from a clean checkout of commit 8b03007 with
an empty build folder (``release_1_6_run.txt``, ``release_1_6.rst``). Row 27
is the tile's whole run on the rebuilt tile, byte for byte the layout of row
25. The console excerpts of rows 25 and 26 were replaced by those of rows 27
and 28; commit 01cd81f holds them.

Rows 29 and 30 are release 1.7, release 1.6's RTL and layouts with the
restart bench counted beside the locked bench and the start_inverted fault
planted by the top's run: one ``make signoff`` from a clean checkout of
commit 743b62e with an empty build folder (``release_1_7_run.txt``,
``release_1_7.rst``). Both layouts are those of rows 27 and 28, byte for
byte. The console excerpts of rows 27 and 28 were replaced by those of rows
29 and 30; commit 59edc1f holds them.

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
===== ========== ================ ======= ======== ======= ======== ===== ======== ========= ==========================

Synthesis slack is the synthesis tool's own estimate (ideal clocks, wires by
fan-out, before any repair). Rows 1 to 7 come from commit 12b2920 and the
RTL of commit 26a0f8c (row 1 from commit 0e81472).

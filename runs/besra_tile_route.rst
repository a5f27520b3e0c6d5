Tile clock tree, routing and sign-off
=====================================

The placed tile was taken through the clock tree, routing and fill to GDS
(``make final-besra_tile``, about 40 s on six threads) and signed off with the
whole run (``make signoff-besra_tile``, about 17 minutes).

Clock tree
----------

All but two registers sit behind the 243 inferred leaf gates, so the tree
mainly has to reach the gates. With LVT buffers the tree builder gave 184 to 200 ps of
insertion at SS whatever the slew, cluster or buffer settings, which leaves
nothing of the tile's 200 ps share for routing. SLVT buffers (102 of 17,088
cells) gave 148 to 161 ps before routing and 128 to 155 ps on the routed tile,
with the skew bounded at 40 ps and clock wires estimated on M5.

First sign-off run
------------------

The first whole run failed structure, equiv, rtl, electrical and gatesim, and
power and ir could not run. All of it had one cause. ``buffer_ports`` had given
each scan output, still tied low after synthesis, a buffer, and stitching the
chains moved the port to the last flop of its chain. The buffer stayed behind
on a net that kept the port's name, so the netlist that sign-off writes joined
the tie to the last flop of every chain::

    FAIL  structure  drivers: 4 nets with drivers that can fight: scan_out[0] ... scan_out[3]
    FAIL  equiv      registers: 26 of 3820 registers' next states differ: shadow_word[0].value[14] ...
    FAIL  electrical port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0] ...
    FAIL  gatesim    final/test=workload: BENCH FAIL, ERROR cycle 1300: job 1 beat 0

The stitch now puts that buffer back between the last flop and the port, and
removes the tie before it.

Hold repair after the tree added 2,082 buffers, most of them on shift paths
between flops of different leaf gates. The chains now keep the flops of one
gate together within each half strip, which left 1,190.

Result
------

========================== =========== ===========
Figure                     First run   Signed off
========================== =========== ===========
Verdict                    FAIL        PASS
Setup slack, func SS       +85.3 ps    +86.3 ps
Hold slack, func FF        +9.5 ps     +9.6 ps
Hold slack, func SS        +32.1 ps    +29.9 ps
Mean clock arrival, SS     141 ps      139 ps
Clock skew                 16 ps       14 ps
Placed cells               17,978      17,088
Cell area                  2,902 um2   2,835 um2
Utilization                71.1%       69.5%
Router violations, DRC     0, 0        0, 0
Static IR drop             not run     0.08%
========================== =========== ===========

TNS is 0 at every corner in both runs. The record check was not compared on
the signed-off run, which wrote the tile's figures to ``signoff.csv``.

.. image:: besra_tile_route.png

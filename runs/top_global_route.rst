Global route of the first top floorplan
=======================================

We ran global routing on the placed top to check that the centre band can
carry its east-west buses with the stream pass bus, the FIFO write bus and the
broadcast trunk on M6 over the tile rows.

Congestion
----------

The route converged to 1 track of overflow on 1 gcell edge (248, 85, 14, 2, 1
over its rounds) with 1.03 m of wire. 12.2% of the die lies above 100% of what
detailed routing can fill, and the tightest spot is 127% at (200, 75) um, where
the band meets the pins of the south tile row. M6 is used at about 80% over the
centre tiles and 60% over the outer ones, so the long buses do go over the
tiles as planned.

.. image:: besra_tc_4_groute_congestion.png
.. image:: besra_tc_4_groute_congestion_M6.png

Timing
------

With global-route parasitics the worst setup slack fell from +52.5 ps to
-52.5 ps (TNS -248.6 ps). Two paths lead:

* ``u_drain.count[0]`` to ``u_drain.result_data[123]``: the ``count == 0``
  decode (96 ps) selects between the FIFO and the capture register for all
  256 result bits through a 15-buffer tree (430 ps), then a wire to the south
  result registers (140 ps). The fix is in the RTL: the empty flag is now a
  register, so the select tree starts at a flop.
* The stream pass register to ``stream_out_data``: no logic, about 270 um of
  repeated wire. This needs repair of long wires after global routing.

These are carried into the clock-tree and routing pass.

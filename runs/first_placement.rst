First placement of both levels
==============================

Both levels were placed from their first full-size netlists on the designed
floorplans, with scan flops swapped in after the floorplan and chains stitched
by location after global placement.

Top, first attempt
------------------

The placer's built-in timing repair buffered the 256-bit stream pass bus
through the far corners of the band, and the pass register to ``stream_out_data``
paths missed by 608 ps. The repair in the placer works on one net at a time
with the band's congestion driving the spreading. We turned it off and repair
after placement, with the pass registers left free. Holding the pass registers
at the west end had left about 80 ps short at the east pins.

The tap cells' default halo around the banks removed about 3,100 um2 of rows in
the band. We set it to 0, since the banks need no well taps of their own.

Result
------

============ ======== ======== ========= ========= ============
Level        WNS ps   TNS ps   Hold ps   SLVT      Utilization
============ ======== ======== ========= ========= ============
besra_tile   +45.6    0        -5.1      1.5%      66.6% placed
besra_tc     +52.5    0        +13.3     5.7%      78.5% of rows
============ ======== ======== ========= ========= ============

The tile's worst path is ``t5_block_sum[3]`` to ``t6_exponent[5]`` in the
normalize stage, 27 cells, with about 240 ps in a serial leading-zero chain.
The tile's hold miss is at ``scan_in`` only and is left to the hold repair
after the clock tree. Both levels are within 5% of the 1 ns period at SS.

The floorplan check passes on both levels (797 and 3,261 items) and was seen to
fail on a pin moved to the wrong edge, a cut scan chain, a wrongly flipped tile
and an east stream pin offset from its west partner.

.. image:: besra_tile_3_place.png
.. image:: besra_tc_3_place.png

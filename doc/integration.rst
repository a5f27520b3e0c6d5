Besra-TC integration notes
==========================

Besra-TC is a tensor core macro of 283.5 x 213.6 um in ASAP7. The chip places
the cores in rows of eight that share one operand stream. Within a row the
cores abut, the stream passes west to east through every core with one cycle
per core, and credits come back east to west. Each core has its own fill port,
result port and AXI4-Lite slave on the north and south edges. The ports and
registers are given in the Besra-TC interface, and the behaviour in the
Besra-TC specification.

Rows of cores
-------------

Neighbouring cores abut with no routing between them. Every ``stream_out_``
pin on the east edge has the offset, layer and width of its ``stream_in_``
partner on the west edge, and ``stream_out_credit`` (an input) is the partner
of ``stream_in_credit`` (an output).

* The row's stream source drives ``stream_in_`` of the west-most core and
  takes its credits.
* On the east-most core ``stream_out_credit`` is tied low, and
  ``stream_out_data`` and ``stream_out_valid`` are left open.
* Each side of an abutted connection takes half the cycle, 500 ps out of one
  core and 500 ps into the next. The chip times these paths with the Liberty
  models, so the skew of the chip's clock tree between neighbours counts
  against them.
* ``STREAM_DEPTH`` covers the credit round trip of eight cores. A longer row
  works, but may run below one vector per cycle.

The last core
^^^^^^^^^^^^^

``ROW_CONTROL.last_core`` is set on the east-most core of each row and clear on
the others. It lets that core return credits without waiting for credits from
the east. The bit is in the core domain, so a fabric reset keeps it and a core
reset clears it. Software writes it again after every core reset. Until it is
written the row returns no credits and the sender waits, and no vector is lost.

Stream sender
^^^^^^^^^^^^^

The row's stream source keeps these rules:

* It starts with no credits after the row's core reset.
* Each cycle with ``stream_in_credit`` high gives one credit, and each vector
  uses one. At most one vector is sent a cycle.
* It may register a credit before it uses it. Any further delay lowers the
  row's rate below one vector per cycle but is otherwise safe.
* ``stream_in_valid`` stays low while it holds no credit. A vector sent without
  a credit is dropped by a core whose FIFO is full, is still passed east, and
  sets ``STATUS.stream_overflow`` there.

The first credits reach the sender no earlier than 16 cycles after the reset
ends, and only once ``last_core`` is set on the last core.

Clocks
------

``clk_core`` (1.0 GHz) and ``clk_fabric`` (500 MHz) come from one source with
their rising edges aligned, so every ``clk_fabric`` edge coincides with a
``clk_core`` edge. The macro has no synchronizer between them, and its own
analysis takes the two pins as aligned. The chip's clock tree therefore treats
the two pins as sinks of one tree, balanced to each other. The paths between
the two clocks inside the macro do not appear in its Liberty models, so a skew
between the pins eats their margin unseen. A limit for that skew has not been
derived yet, and until it is the pins should be balanced as tightly as the
chip's tree allows. Both pins sit at the
middle of the north edge. The insertion delay inside the macro, up to 595 ps,
is carried in the Liberty models.

Both clocks must run during every reset, because the flops are reset through
their data inputs.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low and asynchronous at the
pins, and each is synchronized inside the macro. Each must be held low for at
least 32 ns with both clocks running.

The cores of a row and the row's stream source share one core reset, because
the credits of a row are counted across all of its cores. Its release must
reach every core of the row within 8 ``clk_core`` cycles of the others. A core
waits 16 cycles after its reset before it sends its initial credits, which
covers that skew and one cycle of synchronizer uncertainty. A core reset of one
core alone breaks its row's credit count, so the whole row is reset. The fabric
reset may be driven for each core on its own.

================= =============================================================
Reset             Effect
================= =============================================================
core alone        Stops a running job and clears the ingress FIFO, the fill
                  buffer, the drain, the tiles, the credit counts and
                  ``ROW_CONTROL``. Vectors that arrive are dropped and not
                  passed east. ``stream_in_credit``, ``result_valid`` and
                  ``fill_ready`` are low and core-domain register writes answer
                  SLVERR. ``STATUS.core_reset`` reads 1. The fabric registers
                  and the bank contents are kept.
fabric alone      Returns the AXI4-Lite slave and the fabric registers to their
                  reset values, with ``fill_ready`` and the AXI4-Lite ready
                  signals low. A running job, the stream, the credits,
                  ``ROW_CONTROL`` and fill beats already taken go on.
both              Both effects. The fill port and core-domain writes stay
                  closed until the core domain is out of reset, whichever reset
                  ends first.
================= =============================================================

A transfer in flight when a reset begins is lost without a handshake. An
AXI4-Lite transfer that has not had its response when the fabric reset begins
gets none, so the master is reset with the core or waits until it is idle. A
result beat offered when the core reset begins is withdrawn, so the result
consumer must allow ``result_valid`` to fall without a handshake in that case.

Software sequence
-----------------

#. After a core reset, wait for ``STATUS.core_reset`` = 0 and write
   ``ROW_CONTROL.last_core`` = 1 on the last core of the row.
#. Fill the stationary blocks through the fill port, one row of a block a beat.
   A block that a running job reads is never filled.
#. Once the last fill beat has been taken, wait for ``STATUS.fill_busy`` = 0.
#. Write ``JOB_SHAPE`` and the slice table.
#. Write 1 to ``START``. OKAY means the job has started. SLVERR means that a
   job is running, that ``V``, ``S`` or ``R`` is out of range, or that the core
   domain is in reset, and nothing starts.
#. The stream source sends the job's ``R * S * V`` vectors on its credits, and
   the ``R * V`` result beats leave the south port, with ``result_last`` on the
   final beat.
#. Poll ``STATUS`` until ``done`` = 1. A read made after the START's response
   never shows the ``done`` of the job before.

The registers of the next job may be written while a job runs, and its START
follows once ``done`` is 1.

Scan
----

================= ====== ============================================
Port              Width  Use
================= ====== ============================================
``scan_en``       1      shift enable
``test_mode``     1      test mode, opens every clock gate
``scan_in``       40     chain inputs, [4t+3:4t] tile t, [39:32] top
``scan_out``      40     chain outputs, numbered as ``scan_in``
================= ====== ============================================

All scan ports are on the north edge. In the ``scan_shift`` mode both clocks
run at 5.0 ns (200 MHz) with ``scan_en`` and ``test_mode`` high. Each chain holds
about 900 to 1,000 flops (estimate until the first synthesis). The kit's scan
flops have only an inverted output, so each chain inverts at every flop, and the
test patterns must allow for it.

The stream pins toggle during shift, so the cores of a row are tested together.
Shifting leaves every counter in an arbitrary state, so both resets are applied
to the whole row before it returns to functional use.

Power
-----

The supply pins are M9 straps. The macro holds its static IR drop within 3% of
the supply from those pins (1% inside a tile and 2% in the top), taking each
bank as 2 mW, an estimate. The drop of the chip's own grid adds to it.

Views handed over
-----------------

=========== ===================================================================
View        Contents
=========== ===================================================================
LEF         outline, pins and routing blockages on M1 to M7, supply pins on M9
GDS         the layout of the macro. The kit's ``fakeram_256x64`` is an abstract
            without layout, so the banks are empty in it.
Liberty     port timing at SS (0.63 V, 100 C), TT and FF, each within 10 ps of
            the routed macro's own analysis at that corner
netlist     Verilog of the routed macro, with the scan chains stitched
SPEF        parasitics of the routed top and of the tile
SDC         the constraints at the pins, for the ``func`` and ``scan_shift``
            modes
=========== ===================================================================

The banks' timing and power rest on the abstract ``fakeram_256x64`` model,
which has a single typical Liberty, so the views carry them as estimates.

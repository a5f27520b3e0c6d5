Besra-TC integration notes
==========================

Besra-TC is a tensor core macro of 283.5 x 213.6 um in ASAP7. The chip places
the cores in rows of eight that share one operand stream. Within a row the
cores abut, the stream passes west to east through every core with one cycle
per core, and credits come back east to west. Each core has its own fill port,
result port and AXI4-Lite slave on the north and south edges. The ports and
registers are given in the Besra-TC interface, and the behaviour in the
Besra-TC specification.

Unless a figure names another run, layout figures come from the final layouts
of the sign-off runs of the tile and the top (runs 8 and 11 of the run table),
and pin figures from the top's LEF view and final DEF of those runs.

Rows of cores
-------------

Neighbouring cores abut with no routing between them. Every ``stream_out_``
pin on the east edge has the offset, layer and width of its ``stream_in_``
partner on the west edge, and ``stream_out_credit`` (an input) is the partner
of ``stream_in_credit`` (an output).

The outline is 283.5 x 213.57 um, so a row of eight abutted cores is
2,268.0 x 213.57 um, and 1,024 cores make 128 rows. Every core of a row has
the same orientation. A core mirrored about the x axis moves its stream pins
to other heights, so it abuts only cores mirrored the same way, and a core
mirrored about the y axis turns its stream around.

* The row's stream source drives ``stream_in_`` of the west-most core and
  takes its credits.
* On the east-most core ``stream_out_credit`` is tied low, and
  ``stream_out_data`` and ``stream_out_valid`` are left open.
* Each side of an abutted connection takes half the cycle, 500 ps out of one
  core and 500 ps into the next. The chip times these paths with the Liberty
  models, so the skew of the chip's clock tree between neighbours counts
  against them.

No DRC run has covered two abutted cores yet, so the spacing of shapes across
the shared edge is open. The standard-cell rows stop 0.432 um inside the west
and east edges.

Stream pins
^^^^^^^^^^^

The 258 pin pairs are on M4. Every pin is 0.024 um wide and reaches 0.4 um
into the core from its edge. The pins lie between 78.672 um and 134.856 um
above the south edge, 0.192 or 0.24 um apart. The data pins rise with their
index, and the valid and credit pins lie above them (offsets are to the lower
edge of each pin):

=================================================== =========== =====
Pins, west and east                                 Offset, um  Layer
=================================================== =========== =====
``stream_in_data[0]``, ``stream_out_data[0]``            78.672 M4
``stream_in_data[255]``, ``stream_out_data[255]``       134.400 M4
``stream_in_valid``, ``stream_out_valid``               134.592 M4
``stream_in_credit``, ``stream_out_credit``             134.832 M4
=================================================== =========== =====

The LEF gives every pin. ``make check-pin-pairs`` on the top's final DEF
finds all 258 pairs equal in offset, layer, width and depth, and the LEF view
has the same shapes as that DEF for every stream, clock and reset pin::

    pin_pairs: PASS 258 of 258 east pins match their west partner, 0 faults

The last core
^^^^^^^^^^^^^

``ROW_CONTROL.last_core`` is set on the east-most core of each row and clear on
the others. It lets that core return credits without waiting for credits from
the east. The bit is in the core domain, so a fabric reset keeps it and a core
reset clears it. Software writes it again after every core reset. Until it is
written the row returns no credits and the sender waits, and no vector is lost.

Initial credits and round trip
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After the row's core reset ends, every core waits 16 ``clk_core`` cycles and
then frees its ``STREAM_DEPTH`` = 22 entries as initial credits, one per
cycle. A core passes a credit west only when it also holds one from the east,
or when ``last_core`` is set. The sender therefore receives 22 credits in all,
no earlier than 16 cycles after the reset ends and only once ``last_core`` is
set on the last core.

=================================================================== ======
Credit loop                                                         Cycles
=================================================================== ======
one core (capture, FIFO write, FIFO read, credit count, register)        5
each further core (pass register east, credit register west)             2
row of eight                                                            19
row of eight, with a sender that registers each credit                  20
``STREAM_DEPTH``                                                        22
=================================================================== ======

The 22 entries leave two cycles over the round trip of a row of eight with a
registering sender. The row test (``make row-test``) runs eight cores under a
sustained stream with a registering sender, with no credit stall after the
start and 22 credits held at the end (test ``row``), and releases the reset of
each core at a random skew of 0 to 8 cycles with the same result (test
``row_skew``).

A row of N cores with a registering sender has a round trip of 2N + 4 cycles.
Nine cores use the 22 entries exactly, and a longer row runs at about
22 / (2N + 4) vectors per cycle. Neither has been simulated.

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

Clocks
------

``clk_core`` (1.0 GHz) and ``clk_fabric`` (500 MHz) come from one source with
their rising edges aligned, so every ``clk_fabric`` edge coincides with a
``clk_core`` edge. The macro has no synchronizer between them, and it times
the paths between them as synchronous paths of one ``clk_core`` cycle. These
paths lie inside the macro and do not appear in its Liberty models, so the
chip's own timing cannot see them. The chip's clock tree must instead keep the
arrival of ``clk_fabric`` at its pin within this window of the arrival of
``clk_core`` at its pin, at SS and at FF:

======================================= =============
``clk_fabric`` against ``clk_core``     Allowed
======================================= =============
later                                   at most 20 ps
earlier                                 at most 15 ps
======================================= =============

The window holds between the latest arrival at one pin and the earliest at the
other, with the chip's own derating. The chip's tree should treat the two pins
as sinks of one tree, balanced to each other.

The clock and reset pins sit at the middle of the north edge, on M7, each
0.032 um wide and 0.4 um deep (offsets are to the west side of each pin):

================ ===== ===========
Pin              Layer Offset, um
================ ===== ===========
``rst_core_n``   M7        136.640
``rst_fabric_n`` M7        138.496
``clk_core``     M7        140.352
``clk_fabric``   M7        142.144
================ ===== ===========

The insertion delay inside the macro is carried in the Liberty models. The
flat analysis of the whole macro at SS (``make check-clock-insertion``) gives
434.7 ps on ``clk_core`` with a skew of 80.7 ps, and 397.2 ps on
``clk_fabric`` with a skew of 10.0 ps, against limits of 595 ps and 100 ps.

Both clocks must run during every reset, because the flops are reset through
their data inputs.

Arrival difference between the clock pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We derived the window from the flat timing of the whole macro, the top and the
eight tiles each with its own parasitics, on the final layouts of the sign-off
runs (``make check-flat-timing``). With the pins aligned, the worst slack of
the paths between the clocks is, in ps:

=========== ====== ========== ========== ========== ==========
Mode        Corner Core to    Core to    Fabric to  Fabric to
                   fabric,    fabric,    core,      core,
                   setup      hold       setup      hold
=========== ====== ========== ========== ========== ==========
func        SS          249.0       34.7      110.7       55.1
func        FF          310.6       25.8      389.0       22.3
scan_shift  SS         3750.7       34.7     3802.9       55.1
scan_shift  FF         3816.0       25.8     3889.0       22.3
=========== ====== ========== ========== ========== ==========

The two clock pins share no part of the tree inside the macro, so an offset
between them moves these slacks ps for ps. A later ``clk_fabric`` gives the
paths from ``clk_core`` into it more setup slack and less hold slack, and does
the reverse to the paths from ``clk_fabric`` into ``clk_core``.

* ``clk_fabric`` may arrive up to 25.8 ps late. The bound is the hold slack at
  FF from ``u_control.busy`` to the fabric side's copy of the status
  (``u_regs.status_copy[0]``). The setup slack back into ``clk_core``, 110.7 ps
  at SS, allows more.
* ``clk_fabric`` may arrive up to 22.3 ps early. The bound is the hold slack at
  FF from the fill port's capture register (``u_fill.capture_data``) to the
  fill buffer entries on ``clk_core`` (``u_fill.entry_data``). The setup slack
  into ``clk_fabric``, 249.0 ps at SS, allows more.

Both modes give the same hold slack, and the 5 ns period of ``scan_shift``
leaves its setup slack far from either bound. We keep 5 ps of each bound in
reserve, so that a later layout of the same flow that moves these paths by a
few ps leaves the window as it is, and round down to a multiple of 5 ps. This
gives 20 ps late and 15 ps early.

``make check-flat-timing`` times the macro with the pins aligned and with
``clk_fabric`` 15 ps early and 20 ps late, as source latency on
``clk_fabric`` (make variables ``CHECK_CLOCK_EARLY`` and
``CHECK_CLOCK_LATE``). It passes only when every mode and corner passes at
every offset, with no setup or hold violation anywhere in the macro. The worst
slack between the clocks, at FF in both modes, in ps:

================ =============== =============== ========
``clk_fabric``   Hold, core to   Hold, fabric to Verdict
offset           fabric          core
================ =============== =============== ========
0                           25.8            22.3 PASS
15 ps early                 40.8             7.3 PASS
20 ps late                   5.8            42.3 PASS
25 ps early                 50.8            -2.7 FAIL
30 ps late                  -4.2            52.3 FAIL
================ =============== =============== ========

::

    flat_timing: PASS setup WNS 86.3 ps, hold WNS 5.6 ps over 12 runs at clock offsets 0, -15, 20 ps, 0 failed (500 s)

The last two rows come from the same check with ``CHECK_CLOCK_EARLY=25`` and
``CHECK_CLOCK_LATE=30``, which fails as it must. The check prints the window
that the aligned runs allow before any margin, so a new layout shows at once
whether these figures still hold.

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
run at 5.0 ns (200 MHz) with ``scan_en`` and ``test_mode`` high. Each tile
chain holds 955 flops, and the top's chains 1,490 or 1,491, except chain 39
with 430, 41,423 scan flops in all (``make check-scan-shift`` on the routed
layouts of 06:10, not yet on the final ones). The kit's scan flops have only
an inverted output, so each chain inverts at every flop, and the test patterns
must allow for it.

The stream pins toggle during shift, so the cores of a row are tested together.
Shifting leaves every counter in an arbitrary state, so both resets are applied
to the whole row before it returns to functional use.

Power
-----

The supplies connect on M9. VDD and VSS each have 13 straps, 1.6 um wide,
that run the height of the core from 0.531 um to 213.039 um, every 21.6 um,
with 1.0 um between each VSS strap and the VDD strap east of it:

====== ================== ================== ========= ==========
Net    First strap, um    Last strap, um     Pitch, um Width, um
====== ================== ================== ========= ==========
VSS    10.432             269.632            21.6      1.6
VDD    13.032             272.232            21.6      1.6
====== ================== ================== ========= ==========

Offsets are to the west side of each strap. The LEF blocks M1 to M9 over the
whole outline, so the chip reaches the straps only through their pin shapes,
from the layer above (Pad in the kit, which runs east-west and crosses every
strap of a row). The pitch does not divide the core's width (283.5 um =
13 x 21.6 + 2.7 um), so the straps of abutted cores are not on one 21.6 um
grid. Each core's straps sit 2.7 um further east on that grid than its west
neighbour's, and a chip grid on M9 itself could not line up with every core.

The macro holds its static IR drop within 3% of the supply from those pins
(1% inside a tile and 2% in the top), taking each bank as 2 mW, an estimate.
``make check-ir-drop`` on the sign-off runs gives 1.131% on VDD and 1.257% on
VSS (1.183% in the top and 0.074% in the tile). The drop of the chip's own
grid adds to it.

The power of one core at TT:

=============================================== ============= ==========================
Load                                            Power         Run
=============================================== ============= ==========================
full load, mean over the bench's workload run   83.2 mW       sign-off run of the final
                                                              top (run 11)
full load, standard cells, 384 cycles at one    123.5 mW      ``make check-idle-power``,
vector per cycle                                              routed layouts of 06:10
parked, standard cells, clocks running, no      5.53 mW       ``make check-idle-power``,
stream or fill                                  (4.5%)        routed layouts of 06:10
=============================================== ============= ==========================

The sign-off figure averages the whole workload run (``test=workload``,
1,809.6 ns). Of it, 16.1 mW is in the top's own cells and 67.0 mW in the tiles
and banks, where each tile counts with the 3.52 mW of the tile's own run. The
idle check counts the standard cells of the top and of every tile flat, over
one window of 384 cycles in which a vector enters every cycle and another with
no stream or fill, so parked cores draw 4.5% of full load in their standard
cells. It puts 22.6 mW in the banks in both windows.
Bank power rests on the abstract ``fakeram_256x64`` model and is an estimate.
At 83.2 mW a core, 1,024 cores draw 85.2 W at TT. The idle check has not been
run on the final layouts, and no figure is on record for SS or FF.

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

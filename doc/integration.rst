Besra-TC integration notes
==========================

Besra-TC is a tensor core macro of 283.5 x 213.6 um in ASAP7. The chip places
the cores in rows of eight that share one operand stream. Within a row the
cores abut, the stream passes west to east through every core with one cycle
per core, and credits come back east to west. Each core has its own fill port,
result port and AXI4-Lite slave on the north and south edges. The ports and
registers are given in the Besra-TC interface, and the behaviour in the
Besra-TC specification.

Release 1.6 (commit 8b03007) mends ``STATUS`` in a core reset (the
interface's Registers). Its tile is release 1.5's, byte for byte; its top is
laid out again inside release 1.5's outline, pins, pin order and layers.
Release 1.5 (commit 9af9228) was a new base layout of both levels with the
function of release 1.4 (``RESULT_FLAGS`` and ``REVISION``) in the RTL and
spare cells at both levels (Spare cells). These notes give release 1.6's
spare cells, scan chains and hand-off files (Hand-off folder, Release 1.6),
and the README its timing, clocks and power, all from the release run of
commit 8b03007 (runs 27 and 28 of the run table) and the project's checks in
that run. The other figures were not measured again on release 1.6 unless
they name it; they come from release 1.3 (runs 21 and 22, commit fcced76,
``runs/integration_figures.txt``), and pin figures from the top's LEF view
and final DEF, which release 1.6 keeps. Release 1.2's figures are in the
README and ``runs/release_1_2.rst``.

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

Only the stream pins reach the west and east edges; the standard-cell rows
stop 0.432 um inside them. ``make check-seam`` runs the flow's KLayout DRC
deck over two abutted copies of the final top, in a strip 5 um either side of
the shared edge, and over each copy alone. On the top of run 22 the pair adds
no marker, and each of the 516 shapes on the shared edge (258 pins, each a
wire and its pin shape) meets exactly its partner over the same span::

    seam_drc: PASS 0 seam markers in a 10 x 213.57 um strip, 516 of 516 edge shapes meet their partner, 0 pin faults (304 s)

Rows do not abut north to south. The north edge holds 459 pin shapes and the
south edge 259, all on M7 over the same span (5.2 to 278.3 um from the west
edge), so abutted rows would join pins of unrelated nets. Between the south
edge of one row and the north edge of the next the chip routes to these pins,
and its own routing sets the width of that channel. The macro itself asks
only that no shape of the chip come nearer to its north or south edge than
the kit's M7 end-to-end spacing (0.04 um), apart from the wires that join its
pins; no shape of the macro lies outside its outline.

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
later                                   at most 25 ps
earlier                                 at most 25 ps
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
flat analysis of the whole macro at SS (``make check-clock-insertion`` on
runs 21 and 22) gives 394.6 ps on ``clk_core`` with a skew of 57.4 ps, and
376.7 ps on ``clk_fabric`` with a skew of 31.6 ps, against limits of 595 ps
and 100 ps.

Both clocks must run during every reset, because the flops are reset through
their data inputs.

Arrival difference between the clock pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The macro's constraints carry the window in both modes, as clock uncertainty
between the two clocks on top of the specification's margins: setup 30 + 25
ps into ``clk_core`` and 60 + 25 ps into ``clk_fabric``, hold 8 + 25 ps in
both directions. Sign-off and the layout's repairs time every path between
the clocks with it.

The window's reserve comes from the flat timing of the whole macro, the top
and the eight tiles each with its own parasitics, on the final layouts
(``make check-flat-timing``), which takes the window's share
of the uncertainty out and times the offset itself. With the pins aligned,
the worst slack of the paths between the clocks is, in ps:

=========== ====== ========== ========== ========== ==========
Mode        Corner Core to    Core to    Fabric to  Fabric to
                   fabric,    fabric,    core,      core,
                   setup      hold       setup      hold
=========== ====== ========== ========== ========== ==========
func        SS          184.7       57.8      172.1       76.0
func        FF          265.5       30.8      356.2       33.8
scan_shift  SS         3684.7       57.8     3736.8       76.0
scan_shift  FF         3765.5       30.8     3856.2       33.8
=========== ====== ========== ========== ========== ==========

The two clock pins share no part of the tree inside the macro, so an offset
between them moves these slacks ps for ps. A later ``clk_fabric`` gives the
paths from ``clk_core`` into it more setup slack and less hold slack, and does
the reverse to the paths from ``clk_fabric`` into ``clk_core``.

* ``clk_fabric`` may arrive up to 30.8 ps late. The bound is the hold slack at
  FF from ``u_control.row_seen`` to the fabric side's ``u_regs.row_toggle``.
  The setup slack back into ``clk_core``, 172.1 ps at SS
  (``u_regs.start_toggle`` to ``u_control.busy``), allows more.
* ``clk_fabric`` may arrive up to 33.8 ps early. The bound is the hold slack at
  FF from the fill port's capture register (``u_fill.capture_data[132]``, on
  ``clk_fabric``) to its entry store (``u_fill.entry_data[1][132]``, on
  ``clk_core``). The setup slack into ``clk_fabric``, 184.7 ps at SS
  (``scan_in[39]`` to ``u_fill.capture_data[20]``), allows more.

On runs 21 and 22 the window of 25 ps each way keeps 5.8 ps of the late bound
and 8.8 ps of the early one in reserve. Release 1.1 kept 27.4 and 18.0 ps and
release 1.2 9.9 and 12.6 ps. A later layout that brings the early bound more
than 8.8 ps nearer, or the late one more than 5.8 ps, fails the check.

``make check-flat-timing`` times the macro with the pins aligned and with
``clk_fabric`` 25 ps early and 25 ps late, as source latency on
``clk_fabric`` (make variables ``CHECK_CLOCK_EARLY`` and
``CHECK_CLOCK_LATE``). It passes only when every mode and corner passes at
every offset, with no setup or hold violation anywhere in the macro:

================ =============== =============== ========
``clk_fabric``   Hold, core to   Hold, fabric to Verdict
offset           fabric, FF      core, FF
================ =============== =============== ========
0                           30.8            33.8 PASS
25 ps early                 55.8             8.8 PASS
25 ps late                   5.8            58.8 PASS
================ =============== =============== ========

::

    flat_timing: PASS setup WNS 63.5 ps, hold WNS 2.5 ps over 12 runs at clock offsets 0, -25, 25 ps, 0 failed (333 s)

With a window wider than the layout holds, 45 ps early and 55 ps late, the
same check fails, as it must (on release 1.1, runs 14 and 15)::

    flat_timing: FAIL setup WNS 18.2 ps, hold WNS -2.6 ps over 12 runs at clock offsets 0, -45, 55 ps, 4 failed (900 s)

The check prints the window that the aligned runs allow before any margin,
so a new layout shows at once whether these figures still hold.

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
run at 5.0 ns (200 MHz) with ``scan_en`` and ``test_mode`` high. The 41,963
scan flops, the spare flops among them, form 40 chains, planned as the
specification's Scan section gives them. Each tile chain holds the tile's
962 or 963 flops and then 98 or 99 of the top's ``clk_core`` flops, chains
32 to 38 hold 1,061 or 1,062 of the top's ``clk_core`` flops, and chain 39
holds the 580 ``clk_fabric`` flops. Every chain is clocked by one clock, and
no chain needs a lock-up latch.

================================= ============= ============= ============= =============
Chains                            Release 1.3   Release 1.4   Release 1.5   Release 1.6
================================= ============= ============= ============= =============
tile chains (0 to 31)             1,051         1,051 - 1,052 1,061 - 1,062 1,061
top's ``clk_core`` chains (32-38) 1,051 - 1,052 1,051 - 1,052 1,061 - 1,062 1,061 - 1,062
``clk_fabric`` chain (39)         430           433           584           580
shift cycles a pattern            1,052         1,052         1,062         1,062
================================= ============= ============= ============= =============

The columns are from ``make check-scan-shift`` on the final netlists of the
whole runs of each release (runs 21 and 22, 23 and 24, 25 and 26, 27 and
28), which shifts every chain with 0 wrong bits (40 of 40 chains, 41,963 of
41,963 flops in release 1.6). ECO 1 put its three ``clk_core`` flops on three of the
shortest chains and its three ``clk_fabric`` flops on chain 39. The chains
are stitched again along the clock tree after it is built; each chain keeps
its ends, its length and its ports. The kit's scan flops have only an
inverted output, so each chain inverts at every flop, and the test patterns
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
``make check-ir-drop`` on runs 21 and 22 gives 1.120% on VDD and 1.259% on
VSS (1.181% in the top and 0.077% in the tile). The drop of the chip's own
grid adds to it.

The power of one core at TT:

=============================================== ============= ==============================
Load                                            Power         Run
=============================================== ============= ==============================
full load, mean over the bench's workload run   82.4 mW       whole sign-off run of the
                                                              final top (run 22)
full load, standard cells, 384 cycles at one    120.0 mW      ``make check-idle-power`` on
vector per cycle                                              runs 21 and 22
parked, standard cells, clocks running, no      5.55 mW       ``make check-idle-power`` on
stream or fill                                  (4.6%)        runs 21 and 22
standard-cell leakage                           0.368 mW      power check of the whole
                                                              sign-off runs 21 and 22
=============================================== ============= ==============================

The sign-off figure averages the whole workload run (``test=workload``), with
each tile counted at the 3.414 mW of the tile's own run and the banks at what
their model states. The idle check counts the standard cells of the top and
of every tile flat, over one window of 384 cycles in which a vector enters
every cycle and another with no stream or fill, so parked cores draw 4.6% of
full load in their standard cells. It puts 22.6 mW in the banks in both
windows. The leakage is that of the top's standard cells and eight tiles'
(116.8 uW and 8 x 31.4 uW), without the banks. Bank power rests on the
abstract ``fakeram_256x64`` model and is an estimate. At 82.4 mW a core,
1,024 cores draw 84.4 W at TT, of which 377 mW is standard-cell leakage. At
the idle check's full load with the banks, 142.6 mW a core, they draw 146 W.
No figure is on record for SS or FF.

Inside the macro: the tiles' band inputs
----------------------------------------

The chip sees only the macro's pins, but the macro's timing rests on one
budget between its two levels that the chip's team may want to follow. Each
tile's constraints give its band inputs (``rst_n``, ``vec_*``, ``load_*``,
``hold``) a minimum input delay, counted from the mean clock arrival at the
tile's registers. It was 0 up to release 1.1, so
each tile padded each input path for data that changes with the clock edge; the
top in fact registers these inputs in its band and drives them over the tile
rows, so they change later.

From release 1.2 the minimum input delays are the earliest change
that the top's routed timing gives at each group of pins, at FF in ``func``,
over all eight tiles, less a margin of 8 ps for the top's layout to move,
rounded down to whole ps
(``flow/besra_tile/band_inputs.tcl``). ``scripts/tile_input_arrival.tcl``
measures the earliest change on the flat design, at the output of the top's
cell that drives each pin, which comes before the pin by the wire between
them, against the mean over the tile's registers of their clock arrival
midway between early and late. On release 1.1's top:

======== ============== ============================ ==============
Group    Earliest, ps   At                           Minimum delay
======== ============== ============================ ==============
rst_n    32.1           ``u_tile_2/rst_n``           24 ps
vec_*    29.4           ``u_tile_5/vec_data[36]``    21 ps
load_*   14.2           ``u_tile_3/load_data[18]``   6 ps
hold     111.5          ``u_tile_5/hold``            103 ps
======== ============== ============================ ==============

``make check-tile-inputs`` measures the same on the final layouts and fails
when a group's earliest change less the margin falls below the tile's minimum
delay; ``make check-tile-inputs-fault`` claims 20 ps more for every group and
passes only when the check then fails. ``make check-flat-timing`` times hold
across both levels, at SS and FF and at every clock offset of the window.

The tiles' views do not carry this budget, so the top's own hold repair,
which reads them, does not keep it: on the first layouts built with it (commit
9546e58) the top delivered ``rst_n`` at 29.8 ps, ``vec_*`` at 22.0 ps and
``hold`` at 75.7 ps, and the check failed on those groups. The top now holds
itself to it. The tile's views stage writes the mean clock arrival at the
tile's registers after its clock pin at FF (83.6 ps on release 1.3's tile),
and after each hold repair the top measures the earliest arrival of every
band input at its driver against the tile's clock pin arrival plus that
latency plus the group's minimum delay, the margin and a guard of 8 ps, and
pads an early pin's net beside its driver, once for all the tiles that the net
reaches (``flow/lib/hold.tcl``, with the guard in ``flow/besra_tc/setup.tcl``).
The guard covers the routes after each repair and the tile's clock, because
the flat design, whose tile clock pins see the top's wire and slew, can clock
a tile's registers a few ps later than the pin arrival plus the tile's own
mean. With a guard of 3 ps a development build of commit 3a33804 met the
flow's budget but left ``load_*`` 0.5 ps short in the check (13.5 ps at
``u_tile_5/load_data[42]``).

``check-tile-inputs`` passes on release 1.2 (runs 18 and 19) and on release
1.3 (runs 21 and 22), where every group holds and the earliest pin is
``u_tile_5/load_data[32]``::

    tile_input_arrival: PASS every band input group arrives at least its margin after the tile's minimum input delay (earliest 19.4 ps, u_tile_5/load_data[32])

======== ============== ============== ==============
Group    At least, ps   Release 1.2,   Release 1.3,
                        earliest, ps   earliest, ps
======== ============== ============== ==============
rst_n    32             35.6           46.1
vec_*    29             34.5           31.3
load_*   14             15.0           19.4
hold     111            119.2          143.9
======== ============== ============== ==============

On runs 21 and 22 ``check-tile-inputs-fault`` passes as well, with
``rst_n``, ``vec_*`` and ``load_*`` short once 20 ps more is claimed.

Spare cells
-----------

Both levels carry RVT spare cells for a later change in the metal layers
alone (the specification, Spare cells). A cluster holds one each of
``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1`` and
``XNOR2xp5``, a ``clk_core`` scan flop ``SDFHx1`` (at the top also a
``clk_fabric`` one) and a ``TIELOx1`` that ties them. Instances are named
``spare_NNN_KIND`` (``inv``, ``buf``, ``nand2``, ``nor2``, ``aoi21``,
``oai21``, ``xnor2``, ``flop_core``, ``flop_fabric``, ``tie``), and each
cluster's tie net ``spare_NNN_lo``.

============ ======== ====================================================
Level        Clusters Where
============ ======== ====================================================
each tile    30       a 5 x 6 grid over the core
top          147      102 over the band, 16 along each edge strip, and 13
                      more beside the register file, the control, the
                      scheduler and the result drain
============ ======== ====================================================

No logic cell stands more than 14 um from a spare of each kind (12.9 um in
the tile and 12.7 um in the top at placement, ``check-floorplan-*``). Every
gate input and flop D is tied to its cluster's tie cell, and every gate
output is open; gates, ties and tie nets are ``dont_touch``. The spare flops
hang on leaf buffers of their own clock's tree (10.2 um away on average in the
top and 12.7 um in the tile, ``scripts/spare_leaves.py`` on the final
layouts) and sit on the scan chains, so the chains count them (Scan). The
spares add 471 um2 and about 0.23 uW of leakage at TT to a core.

Hand-off folder
---------------

``make handoff`` builds ``build/handoff`` from the final layouts and the whole
sign-off runs of one commit, and writes ``SHA256SUMS`` over every
file. It fails when an input is missing, when the tile cell in the macro's GDS
is empty, or when a hand-off SDC gives other port slacks than the project's
constraints. The release run of release 1.3 built the folder as its last
step, from runs 21 and 22 in the clean checkout of commit fcced76. The tile
cell in the macro's GDS holds 9,439,130 shapes, and the two hand-off SDCs give
the project's port slacks at SS on all 4,924 of them within 0.000 ps::

    handoff_sdc: PASS largest difference 0.000 ps over 4924 port slacks of 2 modes at SS (at most 0.01 ps), 0 faults, 144 s

=============================== ============================================== ===========================================
File                            What it is for                                 Made by
=============================== ============================================== ===========================================
``besra_tc/besra_tc.gds``       the macro's layout, with the eight tiles       the top's final stage (``8_final``)
                                merged in. The kit's ``fakeram_256x64`` has
                                no layout, so the banks are empty cells.
``besra_tc/besra_tc.lef``       outline, the 1,234 signal pins (M4 and M7),    the top's views stage, in each corner's
                                blockages on M1 to M9 over the outline, VDD    own session
                                and VSS pin shapes on M9
``besra_tc/besra_tc_ss.lib``    port timing and the macro's area at SS         the top's views stage on the sign-off
``besra_tc/besra_tc_tt.lib``    (0.63 V, 100 C), TT and FF. Held to the routed parasitics of its corner; held to the
``besra_tc/besra_tc_ff.lib``    top within 10 ps on every port (largest        routed top by ``make check-liberty-ports``
                                difference 1.1 ps in release 1.3)
``besra_tc/besra_tc.v``         the routed netlist, scan chains stitched       the top's whole sign-off run
``besra_tc/besra_tc_SS.spef``   parasitics of the routed top at SS, TT and FF; the top's whole sign-off run
``besra_tc/besra_tc_TT.spef``   the kit has one set of RC rules for every
``besra_tc/besra_tc_FF.spef``   corner, so the three files are the same
``besra_tc/besra_tc_func.sdc``  the constraints at the pins in ``func`` and    ``scripts/handoff_sdc.py`` from the routed
``besra_tc_scan_shift.sdc``     ``scan_shift``, with the port delays named     top; they read in a session with only this
(in ``besra_tc/``)              against their reference pins; they source      folder and the kit, and give the project's
                                nothing                                        port slacks at SS
``besra_tile/besra_tile.gds``   the tile's layout, as merged into the macro    the tile's final stage (``6_final``)
``besra_tile/besra_tile.lef``   the tile's abstract, for a flat analysis       the tile's views stage
``besra_tile/besra_tile_*.lib`` the tile's port timing at SS, TT and FF        the tile's views stage; held to the routed
                                                                               tile by ``make check-liberty-ports``
=============================== ============================================== ===========================================

Release 1.6
^^^^^^^^^^^

The release run of release 1.6 (commit 8b03007) built the folder from runs
27 and 28. The tile's files and the macro's LEF are release 1.5's, byte for
byte; the top's GDS, netlist, parasitics, Liberty views and SDCs changed
with its new layout (checksums shortened to 16 digits; the full ones are in
``SHA256SUMS``). The hand-off SDCs give the project's port slacks within
0.000 ps on all 4,924 of them, and the tile cell in the macro's GDS holds
9,452,873 shapes, as in release 1.5::

    handoff_sdc: PASS largest difference 0.000 ps over 4924 port slacks of 2 modes at SS (at most 0.01 ps), 0 faults, 118 s

==================================== ======= ==================== ====================
File                                 Status  Release 1.6 sha256   Release 1.5 sha256
==================================== ======= ==================== ====================
``besra_tc/besra_tc.gds``            changed 9ca643bd2d683782...  df73658986b35885...
``besra_tc/besra_tc.lef``            same    434fe4a91f724cdf...  434fe4a91f724cdf...
``besra_tc/besra_tc.v``              changed ab0aed75292a69e6...  6d2387b087694c13...
``besra_tc/besra_tc_FF.spef``        changed 2f5a30c26a19e1b7...  856ad4752b9be685...
``besra_tc/besra_tc_SS.spef``        changed 2f5a30c26a19e1b7...  856ad4752b9be685...
``besra_tc/besra_tc_TT.spef``        changed 2f5a30c26a19e1b7...  856ad4752b9be685...
``besra_tc/besra_tc_ff.lib``         changed 7878afc07a4ca4d2...  dcf28ad2ca00767f...
``besra_tc/besra_tc_func.sdc``       changed 1ba249d66e5beb49...  e15829cf6586c965...
``besra_tc/besra_tc_scan_shift.sdc`` changed 53cd47618aefba13...  18957f31f04e0d7c...
``besra_tc/besra_tc_ss.lib``         changed 78595b386b86b25e...  90d0fa1d910d7605...
``besra_tc/besra_tc_tt.lib``         changed 84aa43031c9bdb89...  8b73c06f7ae36193...
``besra_tile/besra_tile.gds``        same    f007fa90b2009e9b...  f007fa90b2009e9b...
``besra_tile/besra_tile.lef``        same    e7c2327a97604a98...  e7c2327a97604a98...
``besra_tile/besra_tile_ff.lib``     same    64ca5478141a2e56...  64ca5478141a2e56...
``besra_tile/besra_tile_ss.lib``     same    f4874afbf4ad263c...  f4874afbf4ad263c...
``besra_tile/besra_tile_tt.lib``     same    41465d14ac8bcd9a...  41465d14ac8bcd9a...
==================================== ======= ==================== ====================

Release 1.5
^^^^^^^^^^^

The release run of release 1.5 (commit 9af9228) built the folder from runs
25 and 26. Both levels were laid out again, so every file changed. The two
LEFs keep every pin, size and layer; each differs from release 1.4's only by
two blockages over the whole outline on the RVT implant layers (RVTN and
RVTP), which the RVT spare cells bring. The hand-off SDCs give the project's
port slacks within 0.000 ps on all 4,924 of them, and the tile cell in the
macro's GDS holds 9,452,873 shapes::

    handoff_sdc: PASS largest difference 0.000 ps over 4924 port slacks of 2 modes at SS (at most 0.01 ps), 0 faults, 102 s

==================================== ======= ==================== ====================
File                                 Status  Release 1.5 sha256   Release 1.4 sha256
==================================== ======= ==================== ====================
``besra_tc/besra_tc.gds``            changed df73658986b35885...  ed0bc3f7d7b97514...
``besra_tc/besra_tc.lef``            changed 434fe4a91f724cdf...  4b74899070ba6d21...
``besra_tc/besra_tc.v``              changed 6d2387b087694c13...  435bb5c5814f63eb...
``besra_tc/besra_tc_FF.spef``        changed 856ad4752b9be685...  4b3b2fc317f0dba1...
``besra_tc/besra_tc_SS.spef``        changed 856ad4752b9be685...  4b3b2fc317f0dba1...
``besra_tc/besra_tc_TT.spef``        changed 856ad4752b9be685...  4b3b2fc317f0dba1...
``besra_tc/besra_tc_ff.lib``         changed dcf28ad2ca00767f...  78b463180592d210...
``besra_tc/besra_tc_func.sdc``       changed e15829cf6586c965...  1f5e017ddbfb090f...
``besra_tc/besra_tc_scan_shift.sdc`` changed 18957f31f04e0d7c...  3f21118414917465...
``besra_tc/besra_tc_ss.lib``         changed 90d0fa1d910d7605...  643ffd80d8a25cbf...
``besra_tc/besra_tc_tt.lib``         changed 8b73c06f7ae36193...  ea0c0dfbfa00b56f...
``besra_tile/besra_tile.gds``        changed f007fa90b2009e9b...  313acac558bb8983...
``besra_tile/besra_tile.lef``        changed e7c2327a97604a98...  77724edb771ce932...
``besra_tile/besra_tile_ff.lib``     changed 64ca5478141a2e56...  73f4477e952610f7...
``besra_tile/besra_tile_ss.lib``     changed f4874afbf4ad263c...  c81a1e4347d7f9e0...
``besra_tile/besra_tile_tt.lib``     changed 41465d14ac8bcd9a...  639a7ce7d4a70648...
==================================== ======= ==================== ====================

Release 1.4
^^^^^^^^^^^

The release run of release 1.4 (commit 2a8fe6d) built the folder from the
ECO'd top (run 24) and the released tile (run 23, byte for byte run 21's
layout and views). The tile's files are unchanged, and so is the macro's LEF,
since ECO 1 keeps pins and outline. The GDS, the netlist, the parasitics, the
Liberty views and the two SDCs changed (checksums shortened to 16 digits; the
full ones are in ``SHA256SUMS``). The hand-off SDCs give the project's port
slacks within 0.000 ps on all 4,924 of them, and the tile cell in the macro's
GDS holds 9,439,130 shapes, as in release 1.3::

    handoff_sdc: PASS largest difference 0.000 ps over 4924 port slacks of 2 modes at SS (at most 0.01 ps), 0 faults, 113 s

==================================== ======= ==================== ====================
File                                 Status  Release 1.4 sha256   Release 1.3 sha256  
==================================== ======= ==================== ====================
``besra_tc/besra_tc.gds``            changed ed0bc3f7d7b97514...  9ffe5d9ac7b4afbe... 
``besra_tc/besra_tc.lef``            same    4b74899070ba6d21...  4b74899070ba6d21... 
``besra_tc/besra_tc.v``              changed 435bb5c5814f63eb...  2121c281835096d8... 
``besra_tc/besra_tc_FF.spef``        changed 4b3b2fc317f0dba1...  8d7ba4305b232c9c... 
``besra_tc/besra_tc_SS.spef``        changed 4b3b2fc317f0dba1...  8d7ba4305b232c9c... 
``besra_tc/besra_tc_TT.spef``        changed 4b3b2fc317f0dba1...  8d7ba4305b232c9c... 
``besra_tc/besra_tc_ff.lib``         changed 78b463180592d210...  0fee200e41616b56... 
``besra_tc/besra_tc_func.sdc``       changed 1f5e017ddbfb090f...  0f74e9483472580a... 
``besra_tc/besra_tc_scan_shift.sdc`` changed 3f21118414917465...  1f9fbdeae586d613... 
``besra_tc/besra_tc_ss.lib``         changed 643ffd80d8a25cbf...  b8cbd0927d684065... 
``besra_tc/besra_tc_tt.lib``         changed ea0c0dfbfa00b56f...  22e3474c22285414... 
``besra_tile/besra_tile.gds``        same    313acac558bb8983...  313acac558bb8983... 
``besra_tile/besra_tile.lef``        same    77724edb771ce932...  77724edb771ce932... 
``besra_tile/besra_tile_ff.lib``     same    73f4477e952610f7...  73f4477e952610f7... 
``besra_tile/besra_tile_ss.lib``     same    c81a1e4347d7f9e0...  c81a1e4347d7f9e0... 
``besra_tile/besra_tile_tt.lib``     same    639a7ce7d4a70648...  639a7ce7d4a70648... 
==================================== ======= ==================== ====================

Estimates: every path through a bank and the banks' power rest on the
abstract ``fakeram_256x64`` model, which has one typical Liberty for all
corners and no layout, and the IR drop figures take each bank as an estimated
2 mW. The Liberty views carry the bank paths on that model, so their port
timing on paths that start or end at a bank is an estimate at SS and FF.

Transitions at the pins
^^^^^^^^^^^^^^^^^^^^^^^

The Liberty views give the port timing over transitions of 0 to 320 ps at
the clock and data pins. The chip should deliver its clocks and inputs with
transitions no larger than these:

====== ============ ============
Corner Clock pins   Other inputs
====== ============ ============
SS     100 ps       65 ps
TT     60 ps        40 ps
FF     45 ps        30 ps
====== ============ ============

The clock figures start from the sign-off limit of 60 ps on the clock slew
at registers' clock pins at TT, which the chip's tree is taken to meet at
the macro's clock pins too. A BUFx2_ASAP7_75t_R stage that gives 60 ps at TT
(into 13.0 fF) gives 96.7 ps at SS and 41.1 ps at FF, rounded up to 5 ps. The
input figures follow the macro's constraints, which drive every input with a
BUFx2_ASAP7_75t_R. Into the largest input pin that a mode times in release
1.2's views (``scan_in[32]``, 8.1 fF) it gives 62.8, 39.1 and 26.9 ps at SS,
TT and FF, rounded up the same way. The largest such pin of release 1.3's
views is smaller (``stream_in_data[206]``, 5.8 fF at TT), so the figures
still bound it. ``test_mode`` is held constant in both modes.

``make check-liberty-ports`` compares every arc of the views with the routed
macro's own analysis at each corner twice, with ideal edges at every pin and
in use. In use the macro's views are read and the top is timed at the
transitions above (make variables ``CHECK_CLOCK_TRANSITION`` and
``CHECK_INPUT_TRANSITION``), and the tile's views and the tile at the
largest slew over the eight tiles that the top's routed timing gives at each
tile pin. ``make check-liberty-ports-fault`` reads the tile's FF view with
15 ps added to every entry away from a clock transition of 0, and passes only
when the check then fails in use and still passes at a transition of 0.

On release 1.3 (runs 21 and 22) the largest difference is 5.8 ps on the
tile's views (late ``sum_valid``, SS) and 1.1 ps on the core's views (late
``result_data[148]``, SS), the same in use and at a transition of 0. On
release 1.2 it was 5.0 and 1.2 ps in use.

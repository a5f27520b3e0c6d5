Besra-TC design review
======================

Before any design work the plan was read by reviewers who had no part in it
and were given only the requirements and the plan. They tried to break it by
working concrete cases through it cycle by cycle, recomputed its area, pin,
timing, clock and power budgets, and reported only the faults that they could
show with a failing case. Their findings are R1 to R7. A second reading of the
corrected plan, done the same way, found C1 to C4.

A fault is serious when it gives wrong results, loses data, stops the core or
cannot be built, and minor when a budget has no margin. Every fix is in the
Besra-TC specification, in the section named in the table. The cover is the
testbench run or flow run that shows the fix, with its outcome, or planned
where it has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - V = 16 and ``result_ready`` low for three cycles in the last slice.
       ``hold`` freezes T0, and load beats granted just before reach the frozen
       T0 and are lost, so the next slice uses stale words. If the load path
       runs on instead, a beat of the next slice overwrites the shadow register
       before the pending swap has taken it.
     - serious
     - The load path is never frozen. The load beats of a slice are granted
       only after the swap vector of the slice before has been captured in T0,
       tracked by the issue logic through the same ``hold`` sequence that the
       tiles see. The top and the tiles freeze on the same edge. (Stationary
       registers, Hold, Scheduler)
     - ``test=backpressure`` with ``result_ready`` low for 1 to 6 cycles at
       random offsets and in each cycle from g - 2 to g + 8 around a load grant
       g and around a swap, for V = 16 and V = ``NUM_ACC``, every sum checked
       against the model. RTL assertion that a grant reaches the shadow
       register in five cycles. Passed in ``test=backpressure`` and
       ``test=holdsweep`` (735 jobs, drop start swept over a window around the
       loads and swaps) in both simulators, with the assertions on.
   * - R2
     - Flops are reset through their data inputs, but the clock gates open only
       for work in flight. During reset nothing is in flight, so the tiles get
       no edge with ``rst_n`` low, their valid bits keep their power-up values,
       and the first job drains phantom sums.
     - serious
     - Every root and leaf gate of a domain is open, and ``hold`` is low, while
       its reset is asserted. The minimum reset length covers the
       synchronizer, the per-tile register, one gated edge and the tile
       pipeline. (Clocks, modes and resets)
     - Four-state reset check from all X with a minimum-length reset and no
       job, in which ``sum_valid``, ``result_valid``, ``stream_in_credit`` and
       ``fill_ready`` are known and low. ``test=reset_both`` from random start
       states. The four-state check passes (``make reset-x-test``) and
       ``test=reset_both`` passes from random starts in our own runs. The
       sign-off command's gate-level runs pass from three random starts and
       from all ones on both netlists of both levels.
   * - R3
     - An idle row in which the source holds all credits, and core 3 alone is
       reset. Core 3 sends its initial credits again, core 2 counts them, and
       the source later sends 40 vectors against 20 free entries, so core 3
       drops vectors.
     - serious
     - The cores of a row and its source share one core reset. A vector that
       arrives during reset is dropped and not passed east, and the credits
       restart from zero. The integration notes state the rule. (Stream and
       credits, Reset of one domain alone)
     - ``test=reset_core`` with a core reset when idle and in each cycle of a
       stream, the source reset with it. RTL assertions that nothing is taken
       or passed during reset and that the FIFO never holds more than
       ``STREAM_DEPTH`` entries. Passed in ``test=reset_core`` (reset at random
       offsets of a job, source reset with the core) with the assertions on.
   * - R4
     - ``rst_core_n`` low and ``rst_fabric_n`` high. A fill beat is taken and
       lost, and a START write answers OKAY but is dropped by the job logic in
       reset, so software polls for ever.
     - serious
     - ``fill_ready`` is low and core-domain writes answer SLVERR while the core
       domain is in reset, and ``STATUS.core_reset`` shows it. (Reset of one
       domain alone)
     - ``test=reset_core`` and ``test=axi`` with fill beats and START writes in
       every ``clk_fabric`` cycle of a core reset and in the first cycle after
       it. Passed in ``test=reset_core``, ``test=reset_both`` and ``test=axi``.
   * - R5
     - About 1,490 east-west nets cross a cut through bank B3 against about 950
       tracks over and beside the bank, and the FIFO alone needs most of the
       room between B3 and B4.
     - serious
     - The stream pass bus, the FIFO write bus and the broadcast trunk run on M6
       over the tile rows, with the top's M6 straps spaced for them. The band
       is 60.2 um high, and the die, planned at 330 x 248 um, is 283.5 x 213.6 um
       from the first synthesis. (Floorplan)
     - First global route of the top, with the congestion map, the band's
       density and the M6 use over the tiles in its run record. Run: 1 track of overflow, M6 at 60 to 80% over the tiles (run records, global route of the first top floorplan).
   * - R6
     - Five cycles for one core and two for each further core give a round
       trip of 19 cycles for a row of eight, not 18. With 20 entries a sender
       that registers its credits drops the row below full rate.
     - minor
     - ``STREAM_DEPTH`` = 22. (Sizes and margins)
     - Row test of eight cores under a sustained stream with a registering
       sender, with no credit stall after the start. Passed: ``make row-test``, 0 stalls, 22 credits held at the end.
   * - R7
     - A 64 x 88 um tile at 58% holds 3,267 um2 of cells, which leaves
       0.083 um2 for each cell that is not a flop, less than the kit's XOR, AO
       and adder cells.
     - minor
     - Tiles are sized from the first synthesis at 58%, which gave 60.6 x 70.5 um
       rather than the planned 72 x 88 um. (Sizes and margins)
     - First synthesis of ``besra_tile`` (area) and the floorplan check in CI
       (utilization, outline). Run: 15,151 cells in 2,385 um2 at ``NUM_ACC`` = 24, and the tile was resized to 60.6 x 70.5 um at 58% (run records, first synthesis).
   * - C1
     - ``result_ready`` falls as the last sums of a job leave, so ``hold`` is
       registered high in T0 while nothing else is in flight, and the tile's
       root gate closes with it stored. The first vector of the next job
       reopens the gate, but T0 still sees ``hold`` high on that edge, so the
       swap vector is not captured and is lost.
     - serious
     - A tile's root gate stays open while its ``hold`` input or its registered
       ``hold`` is high. (Hold)
     - ``test=backpressure`` and ``test=holdsweep``, every sum checked against
       the model, with an assertion that each tile's root gate is enabled on
       every ``clk_core`` edge on which the tile's ``hold`` input or registered
       ``hold`` is high. The RTL is frozen, so the assertion is in the
       testbench. It reads signals inside the design, so the make rules build
       it with ``BENCH_INTERNAL_CHECKS`` and the sign-off command's runs leave
       it out. A run of either test that checks no such edge fails. Passed in
       both simulators with 0 failures: 1,329 edges checked in
       ``test=holdsweep``, and 890 in Verilator and 983 in the other simulator
       in ``test=backpressure``. On 3 and 15 of them ``hold`` alone kept the
       gates open, which is the failing case. The bench fault
       ``gate_closed`` (``make bench-faults``) forces tile 3's enable low while
       the tile holds, and the assertion fails on the first such edge.
   * - C2
     - ``fill_ready`` and SLVERR follow a registered fabric copy of the core
       reset, so for one or two ``clk_fabric`` cycles after the core logic
       enters reset a fill beat or a START write is still taken, and then lost.
     - serious
     - The synchronized core reset closes the fill port and core-domain writes
       on the next ``clk_fabric`` edge, and the core logic enters reset four
       ``clk_core`` cycles later. The minimum reset length includes this delay.
       (Core reset sequence)
     - ``test=reset_core`` and ``test=axi`` with fill beats and START writes
       offered in every cycle from the fall of ``rst_core_n`` to the end of the
       closing delay. Passed in ``test=reset_core`` and ``test=reset_both``.
   * - C3
     - A fabric reset of the last core alone, in mid-stream, clears a
       ``last_core`` bit kept in the fabric domain. The last core stops
       returning credits, and the row stops once the sender's credits are
       spent.
     - serious
     - ``ROW_CONTROL`` is a core-domain register and is kept through a fabric
       reset. (Reset of one domain alone)
     - Row test of eight cores, ``row_fabric_reset`` in ``make row-test``. The
       last core's fabric reset alone is held for 32 cycles, from the cycle in
       which the source has sent 85 of the 256 vectors. Every result beat of
       every core is checked against the model, with the source's stalls and
       credits. Passed: 256 vectors in 256 cycles with 0 stalls, 22 credits
       held at the end, and ``ROW_CONTROL`` reads 1 on the last core after the
       job. With the bench fault ``+clear_last_core``, which writes
       ``last_core`` to 0 after the reset, the stream stops after 138 vectors
       and the run fails. ``test=reset_fabric`` covers the same reset on one
       core.
   * - C4
     - Core 3 leaves reset three cycles before core 2 and sends its first
       initial credits while core 2 is still in reset. Core 2 clears them, so
       the row holds fewer credits from then on, or none.
     - serious
     - A core waits 16 cycles after its reset before it sends its initial
       credits, and the release of the row's reset reaches every core within 8
       cycles of the others, a rule of the integration notes. (Stream and
       credits)
     - Row test of eight cores with the reset released at a random skew of 0
       to 8 cycles on each core, in which the sender receives exactly 22
       credits and the row runs at full rate. Passed: ``row_skew`` in ``make row-test``.

The reviewers found no fault in the skewed storage (every word of the 16
blocks has its own bank address, and row and column loads give each tile the
right elements for offsets that are multiples of 8), the product and window
widths, the accumulator spacing for V of 1 and 2, the drain depth, the bank
bandwidth for loads and fills, the pin counts on every edge, the one-cycle
timing of the long paths at SS, the clock insertion split or the SLVT share.

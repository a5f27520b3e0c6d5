Besra-TC specification
======================

Besra-TC is one tensor core of a training accelerator, hardened in ASAP7 as a
macro that abuts its east and west neighbours. A 256-bit operand stream of 32
FP8 elements enters on the west edge, is registered once and leaves on the east
edge for the next core in the row. Each vector is also written into a local
ingress FIFO and broadcast to eight identical tiles. Each tile holds a
32-element stationary operand and computes one exact 32-term dot product per
cycle, which it adds into one of its FP32 accumulators. The stationary operands
come from a 16 KB buffer of eight SRAM banks through a transpose crossbar, so an
operand can be loaded as a row or as a column of a stored 32 x 32 block.
Finished sums leave on the south edge.

The design has two levels. ``besra_tile`` is a hardened partition,
instantiated eight times as ``u_tile_0`` to ``u_tile_7``. ``besra_tc`` is the
top and holds everything else, including the eight ``fakeram_256x64`` banks.

Parameters
----------

================ ===== ==================================================
Name             Value Meaning
================ ===== ==================================================
``NUM_ACC``      24    FP32 accumulators per tile, and the largest ``V``
``STREAM_DEPTH`` 22    entries of the ingress FIFO
================ ===== ==================================================

Clocks, modes and resets
------------------------

============== =========== ====== =================================================
Clock          Port        Period Logic
============== =========== ====== =================================================
``clk_core``   clk_core    1.0 ns stream, FIFO, issue, scheduler, banks, crossbar,
                                  tiles, drain, core-domain registers
``clk_fabric`` clk_fabric  2.0 ns AXI4-Lite slave and its registers, fill port
============== =========== ====== =================================================

Both clocks come from one source and are edge-aligned: every rising edge of
``clk_fabric`` coincides with a rising edge of ``clk_core``. Paths between the
two clocks are ordinary synchronous paths of 1 ns and carry no exception or
synchronizer. In the ``scan_shift`` mode both clocks run at 5.0 ns with
``test_mode`` and ``scan_en`` high. Every clock gate opens while ``scan_en`` or
``test_mode`` is high. In functional use both are low; with ``scan_en`` low,
``test_mode`` only opens the clock gates and leaves the function unchanged.

Flip-flops have no asynchronous set or reset. ``rst_core_n`` and
``rst_fabric_n`` are active low and asynchronous at the pins. Each passes a
two-flop synchronizer in its own clock domain. Only control and valid state is
reset; datapath registers are not.

Core reset sequence
^^^^^^^^^^^^^^^^^^^

The synchronized core reset (``core_reset_early``) is registered into
``clk_fabric`` at once, and the core logic itself is reset only four
``clk_core`` cycles later (``core_reset``), so the fill port and the
core-domain registers are closed before the logic behind them enters reset.
On release the order is reversed: ``core_reset`` ends first and the fabric side
reopens on the first ``clk_fabric`` edge at least one cycle later. Each tile's
``rst_n`` is ``core_reset`` through one more register in the top, clocked by the
free-running clock.

At the pins, ``core_reset_early`` rises on the second ``clk_core`` edge that
samples ``rst_core_n`` low and falls on the second that samples it high, and
``core_reset`` falls one edge later.

For the core-domain ports, the core domain is in reset from the first
``clk_core`` edge at which ``core_reset_early`` is high until the first edge at
which ``core_reset`` is low again.

While ``core_reset`` or a tile's ``rst_n`` is asserted, every root and leaf clock
gate of that domain is open and ``hold`` is low, so every reset register sees
clock edges.

Minimum reset length
^^^^^^^^^^^^^^^^^^^^

Each reset pin must be held low for at least 32 ns (32 ``clk_core`` cycles,
16 ``clk_fabric`` cycles) with both clocks running. This covers the two
synchronizer flops, the four-cycle closing delay, the per-tile register, one
gated edge and the ten-stage tile pipeline, with margin. A shorter pulse has no
specified effect.

Reset of one domain alone
^^^^^^^^^^^^^^^^^^^^^^^^^

A core reset alone (``rst_core_n`` low, ``rst_fabric_n`` high):

* stops any running job, empties the ingress FIFO, the fill buffer, the drain
  FIFO and every tile pipeline, and clears the credit counters and
  ``ROW_CONTROL``;
* drops every vector that arrives on ``stream_in_`` while the core domain is in
  reset: it is neither stored nor passed east, and ``stream_out_valid`` is low;
* holds ``stream_in_credit`` and ``result_valid`` low while the core domain is
  in reset;
* makes every AXI4-Lite write to a core-domain register answer SLVERR with no
  effect, from the first ``clk_fabric`` edge after ``core_reset_early`` rises
  until the first ``clk_fabric`` edge after ``core_reset`` falls;
* holds ``fill_ready`` low over that window one ``clk_fabric`` cycle later at
  both ends: a beat offered on the window's first edge is still taken, and is
  handed to the core before its logic enters reset;
* keeps the fabric-domain registers (job shape and slice table) and the
  contents of the banks.

A fabric reset alone (``rst_fabric_n`` low, ``rst_core_n`` high):

* returns the AXI4-Lite slave and the fabric-domain registers to their reset
  values, and holds ``fill_ready``, ``axi_awready``, ``axi_wready`` and
  ``axi_arready`` low while it lasts;
* does not disturb a running job, the stream, the credits, ``ROW_CONTROL`` or
  fill beats already accepted, because the core domain works from its own copy
  of the job configuration, taken at START, and keeps ``ROW_CONTROL`` itself.

Both resets together have both effects. When the fabric reset ends while the
core domain is still in reset, ``fill_ready`` stays low and writes to
core-domain registers answer SLVERR until the core domain is out of reset, as
for a core reset alone. The fabric side's copy of the core reset state must
therefore never take a reset value that shows the core as running. When the
core reset ends first, the fabric side stays closed until the fabric reset
ends.

Number formats and arithmetic
-----------------------------

Operands are OCP FP8. Each job selects the format of the stream operand and
of the stationary operand separately.

====== ==== ==== ========= ====================== =============================
Format Exp  Man  Bias      Special codes          Largest finite
====== ==== ==== ========= ====================== =============================
E4M3   4    3    7         NaN: S.1111.111        448
E5M2   5    2    15        Inf: S.11111.00,        57344
                           NaN: S.11111.01/10/11
====== ==== ==== ========= ====================== =============================

E4M3 has no infinity. Both formats have subnormals (exponent field 0).

Decode
^^^^^^

Each finite operand is written as ``(-1)^s * a * 2^(ea - 3)`` with a 4-bit
integer significand ``a`` and exponent ``ea``:

* E4M3: ``a = {e != 0, m[2:0]}``, ``ea = max(e, 1) - 7``, so ``ea`` is -6 to 8;
* E5M2: ``a = {e != 0, m[1:0], 1'b0}``, ``ea = max(e, 1) - 15``, so ``ea`` is
  -14 to 15.

An operand is zero when ``a = 0``.

Products
^^^^^^^^

Each of the 32 products is exact: ``M = a_x * a_w`` (8 bits, at most 225),
``E = ea_x + ea_w`` (7-bit signed, -28 to 30), sign ``s = s_x ^ s_w``, and value
``(-1)^s * M * 2^(E - 6)``.

A product is NaN when either operand is NaN, or when one operand is infinite
and the other is zero. It is infinite, with sign ``s``, when either operand is
infinite and neither is NaN or zero.

Block sum
^^^^^^^^^

The block of 32 products is NaN when any product is NaN or when it holds both
a +infinity and a -infinity product. Otherwise it is infinite, with that sign,
when any product is infinite. Otherwise it is finite:

* ``emax`` is the largest ``E`` among the products with ``M != 0``. When every
  ``M`` is zero the block sum is zero.
* Each product is aligned to ``emax`` within a 24-bit window of 2 integer and
  22 fraction bits: ``A = (M << 16) >> (emax - E)``, where bits shifted out are
  dropped (truncation of the magnitude), and ``A = 0`` when ``emax - E >= 24``.
* The sign is applied after truncation, and the 32 signed terms are added
  exactly into a 30-bit two's-complement block sum ``B``.
* The block's value is ``B * 2^(emax - 22)``.

Products with ``M = 0`` and infinite or NaN products take no part in ``emax``.

Accumulation
^^^^^^^^^^^^

Accumulator ``j`` of a tile starts each reduction at +0. Each block is added
as ``acc = round(acc + block)``:

* NaN in, or infinities of opposite sign, give NaN;
* otherwise an infinite operand gives that infinity;
* otherwise the exact sum ``X = acc + B * 2^(emax - 22)`` is rounded to FP32
  with round-to-nearest-even. A result of zero is +0.

Every NaN result is the canonical ``0x7FC00000``. FP32 results below the normal
range are flushed to +0, and results beyond it become infinity. Neither can
happen in this design, so the hardware has no logic for them:

* every finite block sum is an integer multiple of ``2^-50`` (the smallest
  ``emax`` is -28), and so is every accumulator value, because rounding a
  multiple of ``2^-50`` whose magnitude is at least ``2^-50`` keeps it a multiple
  of ``2^-50``. A nonzero result is therefore at least ``2^-50``;
* a block sum is below ``32 * 225 * 2^24 < 2^37``, and a reduction adds at most
  31 blocks, so ``|acc| < 2^42``.

Stationary buffer
-----------------

The buffer holds 16 blocks of 32 x 32 FP8 elements. Element ``k`` of a row or
vector is byte ``k``, at bits ``[8k+7:8k]``. Word ``w`` of a row is elements
``8w`` to ``8w+7``.

Word ``w`` of row ``r`` of block ``b`` is stored in bank ``(r + w) mod 8`` at
address ``{b[3:0], w[1:0], r[4:3]}`` (``16b + 4w + r/8``). Byte ``i`` of the
word is element ``8w + i``.

Fill
^^^^

A fill beat carries one row: ``fill_addr[8:5]`` is the block and
``fill_addr[4:0]`` the row. It writes its four words into banks ``r``,
``r+1``, ``r+2`` and ``r+3`` (mod 8) in one cycle. Two beats can be written in
the same cycle only when their rows differ by 4 mod 8, because only then are
their banks disjoint.

Load orientations
^^^^^^^^^^^^^^^^^

A slice's stationary operand is loaded into the eight tiles in four load beats
``c = 0..3``. Every beat reads all eight banks at one address, so a beat never
conflicts with itself. The slice names a block ``b`` and an offset ``o`` (0 to
3), which is ``r0/8`` in row mode and ``c0/8`` in column mode.

* Row mode: tile ``t`` receives row ``8o + t`` of block ``b``, so its element
  ``k`` is ``block[8o + t][k]``. In beat ``c`` every bank reads address
  ``{b, c, o}``, and tile ``t`` takes the whole word of bank ``(t + c) mod 8``
  as its word ``c``.
* Column mode: tile ``t`` receives column ``8o + t``, so its element ``k`` is
  ``block[k][8o + t]``. In beat ``c`` every bank reads address ``{b, o, c}``,
  and byte ``j`` of tile ``t``'s word ``c`` is byte ``t`` of the word from bank
  ``(j + o) mod 8`` (row ``8c + j``).

The crossbar is therefore a rotation by bank, followed in column mode by an
8 x 8 byte transpose, and delivers 512 bits per cycle.

Jobs
----

A job is described by the fabric-domain registers and started by a write of 1
to ``START``. The core domain copies the job shape and the slice table when the
job starts, so later writes take effect at the next start.

======== =========================================================================
Field    Meaning
======== =========================================================================
``V``    vectors per slice, 1 to ``NUM_ACC``; vector ``j`` uses accumulator ``j``
``S``    slices per reduction, 1 to 31 (a reduction covers ``32 S`` terms)
``R``    reductions in the job, 1 to 31
``col``  0 loads rows, 1 loads columns
``fx``   stream operand format: 0 E4M3, 1 E5M2
``fw``   stationary operand format: 0 E4M3, 1 E5M2
SLICE[i] block and offset of slice table entry ``i``, 0 to 15
======== =========================================================================

Reduction ``p`` (0 to ``R-1``) is made of slices ``s = 0 .. S-1``; slice ``s``
of reduction ``p`` uses table entry ``(p*S + s) mod 16``. Each slice takes the
next ``V`` vectors from the ingress FIFO, in stream order. For vector ``j`` of
a slice, tile ``t`` forms the block sum of the vector with its stationary
operand and adds it into its accumulator ``j``. Slice 0 of a reduction starts
from +0. After slice ``S-1`` the accumulator is the tile's result for vector
``j``.

The vectors of a job may be sent before its START, as far as the sender's
credits allow. They wait in the ingress FIFO, and the job that starts next
takes them in stream order: no vector leaves the FIFO while no job runs, so
none of them returns a credit before the START. A core reset empties the
FIFO; the first job after it takes the vectors that arrive after the reset,
wherever the job that the reset ended had stopped in its slice.

A job consumes ``R * S * V`` vectors and gives ``R * V`` result beats, in the
order of ``p`` and then ``j``. Beat ``(p, j)`` carries tile ``t``'s result at
``result_data[32t+31:32t]``, and ``result_last`` is high on beat ``(R-1, V-1)``.
The job is done when that beat has been accepted. ``START`` with ``V`` outside
1 to ``NUM_ACC``, ``S`` or ``R`` zero, or while a job runs, answers SLVERR and
starts nothing.

Accumulator spacing
^^^^^^^^^^^^^^^^^^^

Accumulator ``j`` is read in T7 and written at the end of T8, so two vectors
that use the same accumulator must enter the tile at least two cycles apart.
For ``V`` of 2 or more this holds by itself. For ``V`` = 1 the issue logic
leaves one empty cycle after each vector.

Stream and credits
------------------

A vector on ``stream_in_`` (``stream_in_valid`` high at a ``clk_core`` edge) is
captured by two registers. The pass register drives ``stream_out_data`` and
``stream_out_valid``, so the west-to-east latency is exactly one cycle, and the
pass never stalls. The local register writes the ingress FIFO one cycle later.

Flow control uses credits, one per FIFO entry of every core east of the
sender. Each core keeps two counts: local entries freed and not yet returned,
and credits received on ``stream_out_credit`` and not yet used. In each cycle in
which both are nonzero (or the local count is nonzero and
``ROW_CONTROL.last_core`` is set), the core asserts ``stream_in_credit`` for one
cycle, from a register, and decrements both. A sender may send one vector for
each credit it holds, and starts with none after reset.

After its core reset ends, a core waits 16 ``clk_core`` cycles and then returns
its ``STREAM_DEPTH`` initial credits, one per cycle, as freed local entries.
At the pins, the sender samples the first of them on the 20th ``clk_core``
edge after the first edge that samples ``rst_core_n`` high, where the core can
return a credit then (``ROW_CONTROL.last_core`` set, or an east credit
received); otherwise the credits follow the east credits.
The wait lets neighbours that leave reset up to 8 cycles apart all count every
credit. The cores of a row and the row's stream source share one core reset,
and its release must reach all of them within 8 cycles of each other. A
vector that arrives while the FIFO is full is a protocol error by the sender:
it is dropped from the FIFO, still passed east, and sets
``STATUS.stream_overflow``.

The credit round trip of a row of eight cores is 19 cycles (5 for one core and
2 for each further core), so 22 entries let a row run at one vector per cycle
even with a sender that registers each credit before using it.

Result flags and revision
-------------------------

Dynamic loss scaling in the training software must learn once a step whether
any result drained since its last check was an infinity or a NaN. The
core-domain register ``RESULT_FLAGS`` holds two sticky flags for this
(added in release 1.4), and ``REVISION`` (added in release 1.4) reads the
function's revision, 1. Their fields, their timing on the bus and the cases
where a clear meets a set are in the interface description, Registers and
Where requests meet.

* ``besra_tc_regs`` decodes offset 0x014 as a core-domain register (SLVERR
  with no effect while the core domain is closed, as for ``ROW_CONTROL``) and
  passes a clear to the core as a toggle (``flags_toggle``) with the two bits
  to clear (``flags_clear``). The toggle follows the core's copy while either
  domain is in reset. Reads of 0x014 take the two flags straight from the
  core domain, like ``STATUS``'s sources, as an ordinary 1 ns path between
  the edge-aligned clocks. 0x018 reads the constant 1.
* ``besra_tc_control`` holds ``result_inf`` and ``result_nan``. On every
  ``clk_core`` edge a flag is cleared when a new toggle asks for it and set
  when a beat with such a word is taken on that edge; the set is applied
  after the clear, so it wins.

Results beyond the FP32 range cannot occur (Accumulation), so an infinity in
a result always comes from an infinite operand. A NaN can come from the
operands or from the accumulation, when a reduction adds infinities of
opposite signs from two slices.

``REVISION`` names the function at the registers. A new layout of the same
function keeps its value; a change of function raises it.

The two registers were added after RTL freeze, in release 1.4, as a layout
ECO (ECO 1) on release 1.3's routed top, and the change was kept as patches
beside release 1.3's RTL. From release 1.5 the change is part of the RTL, and
both levels are laid out again from it (RTL freeze).

Tiles
-----

Each tile has one reduction tree over 32 products, a double-buffered
32-element stationary register and ``NUM_ACC`` FP32 accumulators.

====== ======================================================================
Stage  Work
====== ======================================================================
T0     boundary registers for the vector, its tags, the load beat and ``hold``
T1     decode both operands, 32 exact products with exponent and class
T2     ``emax`` of the 32 products
T3     align each product to ``emax``, truncate, apply the sign
T4     carry-save reduction from 32 terms to 4
T5     carry-save 4 to 2 and carry-propagate add: 30-bit ``B``, NaN and infinity
T6     normalize the block sum
T7, T8 FP32 add into accumulator ``j``, read in T7 and written at the end of T8
T9     result register, loaded when the vector is the last of its reduction
====== ======================================================================

A vector captured in T0 at edge ``n`` gives its sum on ``sum_data`` in the
cycle after edge ``n + 9``, unless ``hold`` intervenes. ``rst_n`` clears every
valid bit on the first edge that samples it low, so ``sum_valid`` is low from
then.

Stationary registers
^^^^^^^^^^^^^^^^^^^^

A load beat captured in T0 at edge ``m`` writes word ``load_word`` of the shadow
register at edge ``m + 1``. On the edge where T0 captures a vector with
``vec_swap`` set, the active register takes the shadow's contents, and that
vector and every later one use the new operand. The top presents the swap
vector no earlier than for capture at edge ``m + 2`` after the slice's last
load beat, and presents no load beat of the next slice before the edge on
which the swap vector is captured. The load path is never frozen by ``hold``.

Hold
^^^^

``hold`` is registered in T0. While the registered ``hold`` is high, the vector
path (T0 to T9 and the accumulators) keeps its contents: T0 captures nothing,
and ``sum_valid`` is low. The top's vector register follows the same registered
``hold``, so a vector on ``vec_`` stays presented until T0 captures it. Each
result is presented on ``sum_valid`` for exactly one cycle.

The top raises ``hold`` when the four-entry drain FIFO could not take every
sum that can still arrive. The issue logic stops on the same edge as the tiles,
so no vector is lost. A tile's root clock gate stays open while its ``hold``
input or its registered ``hold`` is high, so the tile always sees the edge
that clears it.

Grant to stationary register
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A load beat passes five registers from its grant: the bank control register,
the SRAM, the crossbar register, the tile's T0 load register and the shadow
register. Grant to shadow register is five cycles, within the limit of seven.

Scheduler
---------

In each cycle the scheduler grants one conflict-free bank set: either one load
beat, which uses all eight banks, or one or two fill writes on disjoint banks.
Load beats have priority. Fill beats are written in the order accepted. A load
beat sees every fill write granted before it. Whether a load sees a fill beat
that is accepted while the job runs is free, so software does not fill a block
that a running job reads, and waits for ``STATUS.fill_busy`` to fall before it
starts a job on blocks it has just filled.

The loads of a slice are granted only after the swap vector of the slice
before it has been captured by the tiles, tracked by the issue logic through
the same ``hold`` sequence that the tiles see.

Throughput
----------

With reductions of 64 terms or more (``S >= 2``) and ``V = 16``, the core
sustains at least 0.95 vectors per cycle. The testbench's workload run measures
it and prints ``FIGURE vectors_per_cycle``.

Floorplan
---------

The macro is a rectangle of 283.500 x 213.570 um with its long side east-west
(aspect 1.327), and its outline is fixed at RTL freeze. The eight tiles stand
in four columns and two rows. Between the rows a band of about 60 um holds the
eight banks and every cell of the top, so the stream crosses the macro along
the band and each tile meets the band along one edge.

::

            north: clocks, resets, fill, AXI4-Lite, scan
         +--------------------------------------------------------------+
         |      u_tile_0     u_tile_1   :   u_tile_2     u_tile_3       |
         |                (flipped, pins face the band)                 |
         |--------------------------------------------------------------|
    west |  pass B0 B1 B2 B3  FIFO issue sched xbar drain  B4 B5 B6 B7  | east
         |--------------------------------------------------------------|
         |      u_tile_4     u_tile_5       u_tile_6     u_tile_7       |
         |                     (pins face the band)                     |
         +--------------------------------------------------------------+
            south: results

=============== ============= ===============================================
Item            Size (um)     Placement
=============== ============= ===============================================
die             283.5 x 213.6 long side east-west
tile            60.6 x 70.5   ``u_tile_0`` to ``u_tile_3`` north, west to east,
                              ``u_tile_4`` to ``u_tile_7`` south
channel         10.26 wide    between the tiles of a row, no cells
band            283.5 x 60.2  between the two tile rows
bank            16.72 x 42.0  B0 to B3 west of the centre logic, B4 to B7 east
pin-edge strip  10 wide       beside the pin edge of every bank
bank keep-out   2             on the three bank edges without pins
edge margin     5.2 and 6.2   west and east, north and south of the tile rows
=============== ============= ===============================================

The north row is flipped about the x axis, so every tile's pins face the band
and one tile view serves both rows. The channels hold no cells. The centre
channel of the north row (marked ``:``) carries the two clock trunks.

From west to east the band holds the stream pass and local registers beside
the west pins, banks B0 to B3, the centre logic and banks B4 to B7. The centre
logic is the ingress FIFO, the issue logic, the scheduler, the crossbar, the
drain, the AXI4-Lite slave with its registers, and the eight root clock gates.
``fakeram_256x64`` has every signal pin on one long edge, on M4, so each bank
stands with that edge upright and facing the centre logic. B4 to B7 keep their
own orientation (pins west) and B0 to B3 are flipped about the y axis (pins
east). The strip beside each pin edge holds the bank's control register and
the buffers that fix hold on its inputs.

Pins
^^^^

===== ================================================ ===== ===================================
Edge  Ports                                            Pins  Placement
===== ================================================ ===== ===================================
west  ``stream_in_*``                                  258   over the band's height
east  ``stream_out_*``                                 258   each at the offset, layer and width
                                                             of its west partner
north ``clk_core``, ``clk_fabric``                     2     north end of the centre channel
north ``rst_*``, ``fill_*``, ``axi_*``, ``scan_*``,    457   along the edge
      ``test_mode``
south ``result_*``                                     259   along the edge
===== ================================================ ===== ===================================

The stream pins use a horizontal layer, the north and south pins a vertical
one. Every pin has a buffer beside it. Each tile has its 380 pins on the edge
that faces the band.

Routing layers
^^^^^^^^^^^^^^

=========== ======================================================================
Layer       Use
=========== ======================================================================
M1 to M5    tile logic, power and pins, top logic in the band, bank pins on M4
M6          the top's east-west buses over the tile rows, and power straps
M7          fill from the north pins and results to the south pins, across the
            tile rows, the clock trunks, and power straps
M8 and M9   power only
=========== ======================================================================

About 1,500 east-west nets cross a cut through a bank, more than the tracks
over and beside the bank can carry. The three 256-bit buses that span the band
(the stream pass bus, the FIFO write bus and the broadcast trunk) therefore
leave it and run on M6 over the tile rows, which the tiles leave free. The top's
M6 straps are spaced to leave these buses room.

Clock tree
----------

Both clock pins sit at the north end of the centre channel, and both trunks run
down that channel on M7 to the centre of the band, with their buffers at the
north edge and in the band. Each tile has its own root clock gate, a
``besra_clock_gate`` at the centre of the band, and a buffered branch from it
along the band to the tile's clock pin. A root gate is open while the tile has
a vector, a load beat or a sum in flight, while its ``hold`` input or its
registered ``hold`` is high, and while the core domain is in reset. Its test
enable is ``scan_en | test_mode``.

Synthesis infers the leaf gates from the register enables: one for each
pipeline stage, each accumulator and each stationary word in the tile, and one
for each enabled register group in the top. With no stream and no fill every
root gate is closed, and this is how the idle power is held within 15% of
full load.

============================================== ==========
Segment                                        Limit
============================================== ==========
``clk_core`` pin to a tile's clock pin,        350 ps
root gate included
tile clock pin to any flop of the tile         200 ps
pin to any flop, both clocks                   595 ps
skew between any two flops, top and tiles      100 ps
============================================== ==========

The top's own flops are balanced to the tiles' flops. ``clk_fabric`` is
balanced to the same arrival, so the 1 ns paths between the two clocks see no
more than the skew limit. The banks' clock pins are joined to the register tree
after it is built, at a point whose arrival matches the registers that drive
and capture each bank.

Power grid
----------

========== ==================================================================
Level      Grid
========== ==================================================================
tile       M1 and M2 rails along the rows, M5 straps, which are also the
           tile's supply pins
top        M1 and M2 rails in the band, M5 straps over its cells and the banks,
           M6 and M7 straps over the whole die that reach the tiles' M5,
           M8 and M9 straps, supply pins on M9
========== ==================================================================

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. A tile may drop 1% from its M5 pins, and the top 2% from its
M9 pins to the tiles' pins, its own cells and the banks. Each bank is taken as
2 mW.

Threshold voltages
------------------

LVT is the base flavour for flops, clock gates, clock buffers and logic. SLVT
is used only where timing needs it, on at most 28% of the cells at each level,
because the core's leakage is paid 1,024 times on the chip. Spare cells are
RVT, the lowest-leakage flavour, which no repair uses (Spare cells).

Scan
----

Every flop is a scan flop, and the banks are not scanned. In the ``scan_shift``
mode both clocks run at 5.0 ns from one source with ``test_mode`` and
``scan_en`` high, and every clock gate is open.

The 41,963 scan flops form 40 chains, the spare flops of both levels
included (Spare cells). Each tile keeps its four chains and their pins. At
the top, each tile chain is followed by a segment of the top's own
``clk_core`` flops, and the remaining ``clk_core`` flops form chains 32 to
38. The 580 ``clk_fabric`` flops form chain 39 alone.

========== ============================ =====================================
Chains     Ports                        Flops
========== ============================ =====================================
0 to 31    ``scan_in[4t+3:4t]``, tile t the tile's chain (962 or 963) and a
                                        segment of the top's ``clk_core``
                                        flops (98 or 99)
32 to 38   ``scan_in[38:32]``           the top's ``clk_core`` flops, 1,061
                                        or 1,062
39         ``scan_in[39]``              the top's ``clk_fabric`` flops (580)
========== ============================ =====================================

``scan_out`` is numbered as ``scan_in``. The 39 ``clk_core`` chains differ in
length by one flop at most, so a pattern takes 1,062 shift cycles, or 5.3 us.
Every chain is clocked by one clock. We keep the ``clk_fabric`` flops apart
because a chain that changed clock would need a lock-up latch between the two
trees, and a crossing of clocks in the shift paths. Sharing them out would
save only 12 shift cycles a pattern (1,050 against 1,062).

Chains are stitched by location after the first global placement and the
spare cells. A tile
chain's segment is made of the ``clk_core`` flops nearest the tile's
``scan_out`` pin, which lies on the band's edge, so the segment stays in the
half of the band beside its tile and adds no wire across the band. The
segment's last flop drives the ``scan_out`` port. The top's own chains have
both ends near the north edge. After the clock tree is built, chains 32 to 38
are stitched again along the tree, and each segment along the tree within its
own flops. Every chain keeps its ends, its length and its ports. No chain
ends on the first stage of a reset synchronizer.

Spare cells
-----------

Both levels carry spare cells, so that a change after tape-out can be made in
the metal layers alone. They stand in clusters. Each cluster holds one gate
of each kind below, a ``clk_core`` scan flop (the top adds a ``clk_fabric``
one) and a tie-low cell, all in RVT.

=========== ======================== ============================================
Kind        Cell                     Pins tied low
=========== ======================== ============================================
inv         ``INVx2_ASAP7_75t_R``    A
buf         ``BUFx2_ASAP7_75t_R``    A
nand2       ``NAND2x1_ASAP7_75t_R``  A, B
nor2        ``NOR2x1_ASAP7_75t_R``   A, B
aoi21       ``AOI21x1_ASAP7_75t_R``  A1, A2, B
oai21       ``OAI21x1_ASAP7_75t_R``  A1, A2, B
xnor2       ``XNOR2xp5_ASAP7_75t_R`` A, B
flop_core   ``SDFHx1_ASAP7_75t_R``   D (SE on ``scan_en``, CLK from ``clk_core``)
flop_fabric ``SDFHx1_ASAP7_75t_R``   D (top only, CLK from ``clk_fabric``)
tie         ``TIELOx1_ASAP7_75t_R``  none; drives the cluster's tie net
=========== ======================== ============================================

======== ======== ======================================== ======= ==========
Level    Clusters Where                                    Cells   Area (um2)
======== ======== ======================================== ======= ==========
tile     30       core, 5 x 6 grid                         270     32.4
top      147      band 102 and 7 dense, north strip 16,    1,470   212.2
                  south strip 16 and 6 dense
======== ======== ======================================== ======= ==========

Placement
^^^^^^^^^

Spares are placed after global placement and a first legalization, before
the scan chains are stitched. Each region gets the grid with the fewest cells
whose middle lies within 12 um of every point of the cell, and every grid
cell that holds a row gets a cluster at its middle. The tile's region is its
core. The top's regions are the band and the north and south edge strips,
which are the rows where its own logic stands; the channels and the strips
beside the tile rows have no rows. A grid cell of the top that holds at least
60 registers of the register file, the control, the scheduler or the result
drain gets a second cluster at their middle. Each cell of a cluster goes to
the free sites nearest the cluster's middle, found by a query of the rows and
the placed cells, and is fixed there, so that later legalization moves other
cells around it. A cluster spreads up to about 2 um around its middle.

Ties, outputs and clocks
^^^^^^^^^^^^^^^^^^^^^^^^

Every gate input and every flop D input of a cluster is tied to its own
cluster's tie cell, and that tie net loads nothing else. Gate outputs are
left open. Gates, ties and tie nets are ``dont_touch``, so no repair removes,
resizes or buffers them. Spare flops are left free for the clock tree
builder: each hangs on its clock's root net before the tree is built and is
clocked from a leaf of that tree beside it. Their SE is ``scan_en``, and they
join the scan chains like any other flop (Scan).

Metal-only change
^^^^^^^^^^^^^^^^^

A change uses the spares nearest the logic that it touches. At each spare
input that it needs, the short tie wire is cut and the new signal is routed
to the pin; the spare's output is routed to its loads, and a replaced gate's
output is cut from them. A spare flop's D is cut from the tie in the same way
and its QN keeps its scan load. Base layers and every cell's place stay as
they are, which the sign-off command's frozen check (``base_layers``) holds.

Figures
^^^^^^^

The new wires of a metal-only change may add 40 ps to a path at SS, about
half the setup margin of release 1.4's tile (+82.2 ps), which leaves the
rest for the spare gate itself (about 20 ps) and for the path's own slack. A path goes out to the spare and back, so each wire takes 20 ps. The
weakest spare output is the RVT flop's QN, about 7.8 kOhm at SS (from
Liberty), and a signal wire is 32.3 Ohm/um and 0.173 fF/um. A wire of length
``d`` into a 1 fF input then adds ``1.38 d + 0.0028 d^2`` ps, which reaches
20 ps at 13.8 um. The largest distance from any logic cell to the nearest
spare of each kind is therefore 14 um. With 2 um for the spread of a
cluster, its grid cells keep every point within 12 um of their middle.

LVT outputs (6.2 kOhm) would allow 17.5 um, but RVT already allows 14 um at
1.2% of the tile's cell area and leaks a tenth as much (0.54 nW a cluster at
TT against 5.25 nW, from Liberty's state average), so the spares are RVT.

========================= ============ ============ ==============
Figure                    Tile         Top          1,024 cores
========================= ============ ============ ==============
clusters                  30 (x 8)     147          396,288
area, um2                 32.4 (x 8)   212.2        0.483 mm2
share of the cell area    1.2%         2.7%
leakage at TT, nW         16.3 (x 8)   99.7         0.24 mW
leakage at SS, nW         225 (x 8)    1,374        3.2 mW
========================= ============ ============ ==============

Sizes and margins
-----------------

Cell counts, ``NUM_ACC``, the tile outline and the die below come from the
first synthesis (run records, first synthesis).
Figures that rest on the ``fakeram_256x64`` abstract are estimates too. These
are its outline and pin edge, and with them the band's size, its read time of
218 ps with 50 ps setup and hold (from a single typical Liberty that serves
every corner), and the 2 mW per bank.

Tile outline
^^^^^^^^^^^^

The plan put a tile at 27,000 cells. The first synthesis gave 14,708 cells at
``NUM_ACC`` = 16 and about 49 cells (33 flops, 12 um2) for each further
accumulator, so no value from 12 to 24 reaches the plan. We set ``NUM_ACC`` =
24, the nearest, which gives 15,151 cells, 3,820 of them flops, in 2,385 um2.
At 58% utilization these need a core of 4,112 um2. We shape it 59.7 x 68.9 um,
taller than wide, so that four tiles across with the channels and the band
keep the die's aspect near 1.33. With margins of whole sites and rows the tile
is 60.588 x 70.470 um. The 380 tile pins take one 0.16 um slot each along the
60.6 um edge.

Band and die
^^^^^^^^^^^^

The band is the bank's height of 42.0 um with a strip of about 9 um above and
below it. Each strip holds the 2 um keep-out and rows for the buffers that fix
hold where the top's registers meet the tile pins, since the tiles' flops are
clocked through the root gates and the top's are not.

===================== ======================================= ========
Dimension             Sum (um)                                Value
===================== ======================================= ========
die width             2 x 5.184 + 3 x 70.848 + 60.588         283.500 um
die height            2 x 6.21 + 2 x 70.47 + 60.21            213.570 um
aspect                283.5 / 213.57                          1.327
banks across the band 8 x (16.72 + 10.368)                    216.7 um
===================== ======================================= ========

The tile pitch is 164 sites of 0.432 um (70.848 um), so the channels are
10.26 um, within the 12 um limit, and the aspect is within 1.2 to 1.4. The
banks with their hold-buffer strips take 216.7 um of the band, the stream
registers 12.1 um at each end, and the centre logic the rest, in the strips
and the middle. The top was planned at 18,000 cells. Its first synthesis gave
26,092 cells, 10,863 of them flops, because the ingress FIFO alone has 5,632
flops and the fill and drain buffers another 2,900. The west and east edges carry one stream pin every 0.23 um over
the band, and the north edge one pin every 0.72 um.

Credit round trip and stream depth
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With one core in the row, the sender can send on a returned credit five cycles
after the vector that used it (capture, FIFO write, FIFO read, credit count and
credit register). Each further core adds one pass register on the way east and
one credit register on the way back, so a row of eight cores has a round trip
of 5 + 7 x 2 = 19 cycles. A sender that registers each credit before it uses it
adds one cycle, which gives 20. ``STREAM_DEPTH`` = 22 keeps two entries of
margin over that, and costs 5,632 flops.

Reset length
^^^^^^^^^^^^

=================================== ==============
Step                                ``clk_core``
                                    cycles
=================================== ==============
two-flop synchronizer               2
closing delay of the fabric side    4
per-tile reset register             1
one gated edge                      1
tile pipeline T0 to T9              10
total                               18
=================================== ==============

The minimum of 32 ns (32 ``clk_core`` or 16 ``clk_fabric`` cycles) leaves 14
cycles of margin on the core side. On the fabric side the two-flop
synchronizer and the AXI4-Lite slave's registers need three of the 16
``clk_fabric`` cycles.

Clock insertion and IR drop
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's 350 ps runs from the north edge down the centre channel, through a
root gate and along the band to the farthest tile, about 250 um of wire in all.
The tile's 200 ps serves 3,600 flops under their leaf gates. Together they take
550 ps of the 595 ps limit, and the remaining 45 ps covers the difference
between a tile's own analysis and the flat analysis of the top. The IR drop
limit is split as 1% in the tile and 2% in the top because the top carries the
banks, the long straps to the tiles and the supply pins.

Load latency
^^^^^^^^^^^^

A load beat passes five registers from its grant (Grant to stationary
register), so it takes five cycles against the limit of seven.

Drain FIFO depth
^^^^^^^^^^^^^^^^

Once the top registers ``hold``, the tiles capture it on the next edge, so two
beats that the decision did not see can still be written into the drain FIFO.
With ``result_ready`` high in every cycle the FIFO holds at most two beats, the
one on ``result_data`` and the one written behind it. Four entries therefore
take the beats in flight and let the drain run at one beat a cycle with
``hold`` low.

RTL freeze
----------

The RTL is frozen at commit 895c719 with this outline. From here on every RTL
change needs a reason from a report, a review or a failing test, and the
landing checks include coverage.

The one change since freeze is ``RESULT_FLAGS`` and ``REVISION`` (Result
flags and revision), asked for by the training software. Release 1.4 made it
as ECO 1 on the released layout; release 1.5 takes it into the RTL, with the
bench runs ``flags`` and ``flags_reset``, the model's ``flags`` case and the
six flops that it adds (three in ``clk_core``, three in ``clk_fabric``). The
tile's RTL is unchanged.

================= =====================================
Item              Value
================= =====================================
die               283.500 x 213.570 um
die area          60,547 um2
aspect ratio      1.327, long side east-west
tile              60.588 x 70.470 um, 4,269.6 um2
tile utilization  58.0% at the start (synthesized cells)
================= =====================================

ECO 1 (release 1.4)
-------------------

Release 1.4 added ``RESULT_FLAGS`` and ``REVISION`` to release 1.3's routed
top as a functional ECO: the patched RTL was synthesized, the fan-in cones of
the three changed and six added registers (240 cells and six flops) were cut
from that netlist and placed in free sites with every released cell locked,
the new flops took clock leaves and scan positions beside existing ones, and
only the touched nets were routed and repaired again. The ECO 1 run record
gives its figures. Release 1.5 lays both levels out again from the RTL, with
spare cells for the next change of this kind (Spare cells).

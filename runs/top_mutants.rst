Mutants at the top
==================

The sign-off command's mutants check at ``besra_tc`` first caught 21 of the
30 mutants drawn over all modules (bar 26), and passed the control draw.
A mutant sits in one instance, one tile and one lane, so a test that reaches
a case in some lanes only misses it elsewhere. The survivors with a port
effect were:

* ``stream_inf & stationary_zero`` stuck at 0 in lane 18 of tile 3: infinity
  times zero had not reached every lane of every tile;
* a bit of the leading-zero count in the FP32 add of tile 3: cancellations had
  not reached every normalization shift;
* the zero test of the block sum's normalization in tile 5;
* ``e5m2_low`` stuck at 0 in lane 22 of tile 4: E5M2 subnormals on the
  stationary side had not reached every lane.

Fix
---

We added two cases to the model's generator, ``lanes`` and ``edges``, run
inside ``test=formats``. ``lanes`` puts each special code of both formats into
one lane of each tile operand, so over both orientations and the offsets every
code reaches all 256 lanes. ``edges`` adds zero against infinity in each stream
lane, E4M3 and E5M2 subnormal blocks on the stationary side, a cancellation job
whose second slice leaves a chosen remainder so that every leading-one
position of the FP32 add from 1 to 30 is reached, zero block sums beside small
accumulators, a job over all 16 slice-table entries and jobs with S = 9, 17 and
R = 31. The design and the draw are unchanged.

============ ========================= ===========================
Draw         Before                    After
============ ========================= ===========================
all          21 of 30 (bar 26)         26 of 30
control      passed                    18 of 20 (bar 14)
============ ========================= ===========================

The bench's nine runs take 2.4 s of Verilator time in all.

Remaining survivors
-------------------

No legal input changes a port for these, so they stand as weaknesses of the
test set rather than of the design:

* ``start`` not masked by ``core_reset``: the pulse it lets through at reset
  entry only touches state that the core reset clears or that the next START
  reloads.
* the root gate's timer reset to 1 instead of 0: the extra count falls in the
  first cycle after reset, when the tile's reset register holds the gate open
  anyway.
* the test enable of tile 2's root gate inverted: the tile's clock runs every
  cycle, which changes only power.
* ``shadow_word[3].write`` stuck at 1 in tile 1: word 3 is rewritten with the
  last load beat taken, which the load order makes correct at every swap.
* bit 3 of ``load_slice`` stuck at 0 (control draw): for S of 9 or more one
  extra slice is loaded into the shadow and never swapped in; the only trace
  is four bank grants, whose timing the specification leaves free.
* ``t8_write`` stuck at 1 for accumulator 15 of tile 4 (control draw): the
  extra writes store the value the accumulator already holds, or a value that
  the first slice of the next reduction replaces before it is read.

The first run is from commit b6dcbfd;
the second from commit 360dff1.

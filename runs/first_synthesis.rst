First synthesis
===============

We synthesized both levels at full size at SS with the LVT and SLVT libraries,
clock gating inferred from the register enables and registers kept apart.

============================ ======= ====== ======== ============ =====
Netlist                      Cells   Flops  Area um2 Clock gates  SLVT
============================ ======= ====== ======== ============ =====
besra_tile, NUM_ACC = 16     14,708  3,553  2,280.6  226          5.1%
besra_tile, NUM_ACC = 24     15,151  3,820  2,385.1  243          n/a
besra_tc, own cells          26,092  10,863 4,868    624 + 8 root n/a
============================ ======= ====== ======== ============ =====

The plan expected 27,000 cells per tile. Each added accumulator costs about 49
cells (33 flops) and 12 um2, so no value of ``NUM_ACC`` from 12 to 24 reaches
the plan. We set ``NUM_ACC`` = 24, the nearest, and corrected the tile outline
and the die instead of adding logic. The top's own logic is about 26,000 cells
against the 18,000 planned, mostly the 22 x 256-bit ingress FIFO (9,074 cells),
the fill buffer (4,167) and the drain (3,318).

The tile outline follows from 2,385 um2 at 58% utilization: a core of
4,112 um2, shaped 59.7 x 68.9 um so that four tiles across, 10 um channels and
the 60 um band give the die an aspect ratio near 1.33. The tile is then
60.588 x 70.470 um and the die 283.500 x 213.570 um (aspect 1.327).

What was not run: power and timing of the synthesized netlists beyond the
synthesis tool's estimate.

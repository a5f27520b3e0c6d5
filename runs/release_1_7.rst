Release 1.7: vectors sent ahead of START
========================================

Release 1.7 is commit 743b62e. It adds the test that one fault of the RTL
was missing, and changes neither the RTL nor a layout: the tile and the top
are release 1.6's, byte for byte (tile GDS sha256 f007fa90..., DEF
fff02465...; top GDS 9ca643bd..., DEF b07cb205...). The release run ran from
a clean clone beside the project's lock folder, with ``build/`` a link to an
empty folder:

::

    make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=8 HANDOFF_THREADS=8

The run started at 13:43:18 on the machine's clock and printed ``signoff:
PASS every step ran and passed, and the hand-off folder is built`` at
17:03:12, 200 minutes later (``release_1_7_run.txt``):

* the tile to GDS and its views, then its whole run (run 29) beside the
  top's layout: SIGNOFF PASS, 27 checks, setup +71.0 ps at func SS, hold
  +9.2 ps at FF, 2,809.1 um2;
* the top's whole run (run 30): SIGNOFF PASS, 30 checks, DRC included and
  the new ``faults`` check with it, setup +69.8 ps, hold +1.4 ps at FF,
  7,720.4 um2, 83.71 mW;
* the top's views, then every project check (``checks.txt``), the restart
  bench and the RTL mutant run among them: flat timing +69.6 / +1.6 ps over 12 runs, band inputs earliest 25.1 ps,
  insertion 397.9 and 392.9 ps with skews 60.4 and 45.9 ps, layout targets 8
  of 8, idle 5.3%, IR drop 1.265%, pin pairs 258 of 258, Liberty within 4.8
  ps, scan 40 of 40 chains with 41,963 flops, seam 0 markers, both floorplan
  checks with the spares and the 28 spare faults, the fault runs of the
  band-input, Liberty and seam checks failing as they must, the four-state
  reset run, the restart bench's two runs, and the mutant run catching
  ``start_inverted``;
* the hand-off folder, whose SDCs give the project's port slacks within 0.000 ps
  on all 4,924 of them.

The landing checks (``.ci/run``) passed on a clean clone of commit 743b62e
with an empty HOME, from 15:56:07 to 16:14:59 (19 minutes), the restart
bench and the mutant run among them. They ran beside the release run's
checks step, whose idle power check took 2,204 s against release 1.6's
1,574 s; the run's 200 minutes against release 1.6's 143 include that, and
how much of it comes from the restart bench's share of the top's mutants
check (2,502 s against 2,212 s) was not measured apart.

``--release`` was not run on release 1.7. Its layouts are release 1.6's,
whose ``--release`` runs passed at both levels (``besra_tile_release_1_6.txt``,
``besra_tc_release_1_6.txt``), and the sign-off command counts an extra bench
for coverage and mutants only outside a release, so those runs judge the
same design and bench.

The fault
---------

One fault of ``rtl/besra_tc_issue.v`` passed every test of the landing
checks on commit 59edc1f: on line 173, ``end else if (start) begin`` made
``end else if (!(start)) begin``. The vector sequence's
active flag is then set on every ``clk_core`` cycle without ``start`` instead
of on ``start``, so the issue logic runs with no job.

After a job that ends normally, the vector index is 0 and no stationary
slice is ready, so the issue logic takes nothing even with the flag set. The
locked bench sends each job's vectors only after its START, which resets the
index. The index is not cleared by the core reset, though: after a core
reset that cut a slice after vector ``c``, the index is ``c``, and the faulty
flag lets the issue logic take vectors from the FIFO until the index wraps.
The specification lets a sender use its credits before START, so the
vectors of the next job may already wait there.

The test
--------

The restart bench (``tb/besra_restart_tb.sv``, from the specification's Jobs
and Stream and credits sections and the interface's Where requests meet)
drives ``besra_tc`` at its ports with the case ``resets``:

* after power-up, the first job's 4 vectors are sent before its START;
* three times, a job with V = 4 and S = 2 is started and given only its
  first ``c`` vectors (``c`` = 1, 2, 3); once their ``c`` credits are back, a
  core reset of 32 to 40 cycles on either pin phase cuts the slice there;
  then the next job's 16 vectors are sent before its START;
* after a job that ended, the first job's vectors are sent ahead again.

While vectors wait 120 cycles ahead of a START, no credit may come back
beyond the initial ones and no result beat may be offered. After each START
every beat is compared with the case, ``STATUS`` must show done, and the
credits returned must equal the vectors sent. It runs in four states and
from a random start of the design (``make restart-test``, about 1 s each) and,
as ``[[extra_bench]]`` of ``besra_tc``, in the sign-off command's coverage
and mutants.

On the RTL every run passes. On the faulted copy every run fails
(``restart_bench.txt``): in four states at power-up, where the unknown index
makes ``stream_in_credit`` unknown; from a random start and in Verilator
after the first cut, with 3 credits returned for 16 waiting vectors and wrong
beats from beat 4 of the job on. The 11 runs of the locked bench all pass on
the same faulted copy.

``tests/mutants/start_inverted`` holds the fault as a patch. ``make
mutant-faults`` applies it to a copy of the RTL and passes only when the
restart bench fails with the message that entries left the ingress FIFO with
no job running; it failed on an edit that changes no function. The top's
whole run plants the same patch in a copy of the project (``[[fault]]``) and
its ``faults`` check passed (run 30). Both targets run in the landing checks
and in the checks step of ``make signoff``.

No RTL was changed. The specification and the interface now state that
vectors sent before START wait in the FIFO, return no credit and are taken
by the next job in stream order, also after a core reset that ended a job in
the middle of a slice.

Figures
-------

Every figure of the whole runs is release 1.6's (``release_1_6.rst``). The
top's mutants check caught 26 of 30 and 18 of 20, with the locked bench alone
and with both benches, and the survivors are release 1.6's: none of the 50
drawn mutants is the fault above, and the restart bench caught none that the
locked bench missed. Coverage is 100% of lines (623) and branches (312). The
sign-off command's bench and gate-level checks run the locked bench alone
(15 and 22 items, as in release 1.6), so the restart bench runs on the RTL
only, not on the synthesized or the final netlist.

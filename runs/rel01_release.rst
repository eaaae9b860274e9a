rel01: release run from a clean checkout
========================================

We ran ``make signoff`` in a fresh clone of commit f102667, beside the
specification's lock. It rebuilt both levels to
GDS and views (82 s for the partition, 96 s for the top) and ran the sign-off
command on the partition and then on the top, followed by the project's own
scripts. Two things failed that were not the layout's:

- The partition's ``record`` check found ``bench_mbist_cycles`` missing from
  runs/signoff.csv, and the top's found ``power_mw`` missing, because the
  top's workload had never run on its final netlist before. The top's
  ``levels`` check failed as a consequence of the partition's verdict.
- The scan shift tests expected the chain lengths of an older layout (chain
  4 with 513 flops where the rebuilt layout has 512), so two of their seven
  cases missed. They now read the lengths from the good chain report.

After those fixes (commit 8a2fc4e) both whole runs were repeated on the same
layouts with ``--record``::

  SIGNOFF PASS tmu_channel: 28 passed; not applicable: frozen, rebuilt,
  levels, goals, faults, record

  SIGNOFF OPEN decorah_tmu (not signed off): 29 passed; open: mutants;
  not applicable: frozen, rebuilt, faults, record

=========================  ==================  ==================
Figure                     tmu_channel         decorah_tmu
=========================  ==================  ==================
setup slack, ns            1.091               0.703
hold slack, ns             0.123               0.103
power, mW                  14.4                65.1
static IR drop             0.078%              0.090%
clock skew, ns             0.263               0.194
synthesized cells          14,802              4,949
DRC and router markers     0                   0
=========================  ==================  ==================

The project's own scripts in the same run: scan shift of every chain (6 in
the partition, 30 from the top's pins), the four-state reset check, the
floorplan checks of both levels, flat timing across both levels (setup
+0.649 ns, hold +0.051 ns, in all three modes at both corners), equivalence
of both CI netlists, and the tests of the floorplan, reset and flat timing
checks all passed. The IR share check (0.078% and 0.090%, 0.168% together
against 3%) was added after the run and passed on the repeated runs' reports.

The top's mutant check was open in that repeat: its simulator did not
re-evaluate the reset logic that the check inserts from a reset pin driven
by the bench's class. Once the bench drove both resets through module
processes that copy each edge in the same time step (commit 4b35869, with
more checks in 27cf4da), the top's whole run was repeated once more on the
same layout, at commit 3225969::

  PASS  mutants      2 of 2 items passed, 910 s
  SIGNOFF PASS decorah_tmu: 30 passed; not applicable: frozen, rebuilt,
  faults, record

The partition's passing run predates those bench commits; a clean-checkout
run of the partition's bench, coverage and mutants on commit 3225969 passed
(29 of 30 and 19 of 20). A later bench commit (ac2c90d) adds one more
check; all twelve runs pass with it in 23 s.

gr03: sign-off of the folded RTL at 133 MHz
===========================================

With ECO 1 folded into the RTL and the bench made period-independent, we
ran ``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` once on commit c060620.
It rebuilt both levels from the committed files (every stage was found up to
date from the same inputs), ran the sign-off command on the partition and on
the top, and every own script. Every step passed::

  signoff_tmu_channel     pass   603 s  SIGNOFF PASS tmu_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff_decorah_tmu     pass  1027 s  SIGNOFF PASS decorah_tmu: 32 passed; not applicable: frozen, rebuilt
  bench_sweep             pass   346 s  BENCH SWEEP: PASS
  flat_timing             pass    23 s  FLAT TIMING PASS
  ir_share                pass     1 s  IR SHARE: PASS, 0.141% for both levels against 3.0%
  SIGN-OFF STEPS: all passed

The scan shift of both levels, the four-state reset check, the floorplan
checks, equivalence of both levels and the tests of the own checks (28, 7,
5, 13 and 6 cases) passed as well.

Before it
---------

The first ``make signoff`` on the folded RTL was stopped by hand after the
partition's run, because the bench was changed again in the meantime (gr02).
The top's figures then differed from those recorded for release 1.1, so its
record check would fail; the top was signed off once with ``--record``
(SIGNOFF PASS, 31 checks, 22 figures written), the new figures were
committed, and this run was started from that commit.

The layouts
-----------

The partition's final DEF is byte-identical to release 1.1's (sha256
61f116f3...), so every partition figure equals rel05's. The top was rebuilt
from the folded RTL (final DEF 7727b967...). The constraints changed in text
for the grade but not in any figure at 7.5 ns, and the rebuild gave the same
DEF as the build before that change.

======================================  ============  =============  =============
Figure                                  tmu_channel   decorah_tmu    decorah_tmu
                                                      release 1.1    gr03
======================================  ============  =============  =============
setup slack, slow corner, ns            +1.091        +0.702         +0.293
hold slack, fast corner, ns             +0.123        +0.103         +0.108
flat timing setup / hold, ns            .             +0.649/0.052   +0.317/0.088
power, workload, mW                     14.4          65.1           65.0
static IR drop                          0.078%        0.090%         0.063%
clock skew at registers, ns             0.263         0.194          0.169
synthesized cells                       14,802        4,982          4,982
scan chain lengths                      512 to 513    225 to 226     226 to 227
mutants caught, all                     28 of 30      29 of 30       29 of 30
mutants caught, control                 19 of 20      19 of 20       19 of 20
DRC and router markers                  0             0              0
======================================  ============  =============  =============

The top's setup slack fell from +0.702 to +0.293 ns on the ``ret_ready``
path into the output register, which synthesis and placement built
differently from the same function (gr01 traces it). It meets 7.5 ns, and
the grade's fix for ``ret_ready`` replaces that logic. The two registers
that ECO 1 added are now in the top's chains (chains 0 and 5).

What was not run
----------------

The release bars and the hand-off are not part of ``make signoff``; the
hand-off was run afterwards with ``make handoff RUN=gr03`` and its tests
with ``make test-handoff``: HANDOFF PASS with 39 files, the manifest naming
both PASS runs and a clean tree, and 19 of 19 hand-off cases as expected.
The grade's configurations ran only
their timing checks (gr01) and their lock, design and bench checks (gr02).

dv05: the base's make signoff before the derivative's closure
==============================================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=14`` on commit d02e833 (the lock
with the derivative's die-area goal), on the build folder of run dp02 with
the base's stages up to date, ran the sign-off command on the four base
configurations and the project's own scripts. Every step passed::

  signoff_tmu_channel          pass    617 s  SIGNOFF PASS tmu_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff_decorah_tmu          pass    840 s  SIGNOFF PASS decorah_tmu: 32 passed; not applicable: frozen, rebuilt
  signoff_tmu_channel_166mhz   pass    562 s  SIGNOFF PASS tmu_channel_166mhz: 30 passed; not applicable: frozen, rebuilt, levels, fault
  signoff_decorah_tmu_166mhz   pass    752 s  SIGNOFF PASS decorah_tmu_166mhz: 31 passed; not applicable: frozen, rebuilt, faults
  bench_sweep                  pass    639 s  BENCH SWEEP: PASS
  flat_timing                  pass     15 s  FLAT TIMING PASS
  flat_timing_166mhz           pass     15 s  FLAT TIMING PASS
  equiv_release_2_0            pass      8 s  check: decorah_tmu exit 0 in 431 ms
  test_checks                  pass     32 s  28 passed, 0 failed (cases of tmu_channel decorah_tmu)
  SIGN-OFF STEPS: all passed

The layouts are those of run dv03, so the slacks, power and IR figures are
dv03's. Mutants: 28 of 30 and 19 of 20 in the partition, 29 of 30 and 20 of
20 at the top, at both grades (control mutant 115 was set aside in both of
the top's runs this time).

Flat timing of the base at 7.5 ns
---------------------------------

The README gave the base's flat timing at 7.5 ns only as passing. From this
run's ``make flat-timing`` (``build/flat_timing/summary.txt``):

==========================  ==========  ==========  =============================================
Flat, 7.5 ns                Setup ns    Hold ns     Worst path
==========================  ==========  ==========  =============================================
func, shift, mbist, slow    +1.374      +0.215      setup: ``ring_rst_n`` to ``u_ch3``'s ring
                                                    reset synchronizer (recovery)
func, shift, mbist, fast    +2.718      +0.037      hold: ``mbist_done``'s register to its port,
                                                    against a partition register's clock
==========================  ==========  ==========  =============================================

The setup figure is a reset path, as at the derivative (run dp03 explains
why it lies below the top's own +1.911 ns). The worst clocked path across
the boundary is the south class at +1.893 ns.

Added after this run
--------------------

The steps that make signoff gained after this run (the MBIST records, the
clock gating check and its mutant test, the MBIST record's cases) were run
by hand on this build and passed:

::

  MBIST LINES PASS: decorah_tmu_full, clean run and 14 stuck-bit runs from 4 starts
  MBIST LINES PASS: decorah_tmu_166mhz_full, clean run and 14 stuck-bit runs from 4 starts
  CLOCK GATING decorah_tmu: PASS 4 runs (latency timing_sets resets mbist) x 4 partitions, 1455392 edges checked, ...
  clock gating mutant on decorah_tmu: the check failed in all 4 partitions, the bench passed

The hand-off script, now able to write either top's package and carrying
the DEF, the sign-off reports and the picture, passed on this build
(``make handoff RUN=dv05``, 66 files) with its 20 cases.

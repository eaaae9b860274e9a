dv03: the base's whole sign-off on the final bench
===================================================

One ``make signoff NUM_CORES=8 SIGNOFF_CORES=14`` on commit 25aeb17, on a
new machine with an empty build folder, rebuilt both base levels from the
committed files and gave SIGNOFF PASS on all four base configurations. The
bench is that of commit 68ad006, with the saturation case and the models'
count of BIST accesses. Every own script passed but one, the tests of the
floorplan checks, which also ran the derivative's two cases and found the
derivative not built (``MISS decorah_tmu_2p good: decorah_tmu_2p is not
built``). make signoff builds only the base, so the cases are now split by
level: make signoff runs the base levels' 28 cases and make signoff-2p the
derivative's two; CI runs all 30. Run alone on the same build, the base's
28 passed. The hand-off was not run.

======================  ======  ===============  ==========  ===========  ==============
Configuration           Checks  Setup / hold ns  Power mW    IR drop      Mutants (all,
                                                                          control)
======================  ======  ===============  ==========  ===========  ==============
tmu_channel             30      +1.647 / +0.118  14.36       0.077%       28, 19 of 20
decorah_tmu             32      +1.911 / +0.081  63.70       0.071%       29, 20 of 20
tmu_channel_166mhz      30      +0.147 / +0.118  17.51       0.096%       28, 19 of 20
decorah_tmu_166mhz      31      +0.449 / +0.081  77.51       0.089%       29, 19 of 20
======================  ======  ===============  ==========  ===========  ==============

The layout figures equal runs rel06 and dv02. Mutants are out of 30 drawn
over all modules and 20 drawn from control logic.

* ``tmu_channel``, both grades: survivors 10 and 37 (all) and 100
  (control), as in dv02 and worked through in the design review.
* ``decorah_tmu``: survivor 19 (all, ``taken_5`` held at 0 in ``u_ch0``'s
  ``pipeline_enable``). Control mutant 115 (``taken_5`` held at 1 in
  ``u_ch1``) was set aside. Mutant 116 (``port_b_read`` held at 1 in
  ``u_ch2``'s fall collar), which survived in dv02, is caught by the mbist
  run at both grades, through the models' BIST access counts.
* ``decorah_tmu_166mhz``: survivors 19 (all) and 115 (control). Mutant 115
  is the one whose verdict follows the time its set-aside proof needs
  against the sign-off command's CPU limit (run dv01), and it went the other
  way here than at 7.5 ns in the same run.

Own scripts (from the run's step summary)::

  scan_shift_tmu_channel       pass      4 s  SCAN SHIFT tmu_channel: PASS
  scan_shift_decorah_tmu       pass      6 s  SCAN SHIFT decorah_tmu: PASS
  reset_x                      pass      5 s  RESET X: PASS
  reset_x_166mhz               pass      4 s  RESET X: PASS
  bench_sweep                  pass    744 s  BENCH SWEEP: PASS
  floorplan_tmu_channel        pass      1 s  FLOORPLAN CHECKS tmu_channel: PASS
  floorplan_decorah_tmu        pass      0 s  FLOORPLAN CHECKS decorah_tmu: PASS
  flat_timing                  pass     21 s  FLAT TIMING PASS
  flat_timing_166mhz           pass     20 s  FLAT TIMING PASS
  ir_share                     pass      1 s  IR SHARE: PASS, 0.148% for both levels against 3.0%
  ir_share_166mhz              pass      0 s  IR SHARE: PASS, 0.185% for both levels against 3.0%
  equiv_partition              pass      3 s  check: tmu_channel exit 0 in 1959 ms
  equiv_top                    pass      2 s  check: decorah_tmu exit 0 in 463 ms
  equiv_release_2_0            pass     10 s  check: decorah_tmu exit 0 in 518 ms
  test_equiv_release_2_0       pass     35 s  mutant decorah_tmu: found
  test_checks                  FAIL     34 s  28 passed, 2 failed (the derivative's cases, not built)
  test_scan_shift              pass     18 s  TEST SCAN SHIFT: PASS, 7 of 7 cases as expected
  test_reset_x                 pass      2 s  TEST RESET X: PASS, 5 of 5 cases as expected
  test_flat_timing             pass     23 s  FLAT TIMING TESTS: 13 passed, 0 failed
  test_ir_share                pass      1 s  6 passed, 0 failed

The sign-off runs took 552, 838, 633 and 914 s.

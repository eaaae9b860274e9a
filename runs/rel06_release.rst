rel06: release 2.0, both grades from one build
==============================================

We ran ``make release RUN=rel06 RELEASE=2.0 NUM_CORES=8 SIGNOFF_CORES=14`` once, uninterrupted, in a clean clone of commit 31b9696 with an empty build folder. Every step passed::

  build_tmu_channel            pass    109 s  doc picture: doc/images/tmu_channel.png, 162419 bytes
  build_decorah_tmu            pass    134 s  doc picture: doc/images/decorah_tmu.png, 41676 bytes
  signoff_tmu_channel          pass    550 s  SIGNOFF PASS tmu_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff_decorah_tmu          pass    866 s  SIGNOFF PASS decorah_tmu: 32 passed; not applicable: frozen, rebuilt
  signoff_tmu_channel_166mhz   pass    490 s  SIGNOFF PASS tmu_channel_166mhz: 30 passed; not applicable: frozen, rebuilt, levels, fault
  signoff_decorah_tmu_166mhz   pass    825 s  SIGNOFF PASS decorah_tmu_166mhz: 31 passed; not applicable: frozen, rebuilt, faults
  scan_shift_tmu_channel       pass      3 s  SCAN SHIFT tmu_channel: PASS
  scan_shift_decorah_tmu       pass      5 s  SCAN SHIFT decorah_tmu: PASS
  reset_x                      pass      4 s  RESET X: PASS
  reset_x_166mhz               pass      4 s  RESET X: PASS
  bench_sweep                  pass    344 s  BENCH SWEEP: PASS
  floorplan_tmu_channel        pass      0 s  FLOORPLAN CHECKS tmu_channel: PASS
  floorplan_decorah_tmu        pass      1 s  FLOORPLAN CHECKS decorah_tmu: PASS
  flat_timing                  pass     18 s  FLAT TIMING PASS
  flat_timing_166mhz           pass     17 s  FLAT TIMING PASS
  ir_share                     pass      1 s  IR SHARE: PASS, 0.148% for both levels against 3.0%
  ir_share_166mhz              pass      1 s  IR SHARE: PASS, 0.185% for both levels against 3.0%
  equiv_partition              pass      3 s  check: tmu_channel exit 0 in 1608 ms, log /var/cache/decorah/rel06/tmu_channel/eqcheck/eqc
  equiv_top                    pass      1 s  check: decorah_tmu exit 0 in 462 ms, log /var/cache/decorah/rel06/decorah_tmu/eqcheck/eqch
  test_checks                  pass     31 s  28 passed, 0 failed
  test_scan_shift              pass     13 s  TEST SCAN SHIFT: PASS, 7 of 7 cases as expected
  test_reset_x                 pass      2 s  TEST RESET X: PASS, 5 of 5 cases as expected
  test_flat_timing             pass     20 s  FLAT TIMING TESTS: 13 passed, 0 failed
  test_ir_share                pass      1 s  6 passed, 0 failed
  SIGN-OFF STEPS: all passed

  make_signoff                 pass   3443 s  SIGN-OFF STEPS: all passed
  release_tmu_channel          pass    428 s  SIGNOFF PASS tmu_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  release_decorah_tmu          pass    820 s  SIGNOFF PASS decorah_tmu: 32 passed; not applicable: frozen, rebuilt
  release_tmu_channel_166mhz   pass    480 s  SIGNOFF PASS tmu_channel_166mhz: 30 passed; not applicable: frozen, rebuilt, levels, fault
  release_decorah_tmu_166mhz   pass    797 s  SIGNOFF PASS decorah_tmu_166mhz: 31 passed; not applicable: frozen, rebuilt, faults
  handoff                      pass    153 s  HANDOFF PASS
  test_handoff                 pass    235 s  HANDOFF CASES: 20 passed, 0 failed
  worst_paths                  pass      1 s             SRAM access 0.000, 3 cells (1 of them buffers) with their input wires 0.048, cl
  RELEASE rel06: all steps passed

Figures
-------

==========================  ========================  ========================  ========================  ========================
figure                      tmu_channel               tmu_channel_166mhz        decorah_tmu               decorah_tmu_166mhz      
==========================  ========================  ========================  ========================  ========================
setup slack ns              1.647                     0.1472                    1.911                     0.4488                  
hold slack ns               0.1185                    0.1185                    0.0813                    0.0813                  
power mW                    14.36                     17.51                     63.7                      77.51                   
IR drop %                   0.07675                   0.09558                   0.07125                   0.089                   
clock skew ns               0.1469                    0.1469                    0.148                     0.148                   
synthesized cells           15289                     15289                     4947                      4947                    
die area um2                1.137e+06                 1.137e+06                 6.125e+06                 6.125e+06               
mutants caught %            93.33                     93.33                     96.67                     96.67                   
control mutants caught %    90                        90                        85                        90                      
return stream Gb/s          17.07                     21.33                     17.07                     21.33                   
MBIST cycles                1.026e+04                 1.026e+04                 1.026e+04                 1.026e+04               
==========================  ========================  ========================  ========================  ========================

Flat timing of both levels passes at 7.5 and 6.0 ns (``build/flat_timing`` and
``build/flat_timing_166mhz``). The closure builds that led to this layout,
and the two earlier release attempts that stopped on the crossing check and
on flat timing at 6.0 ns, are in run gr04. Not extracted here yet: the 14
stuck-bit MBIST runs on the final netlist at 6.0 ns are part of the gatesim
check of ``decorah_tmu_166mhz``, which passed; their per-macro lines were not
copied into this record.

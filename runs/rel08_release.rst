rel08: release 2.2, the channel repairs laid out at all three levels
====================================================================

Release 2.2 repairs three defects of the channel partition (design review
P1 to P3), so the partition and both tops were laid out again. We ran
``SIGNOFF_RECORD=1 make release RUN=rel08 RELEASE=2.2 NUM_CORES=8
SIGNOFF_CORES=14`` in a clean clone of commit a9d2c80 with an empty build
folder. It rebuilt the three levels from the committed files, ran the whole
sign-off of all six configurations with the figures recorded as the new
baseline (``runs/signoff.csv``, since the layouts moved), the project's own
scripts, the release bars of all six configurations against that baseline,
both tops' hand-off packages with their cases, and the worst paths.

Every step passed but one: the scan shift check's own test missed one of its
seven cases. The case that bypasses a lockup latch was fixed to chain 1,
and with the new synchronizer taken as a first stage the partition's lockup
latches now stand in chains 3, 4 and 5 ("netlist chain 1 has no lockup
latch with a flop behind it"). Commit 506dccc makes the case take the first
chain with a latch; it changes nothing that the build reads. On the same
build, after a fast-forward of the clone to 506dccc, ``make
test-scan-shift`` passed 7 of 7 (below). The scan shift check itself passed
on every level.

Steps
-----

From ``build/signoff_all/summary.txt``, ``build/signoff_2p/summary.txt``
and ``build/release/summary.txt`` (long lines cut)::

  build_tmu_channel            pass     80 s  doc picture: doc/images/tmu_channel.png, 163639 bytes
  build_decorah_tmu            pass    106 s  doc picture: doc/images/decorah_tmu.png, 41164 bytes
  signoff_tmu_channel          pass    561 s  SIGNOFF PASS tmu_channel: 29 passed; not applicable: fro
  signoff_decorah_tmu          pass    852 s  SIGNOFF PASS decorah_tmu: 31 passed; not applicable: fro
  signoff_tmu_channel_166mhz   pass    579 s  SIGNOFF PASS tmu_channel_166mhz: 29 passed; not applicab
  signoff_decorah_tmu_166mhz   pass    881 s  SIGNOFF PASS decorah_tmu_166mhz: 30 passed; not applicab
  scan_shift_tmu_channel       pass      3 s  SCAN SHIFT tmu_channel: PASS
  scan_shift_decorah_tmu       pass      6 s  SCAN SHIFT decorah_tmu: PASS
  reset_x                      pass      5 s  RESET X: PASS
  reset_x_166mhz               pass      5 s  RESET X: PASS
  bench_sweep                  pass    927 s  BENCH SWEEP: PASS
  clock_gating                 pass     12 s  CLOCK GATING decorah_tmu: PASS 4 runs (latency timing_se
  floorplan_tmu_channel        pass      1 s  FLOORPLAN CHECKS tmu_channel: PASS
  floorplan_decorah_tmu        pass      0 s  FLOORPLAN CHECKS decorah_tmu: PASS
  flat_timing                  pass     18 s  FLAT TIMING PASS
  flat_timing_166mhz           pass     17 s  FLAT TIMING PASS
  ir_share                     pass      1 s  IR SHARE: PASS, 0.140% for both levels against 3.0%
  ir_share_166mhz              pass      1 s  IR SHARE: PASS, 0.173% for both levels against 3.0%
  mbist_lines                  pass      0 s  MBIST LINES PASS: decorah_tmu_full, clean run and 14 stu
  mbist_lines_166mhz           pass      1 s  MBIST LINES PASS: decorah_tmu_166mhz_full, clean run and
  equiv_partition              pass      4 s  check: tmu_channel exit 0 in 2026 ms, log /var/cache/dec
  equiv_top                    pass      1 s  check: decorah_tmu exit 0 in 419 ms, log /var/cache/deco
  equiv_release_2_1            pass      3 s  check: decorah_tmu exit 0 in 494 ms, log /var/cache/deco
  test_equiv_release_2_1       pass      9 s  mutant decorah_tmu: found
  test_checks                  pass     34 s  28 passed, 0 failed (cases of tmu_channel decorah_tmu)
  test_scan_shift              FAIL     15 s  make[2]: *** [/var/cache/decorah/rel08/scripts/sim.mk:27
  test_reset_x                 pass      3 s  TEST RESET X: PASS, 5 of 5 cases as expected
  test_flat_timing             pass     25 s  FLAT TIMING TESTS: 13 passed, 0 failed
  test_ir_share                pass      1 s  6 passed, 0 failed
  test_clock_gating            pass      5 s    CLOCK GATING FAIL decorah_tmu_tb.dut.u_ch0.u_filter.u_
  test_mbist_lines             pass      1 s  8 passed, 0 failed
  SIGN-OFF STEPS: some failed, see build/signoff_all/summary.txt
  build_tmu_channel            pass      3 s
  build_decorah_tmu_2p         pass    148 s  doc picture: doc/images/decorah_tmu_2p.png, 47316 bytes
  signoff_decorah_tmu_2p       pass   1797 s  SIGNOFF PASS decorah_tmu_2p: 31 passed; not applicable:
  signoff_decorah_tmu_2p_166mhz pass   1942 s  SIGNOFF PASS decorah_tmu_2p_166mhz: 31 passed; not appl
  scan_shift_decorah_tmu_2p    pass      7 s  SCAN SHIFT decorah_tmu_2p: PASS
  reset_x_2p                   pass      5 s  RESET X: PASS
  reset_x_2p_166mhz            pass      5 s  RESET X: PASS
  floorplan_decorah_tmu_2p     pass      1 s  FLOORPLAN CHECKS decorah_tmu_2p: PASS
  clock_gating_2p              pass     11 s  CLOCK GATING decorah_tmu_2p: PASS 4 runs (latency timing
  flat_timing_2p               pass     20 s  FLAT TIMING PASS
  flat_timing_2p_166mhz        pass     21 s  FLAT TIMING PASS
  ir_share_2p                  pass      1 s  IR SHARE: PASS, 0.214% for both levels against 3.0%
  ir_share_2p_166mhz           pass      1 s  IR SHARE: PASS, 0.267% for both levels against 3.0%
  mbist_lines_2p               pass      0 s  MBIST LINES PASS: decorah_tmu_2p_full, clean run and 16
  mbist_lines_2p_166mhz        pass      1 s  MBIST LINES PASS: decorah_tmu_2p_166mhz_full, clean run
  equiv_top_2p                 pass      2 s  check: decorah_tmu_2p exit 0 in 540 ms, log /var/cache/d
  test_clock_gating_2p         pass      4 s    CLOCK GATING FAIL decorah_tmu_tb.dut.u_ch0.u_filter.u_
  test_checks_2p               pass      3 s  2 passed, 0 failed (cases of decorah_tmu_2p)
  SIGN-OFF STEPS 2P: all passed
  make_signoff                 FAIL   4157 s  make[1]: *** [/var/cache/decorah/rel08/signoff.mk:12: si
  make_signoff_2p              pass   3973 s  SIGN-OFF STEPS 2P: all passed
  release_tmu_channel          pass    361 s  SIGNOFF PASS tmu_channel: 30 passed; not applicable: fro
  release_decorah_tmu          pass    764 s  SIGNOFF PASS decorah_tmu: 32 passed; not applicable: fro
  release_tmu_channel_166mhz   pass    341 s  SIGNOFF PASS tmu_channel_166mhz: 30 passed; not applicab
  release_decorah_tmu_166mhz   pass    750 s  SIGNOFF PASS decorah_tmu_166mhz: 31 passed; not applicab
  release_decorah_tmu_2p       pass   1738 s  SIGNOFF PASS decorah_tmu_2p: 32 passed; not applicable:
  release_decorah_tmu_2p_166mhz pass   1505 s  SIGNOFF PASS decorah_tmu_2p_166mhz: 32 passed; not appl
  handoff                      pass    156 s  HANDOFF PASS
  test_handoff                 pass    230 s  HANDOFF CASES decorah_tmu: 20 passed, 0 failed
  handoff_2p                   pass    160 s  HANDOFF PASS
  test_handoff_2p              pass    253 s  HANDOFF CASES decorah_tmu_2p: 20 passed, 0 failed
  worst_paths                  pass      1 s             SRAM access 0.000, 2 cells (0 of them buffers
  RELEASE rel08: some steps failed, see build/release/summary.txt

The whole runs recorded their figures, so their record check is not
applicable and they count one check fewer (29, 31, 29, 30, 31 and 31) than
the release bars, which compared the figures with that record and passed.

Figures
-------

From each whole run's ``report.json``. Mutants are those caught of 30
drawn over all modules and of 20 drawn from control logic.

=====================  ======  ===============  ========  =======  ============  =======
Configuration          Checks  Setup / hold ns  Power mW  IR drop  Die area um2  Mutants
=====================  ======  ===============  ========  =======  ============  =======
tmu_channel            30      +1.698 / +0.115  14.17     0.082%   1,137,295     28, 20
tmu_channel_166mhz     30      +0.198 / +0.115  17.27     0.103%   1,137,295     28, 20
decorah_tmu            32      +1.322 / +0.103  62.91     0.057%   6,125,266     29, 19
decorah_tmu_166mhz     31      +0.150 / +0.103  76.53     0.071%   6,125,266     29, 19
decorah_tmu_2p         32      +1.608 / +0.087  64.79     0.132%   6,927,735     29, 19
decorah_tmu_2p_166mhz  32      +0.108 / +0.087  78.88     0.164%   6,927,735     29, 19
=====================  ======  ===============  ========  =======  ============  =======

Against release 2.1 (run rel07), setup at 6.0 ns moved from +0.147 to
+0.198 ns in the partition, from +0.449 to +0.150 ns at the base top (now
the top's 32-bit drop counter, ``drop_count[1]`` to ``drop_count[0]``;
``ret_ready`` +0.233 ns) and from +0.247 to +0.108 ns at the derivative's
top. Every top was placed and routed again around the new partition views,
so the tops' own paths moved as well.

=========================================  ===================  ===================
Figure                                     ``decorah_tmu``,     ``decorah_tmu_2p``,
                                           7.5 / 6.0 ns         7.5 / 6.0 ns
=========================================  ===================  ===================
flat timing, setup ns                      +0.681 / +0.137      +1.477 / +0.114
flat timing, hold ns                       +0.018 / +0.018      +0.087 / +0.087
IR drop of both levels, of 3% shared       0.140% / 0.173%      0.214% / 0.267%
return stream Gb/s                         17.07 / 21.33        17.07 / 21.33
words dropped, 256-cycle stall and resume  2,071 / 2,071        0 / 0
words dropped, 40-cycle stall in capture   387 / 387            0 / 0
MBIST cycles, clean run                    10,257 / 10,257      10,257 / 10,257
=========================================  ===================  ===================

The base top's flat setup at 7.5 ns is the reset path from its ``rst_n``
pin to a partition's reset synchronizers (+0.681 ns against the top's 3.5 ns
share); the flat hold is ``mbist_done`` to ``scan_out[5]`` at the fast
corner. Global route ends with no overflow in the partition and in the
derivative's top, and 3 tracks over on Metal2 at the base top, with 7 gcell
edges over the adjusted capacity after repair and free tracks on each;
detailed routing is clean at every level.

Both hand-off packages were written from this build, ``build/handoff``
for ``decorah_tmu`` and ``build/handoff_2p`` for ``decorah_tmu_2p``, 66
files each with the manifest naming release 2.2 and run rel08, and each
passed its 20 cases of broken inputs.

The scan shift check's test on the same build, after the fast-forward to
506dccc::

  PASS case lockup_bypass: fails, FAIL chain 3 at ring_clk skew 4000 ps (scan_in[3] -> scan_out[3]): 513 flops listed, data arrives after 512 shifts
  TEST SCAN SHIFT: PASS, 7 of 7 cases as expected

The repairs in the runs
-----------------------

The bench's new cases ran in every configuration, on the RTL and the
netlists. From ``decorah_tmu_full``'s ``resets`` run, the reset at random
points of the ``clk`` cycle::

  reset in capture 0: rst_n fell 1.077 ns after clk edge 156794
  reset in clear 0: ch0 u_hist_rise at bin 49 when rst_n fell 0.276 ns after a clk edge, 3 bins written after it
  table writes cut by rst_n: 4 made before the fall, 7 made after it, 5 not made

The SRAM models' pin check flagged no partition macro in any run of any
configuration. It noted changes between edges only at the top's return
buffer, whose words a reset discards (for example ``u_buffer.u_ram_high``
``A_DIN`` at 172,104.5 ns).

Mutant survivors
----------------

From the mutant check's notes, worked through in the design review (mutant
survivors):

* ``tmu_channel`` at both grades: 9 (all, ``u_input.capture_port`` without
  reset) and 10 (all, the whole enable ``capture_enable | taken_2 | taken_3
  | taken_4 | taken_5`` held at 1 in ``pipeline_enable``); control 20 of 20.
* ``decorah_tmu`` at both grades: 19 (all, ``u_ch0``'s ``taken_5`` held at
  0 in ``pipeline_enable``) and 109 (control, ``!acknowledge`` held at 1 in
  ``u_ch0.u_ring.core_load``).
* ``decorah_tmu_2p`` at both grades: 19 (all, as on the base top) and 110
  (control, the same mutant as the base's 109).

Survivor 10 applied by hand to all four partitions of the base top, on this
RTL::

  make test-clock-gating CLOCK_GATING_TOP=decorah_tmu \
    "CLOCK_GATING_MUTANT=/assign pipeline_enable =/s/capture_enable | taken_2 | taken_3 | taken_4 | taken_5/1'b1/"

  clock gating mutant on decorah_tmu: the check failed in all 4 partitions, the bench passed

MBIST on the final netlist
--------------------------

``make mbist-lines`` passed on all four tops' whole runs with the same lines
from all four starts: the clean run takes 10,257 cycles at both grades on
both tops, and each of the 14 and 16 stuck-bit runs sets its own macro's
bit alone, with ``mbist_fail`` rising 4 edges after the first failing
compare. Some stuck-bit runs take 10,256 or 10,258 cycles, as in rel07; we
did not examine that one-cycle difference, and the limit is 20,000.

Not checked
-----------

A fall of ``rst_n`` within the first edge's setup time, which delays the
edge-taken reset by one edge, cannot be produced in these zero-delay runs.
The top's return buffer keeps its asynchronous reset, so its pins can change
between edges at a reset.

rel07: release 2.1, both tops at both grades from one build
===========================================================

We ran ``make release RUN=rel07 RELEASE=2.1 NUM_CORES=8 SIGNOFF_CORES=14``
in a clean clone of commit 871e2eb with an empty build folder. It rebuilt
the partition, the base top and the derivative's top from the committed
files, ran the whole sign-off of all six configurations and the project's
own scripts, then the release bars of all six on the same build, both
tops' hand-off packages with their cases, and the worst paths. Every step
passed.

The first start was stopped after its first two sign-off runs. The clone
stood where the specification's locked limits could not be reached from
it, so the sign-off command's lock check had nothing to compare and
reported N/A (29 and 31 checks passed instead of 30 and 32). We made the
locked limits reachable from the clone's folder, emptied the build folder
and started again; every run below compared the lock and passed it.

Steps
-----

From ``build/signoff_all/summary.txt``, ``build/signoff_2p/summary.txt``
and ``build/release/summary.txt`` (long lines cut)::

  build_tmu_channel            pass     92 s  doc picture: doc/images/tmu_channel.png, 162419 bytes
  build_decorah_tmu            pass     91 s  doc picture: doc/images/decorah_tmu.png, 41676 bytes
  signoff_tmu_channel          pass    506 s  SIGNOFF PASS tmu_channel: 30 passed; not applicable: frozen, rebuilt, leve
  signoff_decorah_tmu          pass    678 s  SIGNOFF PASS decorah_tmu: 32 passed; not applicable: frozen, rebuilt
  signoff_tmu_channel_166mhz   pass    458 s  SIGNOFF PASS tmu_channel_166mhz: 30 passed; not applicable: frozen, rebuil
  signoff_decorah_tmu_166mhz   pass    645 s  SIGNOFF PASS decorah_tmu_166mhz: 31 passed; not applicable: frozen, rebuil
  scan_shift_tmu_channel       pass      3 s  SCAN SHIFT tmu_channel: PASS
  scan_shift_decorah_tmu       pass      6 s  SCAN SHIFT decorah_tmu: PASS
  reset_x                      pass      5 s  RESET X: PASS
  reset_x_166mhz               pass      4 s  RESET X: PASS
  bench_sweep                  pass    555 s  BENCH SWEEP: PASS
  clock_gating                 pass      7 s  CLOCK GATING decorah_tmu: PASS 4 runs (latency timing_sets resets mbist) x
  floorplan_tmu_channel        pass      0 s  FLOORPLAN CHECKS tmu_channel: PASS
  floorplan_decorah_tmu        pass      1 s  FLOORPLAN CHECKS decorah_tmu: PASS
  flat_timing                  pass     12 s  FLAT TIMING PASS
  flat_timing_166mhz           pass     12 s  FLAT TIMING PASS
  ir_share                     pass      1 s  IR SHARE: PASS, 0.148% for both levels against 3.0%
  ir_share_166mhz              pass      0 s  IR SHARE: PASS, 0.185% for both levels against 3.0%
  mbist_lines                  pass      1 s  MBIST LINES PASS: decorah_tmu_full, clean run and 14 stuck-bit runs from 4
  mbist_lines_166mhz           pass      0 s  MBIST LINES PASS: decorah_tmu_166mhz_full, clean run and 14 stuck-bit runs
  equiv_partition              pass      3 s  check: tmu_channel exit 0 in 1420 ms, log /var/cache/decorah/rel07_build/t
  equiv_top                    pass      2 s  check: decorah_tmu exit 0 in 351 ms, log /var/cache/decorah/rel07_build/de
  equiv_release_2_0            pass      7 s  check: decorah_tmu exit 0 in 445 ms, log /var/cache/decorah/rel07_build/ba
  test_equiv_release_2_0       pass     30 s  mutant decorah_tmu: found
  test_checks                  pass     28 s  28 passed, 0 failed (cases of tmu_channel decorah_tmu)
  test_scan_shift              pass     11 s  TEST SCAN SHIFT: PASS, 7 of 7 cases as expected
  test_reset_x                 pass      2 s  TEST RESET X: PASS, 5 of 5 cases as expected
  test_flat_timing             pass     20 s  FLAT TIMING TESTS: 13 passed, 0 failed
  test_ir_share                pass      1 s  6 passed, 0 failed
  test_clock_gating            pass      3 s    CLOCK GATING FAIL decorah_tmu_tb.dut.u_ch0.u_filter.u_gate at clk edge 5
  test_mbist_lines             pass      1 s  8 passed, 0 failed
  SIGN-OFF STEPS: all passed

  build_tmu_channel            pass      3 s
  build_decorah_tmu_2p         pass    106 s  doc picture: doc/images/decorah_tmu_2p.png, 47573 bytes
  signoff_decorah_tmu_2p       pass   1255 s  SIGNOFF PASS decorah_tmu_2p: 32 passed; not applicable: frozen, rebuilt
  signoff_decorah_tmu_2p_166mhz pass   1177 s  SIGNOFF PASS decorah_tmu_2p_166mhz: 32 passed; not applicable: frozen, re
  scan_shift_decorah_tmu_2p    pass      5 s  SCAN SHIFT decorah_tmu_2p: PASS
  floorplan_decorah_tmu_2p     pass      0 s  FLOORPLAN CHECKS decorah_tmu_2p: PASS
  clock_gating_2p              pass      7 s  CLOCK GATING decorah_tmu_2p: PASS 4 runs (latency timing_sets resets mbist
  flat_timing_2p               pass     12 s  FLAT TIMING PASS
  flat_timing_2p_166mhz        pass     12 s  FLAT TIMING PASS
  ir_share_2p                  pass      0 s  IR SHARE: PASS, 0.171% for both levels against 3.0%
  ir_share_2p_166mhz           pass      1 s  IR SHARE: PASS, 0.213% for both levels against 3.0%
  mbist_lines_2p               pass      0 s  MBIST LINES PASS: decorah_tmu_2p_full, clean run and 16 stuck-bit runs fro
  mbist_lines_2p_166mhz        pass      1 s  MBIST LINES PASS: decorah_tmu_2p_166mhz_full, clean run and 16 stuck-bit r
  equiv_top_2p                 pass      1 s  check: decorah_tmu_2p exit 0 in 312 ms, log /var/cache/decorah/rel07_build
  test_clock_gating_2p         pass      3 s    CLOCK GATING FAIL decorah_tmu_tb.dut.u_ch0.u_filter.u_gate at clk edge 5
  test_checks_2p               pass      1 s  2 passed, 0 failed (cases of decorah_tmu_2p)
  SIGN-OFF STEPS 2P: all passed

  make_signoff                 pass   3185 s  SIGN-OFF STEPS: all passed
  make_signoff_2p              pass   2584 s  SIGN-OFF STEPS 2P: all passed
  release_tmu_channel          pass    320 s  SIGNOFF PASS tmu_channel: 30 passed; not applicable: frozen, rebuilt, leve
  release_decorah_tmu          pass    623 s  SIGNOFF PASS decorah_tmu: 32 passed; not applicable: frozen, rebuilt
  release_tmu_channel_166mhz   pass    372 s  SIGNOFF PASS tmu_channel_166mhz: 30 passed; not applicable: frozen, rebuil
  release_decorah_tmu_166mhz   pass    647 s  SIGNOFF PASS decorah_tmu_166mhz: 31 passed; not applicable: frozen, rebuil
  release_decorah_tmu_2p       pass   1421 s  SIGNOFF PASS decorah_tmu_2p: 32 passed; not applicable: frozen, rebuilt
  release_decorah_tmu_2p_166mhz pass   1732 s  SIGNOFF PASS decorah_tmu_2p_166mhz: 32 passed; not applicable: frozen, re
  handoff                      pass    167 s  HANDOFF PASS
  test_handoff                 pass    246 s  HANDOFF CASES decorah_tmu: 20 passed, 0 failed
  handoff_2p                   pass    177 s  HANDOFF PASS
  test_handoff_2p              pass    278 s  HANDOFF CASES decorah_tmu_2p: 20 passed, 0 failed
  worst_paths                  pass      1 s             SRAM access 0.000, 2 cells (0 of them buffers) with their input
  RELEASE rel07: all steps passed

Figures
-------

From each whole run's ``report.json``. Mutants are those caught of 30
drawn over all modules and of 20 drawn from control logic.

=====================  ======  ===============  ========  =======  ============  =======
Configuration          Checks  Setup / hold ns  Power mW  IR drop  Die area um2  Mutants
=====================  ======  ===============  ========  =======  ============  =======
tmu_channel            30      +1.647 / +0.118  14.36     0.077%   1,137,295     28, 19
tmu_channel_166mhz     30      +0.147 / +0.118  17.51     0.096%   1,137,295     28, 19
decorah_tmu            32      +1.911 / +0.081  63.70     0.071%   6,125,266     29, 20
decorah_tmu_166mhz     31      +0.449 / +0.081  77.51     0.089%   6,125,266     29, 20
decorah_tmu_2p         32      +1.578 / +0.113  65.61     0.094%   6,927,735     29, 19
decorah_tmu_2p_166mhz  32      +0.247 / +0.113  79.90     0.118%   6,927,735     29, 19
=====================  ======  ===============  ========  =======  ============  =======

Every figure equals the development runs dv05 (base) and dp03
(derivative), and each level's final DEF and scan chain report is
byte-identical to those runs' builds. The derivative's two runs pass the
record check against the figures that run dp03 recorded, and the die-area
goal (6,927,735 against at most 6,927,800 um2). The derivative's global
route again ended with no overflow (Metal2 demand 32,009 tracks, tightest
area 83%, ``build/decorah_tmu_2p/logs/grt.log``). The base's 166 MHz top
counts one check fewer, because the fault check does not apply to it.

Further figures of the same runs:

=========================================  ===================  ===================
Figure                                     ``decorah_tmu``,     ``decorah_tmu_2p``,
                                           7.5 / 6.0 ns         7.5 / 6.0 ns
=========================================  ===================  ===================
flat timing, setup ns                      +1.374 / +0.146      +1.040 / +0.146
flat timing, hold ns                       +0.037 / +0.037      +0.051 / +0.051
IR drop of both levels, of 3% shared       0.148% / 0.185%      0.171% / 0.213%
return stream Gb/s                         17.07 / 21.33        17.07 / 21.33
words dropped, 256-cycle stall and resume  2,071 / 2,071        0 / 0
words dropped, 40-cycle stall in capture   387 / 387            0 / 0
MBIST cycles, clean run                    10,257 / 10,257      10,257 / 10,257
=========================================  ===================  ===================

Both hand-off packages were written from this build, ``build/handoff``
for ``decorah_tmu`` and ``build/handoff_2p`` for ``decorah_tmu_2p``, 66
files each with the manifest naming release 2.1 and run rel07, and each
passed its 20 cases of broken inputs.

Mutant survivors
----------------

From the mutant check's notes. The survivors are those of runs dv05 and
dp03, and each is worked through in the design review (mutant survivors).

* ``tmu_channel`` at both grades: 10 (all, the whole enable
  ``capture_enable | taken_2 | taken_3 | taken_4 | taken_5`` held at 1 in
  ``pipeline_enable``), 37 (all, the table collar's ``enable_reg`` without
  reset) and 100 (control, ``chan_regs``' ``decode`` without reset).
* ``decorah_tmu`` at both grades: 19 (all, ``u_ch0``'s ``taken_5`` held at
  0 in ``pipeline_enable``). Control mutant 115 (``u_ch1``'s ``taken_5``
  held at 1) was set aside at both grades, so the control figure is 20 of
  20.
* ``decorah_tmu_2p`` at both grades: 19 (all, as on the base top) and 116
  (control, ``u_ch1``'s ``taken_5`` held at 1).

Survivor 10 of the partition stops the pipeline clock gate from ever
closing, as 115 and 116 do at the top. We applied it by hand to all four
partitions of the base top with the clock gating check's mutant test, on
commit 871e2eb's sources::

  make test-clock-gating CLOCK_GATING_TOP=decorah_tmu \
    "CLOCK_GATING_MUTANT=/assign pipeline_enable =/s/capture_enable | taken_2 | taken_3 | taken_4 | taken_5/1'b1/"

  clock gating mutant on decorah_tmu: the check failed in all 4 partitions, the bench passed
    CLOCK GATING FAIL decorah_tmu_tb.dut.u_ch0.u_filter.u_gate at clk edge 56 (416.250 ns): expected enable 0 and clock stopped, seen enable 1 and clock running

Survivor 19 stays a survivor of the clock gating check too (run dv04).

The same-edge collision rule
----------------------------

The two-port models' assertion on a same-edge access to one address from
both ports fired in no bench run of any configuration, on the RTL or the
netlists. Each ``backpressure`` run printed ``ready toggling: occupancy 0
1, 1 1, 255 1, 256 1, 0 collisions`` (203 such lines across the six
configurations' runs, mutant runs included). The assertion fired only in
the partition's mutant runs 20 (``u_collar_fall.command_port_b``
inverted) and 21 (bit 0 of the fall histogram's port B address held at
0), both caught. In the derivative's final DEF both clock pins of each
lane's macro, and both BIST clock pins, sit on one net (``sram_clock_0``
to ``sram_clock_3``).

MBIST on the final netlist
--------------------------

``make mbist-lines`` copied each run's lines from the gate-level runs of
the four whole sign-off runs of the tops; each passed with the same lines
from all four starts (seed1, seed2, seed3, ones). In every one of the 14
and 16 stuck-bit runs ``MBIST_FAIL`` equals the expected single bit, and
``mbist_fail`` rises 4 edges after the first failing compare. The clean
run takes 10,257 cycles at both grades on both tops. The lines at 7.5 ns
differ from those at 6.0 ns only in absolute edge numbers and in the
lengths of some stuck-bit runs (10,256 cycles at 7.5 ns, 10,258 at 6.0 ns,
where the clean run takes 10,257 at both). We did not examine that one-cycle
difference; the limit is 20,000 cycles. The
derivative's lines equal run dp03's, which lists them. The base top at
6.0 ns (``build/mbist_lines/decorah_tmu_166mhz_full.txt``)::

  MBIST on the final netlist of decorah_tmu_166mhz_full, 14 macros, the same lines from starts seed1, seed2, seed3, ones

  clean run
    MBIST: done after 10257 cycles from the accepted start, mbist_fail 0
    MBIST_FAIL 0000, expected 0000
    FIGURE mbist_cycles 10257

  stuck bit 63 at 200 of u_buffer.u_ram_high.u_macro held at 0, MBIST_FAIL bit 13 (u_buffer.u_ram_high)
    MBIST: done after 10257 cycles from the accepted start, mbist_fail 1
    MBIST_FAIL 2000, expected 2000
    faulty read at edge 12610, 1171 after the start, compare at 12612, mbist_fail rose at 12616; compare to port 4, read to port 6, 5 faulty reads

  stuck bit 0 at 128 of u_buffer.u_ram_low.u_macro held at 1, MBIST_FAIL bit 12 (u_buffer.u_ram_low)
    MBIST: done after 10257 cycles from the accepted start, mbist_fail 1
    MBIST_FAIL 1000, expected 1000
    faulty read at edge 23227, 515 after the start, compare at 23229, mbist_fail rose at 23233; compare to port 4, read to port 6, 6 faulty reads

  stuck bit 47 at 64 of u_ch3.u_table.u_ram.u_macro held at 0, MBIST_FAIL bit 11 (u_ch3.u_table)
    MBIST: done after 10257 cycles from the accepted start, mbist_fail 1
    MBIST_FAIL 0800, expected 0800
    faulty read at edge 46159, 900 after the start, compare at 46161, mbist_fail rose at 46165; compare to port 4, read to port 6, 5 faulty reads

  stuck bit 9 at 31 of u_ch3.u_hist_fall.u_ram.u_macro held at 0, MBIST_FAIL bit 10 (u_ch3.u_hist_fall)
    MBIST: done after 10257 cycles from the accepted start, mbist_fail 1
    MBIST_FAIL 0400, expected 0400
    faulty read at edge 147553, 834 after the start, compare at 147555, mbist_fail rose at 147559; compare to port 4, read to port 6, 8 faulty reads

  stuck bit 21 at 170 of u_ch3.u_hist_rise.u_ram.u_macro held at 1, MBIST_FAIL bit 9 (u_ch3.u_hist_rise)
    MBIST: done after 10258 cycles from the accepted start, mbist_fail 1
    MBIST_FAIL 0200, expected 0200
    faulty read at edge 136046, 600 after the start, compare at 136048, mbist_fail rose at 136052; compare to port 4, read to port 6, 10 faulty reads

  stuck bit 24 at 1 of u_ch2.u_table.u_ram.u_macro held at 1, MBIST_FAIL bit 8 (u_ch2.u_table)
    MBIST: done after 10257 cycles from the accepted start, mbist_fail 1
    MBIST_FAIL 0100, expected 0100
    faulty read at edge 124434, 262 after the start, compare at 124436, mbist_fail rose at 124440; compare to port 4, read to port 6, 5 faulty reads

  stuck bit 13 at 77 of u_ch2.u_hist_fall.u_ram.u_macro held at 1, MBIST_FAIL bit 7 (u_ch2.u_hist_fall)
    MBIST: done after 10258 cycles from the accepted start, mbist_fail 1
    MBIST_FAIL 0080, expected 0080
    faulty read at edge 580, 414 after the start, compare at 582, mbist_fail rose at 586; compare to port 4, read to port 6, 12 faulty reads

  stuck bit 6 at 90 of u_ch2.u_hist_rise.u_ram.u_macro held at 0, MBIST_FAIL bit 6 (u_ch2.u_hist_rise)
    MBIST: done after 10257 cycles from the accepted start, mbist_fail 1
    MBIST_FAIL 0040, expected 0040
    faulty read at edge 113851, 952 after the start, compare at 113853, mbist_fail rose at 113857; compare to port 4, read to port 6, 8 faulty reads

  stuck bit 0 at 255 of u_ch1.u_table.u_ram.u_macro held at 0, MBIST_FAIL bit 5 (u_ch1.u_table)
    MBIST: done after 10258 cycles from the accepted start, mbist_fail 1
    MBIST_FAIL 0020, expected 0020
    faulty read at edge 102908, 1282 after the start, compare at 102910, mbist_fail rose at 102914; compare to port 4, read to port 6, 5 faulty reads

  stuck bit 30 at 254 of u_ch1.u_hist_fall.u_ram.u_macro held at 1, MBIST_FAIL bit 4 (u_ch1.u_hist_fall)
    MBIST: done after 10257 cycles from the accepted start, mbist_fail 1
    MBIST_FAIL 0010, expected 0010
    faulty read at edge 91120, 768 after the start, compare at 91122, mbist_fail rose at 91126; compare to port 4, read to port 6, 12 faulty reads

  stuck bit 31 at 255 of u_ch1.u_hist_rise.u_ram.u_macro held at 0, MBIST_FAIL bit 3 (u_ch1.u_hist_rise)
    MBIST: done after 10258 cycles from the accepted start, mbist_fail 1
    MBIST_FAIL 0008, expected 0008
    faulty read at edge 35268, 1282 after the start, compare at 35270, mbist_fail rose at 35274; compare to port 4, read to port 6, 8 faulty reads

  stuck bit 40 at 3 of u_ch0.u_table.u_ram.u_macro held at 1, MBIST_FAIL bit 2 (u_ch0.u_table)
    MBIST: done after 10257 cycles from the accepted start, mbist_fail 1
    MBIST_FAIL 0004, expected 0004
    faulty read at edge 56798, 266 after the start, compare at 56800, mbist_fail rose at 56804; compare to port 4, read to port 6, 5 faulty reads

  stuck bit 17 at 129 of u_ch0.u_hist_fall.u_ram.u_macro held at 0, MBIST_FAIL bit 1 (u_ch0.u_hist_fall)
    MBIST: done after 10257 cycles from the accepted start, mbist_fail 1
    MBIST_FAIL 0002, expected 0002
    faulty read at edge 80109, 1030 after the start, compare at 80111, mbist_fail rose at 80115; compare to port 4, read to port 6, 8 faulty reads

  stuck bit 0 at 0 of u_ch0.u_hist_rise.u_ram.u_macro held at 1, MBIST_FAIL bit 0 (u_ch0.u_hist_rise)
    MBIST: done after 10258 cycles from the accepted start, mbist_fail 1
    MBIST_FAIL 0001, expected 0001
    faulty read at edge 68066, 260 after the start, compare at 68068, mbist_fail rose at 68072; compare to port 4, read to port 6, 12 faulty reads

What was not run
----------------

* The release bars judged the same build as the whole runs; they were not
  rebuilt between the two.
* The clock gating check runs on the RTL at 7.5 ns only (run dv04).
* The MBIST stuck-bit runs force one stuck bit per macro; no other fault
  kind was simulated.

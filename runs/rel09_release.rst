rel09: release 2.2.1, the top's TopMetal2 straps inside TM2.bR
==============================================================

Release 2.2 broke the kit's recommended rule TM2.bR at the base top: 70
markers, one at the 3.0 um gap of every ``VDD`` and ``VSS`` pair of
TopMetal2 straps, at x = 2143.44 um and y = 18.90, 38.90, 58.90 um and on
up the die. The straps were 6.0 um wide, and beside a TopMetal2 line wider
than 5.0 um the kit asks 5.0 um of space over any run of more than 50 um.
The sign-off command's DRC passed, because the kit's own TM2.bR, which it
runs, finds nothing with KLayout 0.30: it measures the separation between
TopMetal2 and the layer's own wide part, and on a two-line layout (6.0 um
lines 3.0 um apart over 200 um) it gives no marker. At a 20 um pitch a pair
of straps wider than 5.0 um can't keep 5.0 um on both sides, so the straps
are now 4.8 um wide (81a2cd3) with the same 3.0 um gap and pitch, and
12.2 um between pairs. Only the power grid script changed: the base top's
wire length equals rel08's to the record's six digits, the derivative's
differs by 30 um of 1.207 m, and every slack moved by less than 0.001 ns.

The rule now runs from a deck of the project's,
``signoff/rules/topmetal2.drc``, which the sign-off command's drc runs at
every level (``own/topmetal2``). ``make test-drc-rules`` runs it on seven
small layouts, three of which break the rule, in CI and in ``make
signoff``. On this run's base top with each strap drawn 6.0 um wide again
away from its pair's gap, which gives release 2.2's TopMetal2, the deck
gives the 70 markers at the same places; on the top as built it gives
none. With the space cut to 2.0 um in a copy of the deck, its test misses
three of the seven cases.

The same release adds a bench case. A fault in ``ring_node`` that loads the
held address from ``frame_fields[46:32]``, losing bit 15, passed every
bench run of release 2.2. The ``ring`` run now reads, on every node and for
each of the 16 address bits, a register and the unmapped address one bit
away from it (317bb63). With the fault it fails with five errors, one on
each node ("address bits: node 0 READ 8000 answered OK, expected ERROR");
without it, it passes at both tops. The RTL did not change.

We ran ``SIGNOFF_RECORD=1 make release RUN=rel09 RELEASE=2.2.1
NUM_CORES=8 SIGNOFF_CORES=14`` in a clean clone of commit d918eca with an
empty build folder. It rebuilt the three levels, ran the whole sign-off of
all six configurations with the figures recorded as the new baseline
(``runs/signoff.csv``), the project's own scripts, the release bars of all
six configurations against that baseline, both tops' hand-off packages with
their cases, and the worst paths.

Every step of ``make signoff`` and ``make signoff-2p`` passed. The whole
runs recorded their figures, so their record check is not applicable and
they count one check fewer (29, 31, 29, 30, 31 and 31) than the release
bars.

Steps
-----

From ``build/signoff_all/summary.txt`` and ``build/signoff_2p/summary.txt``
(long lines cut)::

  build_tmu_channel            pass    128 s  doc picture: doc/images/tmu_channel.png, 163639 bytes
  build_decorah_tmu            pass    170 s  doc picture: doc/images/decorah_tmu.png, 41164 bytes
  signoff_tmu_channel          pass   1253 s  SIGNOFF PASS tmu_channel: 29 passed; not applicable: fro
  signoff_decorah_tmu          pass   1757 s  SIGNOFF PASS decorah_tmu: 31 passed; not applicable: fro
  signoff_tmu_channel_166mhz   pass    880 s  SIGNOFF PASS tmu_channel_166mhz: 29 passed; not applicab
  signoff_decorah_tmu_166mhz   pass   1462 s  SIGNOFF PASS decorah_tmu_166mhz: 30 passed; not applicab
  scan_shift_tmu_channel       pass      6 s  SCAN SHIFT tmu_channel: PASS
  scan_shift_decorah_tmu       pass     12 s  SCAN SHIFT decorah_tmu: PASS
  reset_x                      pass      8 s  RESET X: PASS
  reset_x_166mhz               pass      7 s  RESET X: PASS
  bench_sweep                  pass   1581 s  BENCH SWEEP: PASS
  clock_gating                 pass     27 s  CLOCK GATING decorah_tmu: PASS 4 runs (latency timing_se
  floorplan_tmu_channel        pass      1 s  FLOORPLAN CHECKS tmu_channel: PASS
  floorplan_decorah_tmu        pass      1 s  FLOORPLAN CHECKS decorah_tmu: PASS
  flat_timing                  pass     33 s  FLAT TIMING PASS
  flat_timing_166mhz           pass     34 s  FLAT TIMING PASS
  ir_share                     pass      2 s  IR SHARE: PASS, 0.141% for both levels against 3.0%
  ir_share_166mhz              pass      1 s  IR SHARE: PASS, 0.175% for both levels against 3.0%
  mbist_lines                  pass      1 s  MBIST LINES PASS: decorah_tmu_full, clean run and 14 stu
  mbist_lines_166mhz           pass      1 s  MBIST LINES PASS: decorah_tmu_166mhz_full, clean run and
  equiv_partition              pass      5 s  check: tmu_channel exit 0 in 2860 ms, log /var/cache/dec
  equiv_top                    pass      3 s  check: decorah_tmu exit 0 in 784 ms, log /var/cache/deco
  equiv_release_2_1            pass      5 s  check: decorah_tmu exit 0 in 1011 ms, log /var/cache/dec
  test_equiv_release_2_1       pass     18 s  mutant decorah_tmu: found
  test_checks                  pass     57 s  28 passed, 0 failed (cases of tmu_channel decorah_tmu)
  test_scan_shift              pass     30 s  TEST SCAN SHIFT: PASS, 7 of 7 cases as expected
  test_reset_x                 pass      6 s  TEST RESET X: PASS, 5 of 5 cases as expected
  test_flat_timing             pass     40 s  FLAT TIMING TESTS: 13 passed, 0 failed
  test_ir_share                pass      2 s  6 passed, 0 failed
  test_clock_gating            pass     10 s    CLOCK GATING FAIL decorah_tmu_tb.dut.u_ch0.u_filter.u_
  test_mbist_lines             pass      2 s  8 passed, 0 failed
  test_drc_rules               pass     29 s  7 passed, 0 failed
  SIGN-OFF STEPS: all passed
  build_tmu_channel            pass      5 s  
  build_decorah_tmu_2p         pass    286 s  doc picture: doc/images/decorah_tmu_2p.png, 47345 bytes
  signoff_decorah_tmu_2p       pass   4715 s  SIGNOFF PASS decorah_tmu_2p: 31 passed; not applicable: 
  signoff_decorah_tmu_2p_166mhz pass   3867 s  SIGNOFF PASS decorah_tmu_2p_166mhz: 31 passed; not appl
  scan_shift_decorah_tmu_2p    pass     14 s  SCAN SHIFT decorah_tmu_2p: PASS
  reset_x_2p                   pass      8 s  RESET X: PASS
  reset_x_2p_166mhz            pass      9 s  RESET X: PASS
  floorplan_decorah_tmu_2p     pass      1 s  FLOORPLAN CHECKS decorah_tmu_2p: PASS
  clock_gating_2p              pass     24 s  CLOCK GATING decorah_tmu_2p: PASS 4 runs (latency timing
  flat_timing_2p               pass     33 s  FLAT TIMING PASS
  flat_timing_2p_166mhz        pass     34 s  FLAT TIMING PASS
  ir_share_2p                  pass      1 s  IR SHARE: PASS, 0.215% for both levels against 3.0%
  ir_share_2p_166mhz           pass      2 s  IR SHARE: PASS, 0.268% for both levels against 3.0%
  mbist_lines_2p               pass      1 s  MBIST LINES PASS: decorah_tmu_2p_full, clean run and 16 
  mbist_lines_2p_166mhz        pass      1 s  MBIST LINES PASS: decorah_tmu_2p_166mhz_full, clean run 
  equiv_top_2p                 pass      3 s  check: decorah_tmu_2p exit 0 in 987 ms, log /var/cache/d
  test_clock_gating_2p         pass      7 s    CLOCK GATING FAIL decorah_tmu_tb.dut.u_ch0.u_filter.u_
  test_checks_2p               pass      4 s  2 passed, 0 failed (cases of decorah_tmu_2p)
  SIGN-OFF STEPS 2P: all passed

Release bars and hand-off
-------------------------

The release bars ran one after another on the same build. When this record
was written three had passed and the base top's bar at 6.0 ns was running;
the derivative's two had not started. From ``build/release/summary.txt``::

  make_signoff                 pass   7573 s  SIGN-OFF STEPS: all passed
  make_signoff_2p              pass   9016 s  SIGN-OFF STEPS 2P: all passed
  release_tmu_channel          pass    696 s  SIGNOFF PASS tmu_channel: 30 passed
  release_decorah_tmu          pass   1865 s  SIGNOFF PASS decorah_tmu: 32 passed
  release_tmu_channel_166mhz   pass    788 s  SIGNOFF PASS tmu_channel_166mhz: 30 passed

The hand-off steps come after the six bars, so we ran them by hand on the
same build while the bars ran (``make handoff RUN=rel09 RELEASE=2.2.1``,
then ``make test-handoff``, for each top)::

  handoff decorah_tmu          HANDOFF PASS
  test_handoff decorah_tmu     HANDOFF CASES decorah_tmu: 20 passed, 0 failed
  handoff decorah_tmu_2p       HANDOFF PASS

The derivative's hand-off cases were running at the same time. The
release's own summary line and the worst paths were not reached before
this landed.

The whole runs' sign-off is the project's sign-off, and it passed at every
level; the release is tagged only after the remaining bars pass.

Figures
-------

From each whole run's ``report.json``. Mutants are those caught of 30
drawn over all modules and of 20 drawn from control logic. The IR drop is
the one figure that moved by more than rounding against rel08.

=====================  ===============  ========  =================  ============  =======
Configuration          Setup / hold ns  Power mW  IR drop (rel08)    Die area um2  Mutants
=====================  ===============  ========  =================  ============  =======
tmu_channel            +1.698 / +0.115  14.17     0.082% (0.082%)    1,137,295     28, 20
tmu_channel_166mhz     +0.198 / +0.115  17.27     0.103% (0.103%)    1,137,295     28, 20
decorah_tmu            +1.322 / +0.102  62.91     0.058% (0.057%)    6,125,266     29, 19
decorah_tmu_166mhz     +0.151 / +0.102  76.53     0.072% (0.071%)    6,125,266     29, 19
decorah_tmu_2p         +1.608 / +0.087  64.79     0.133% (0.132%)    6,927,735     29, 19
decorah_tmu_2p_166mhz  +0.108 / +0.087  78.88     0.165% (0.164%)    6,927,735     29, 19
=====================  ===============  ========  =================  ============  =======

=========================================  ===================  ===================
Figure                                     ``decorah_tmu``,     ``decorah_tmu_2p``,
                                           7.5 / 6.0 ns         7.5 / 6.0 ns
=========================================  ===================  ===================
flat timing, setup ns                      +0.682 / +0.137      +1.477 / +0.113
flat timing, hold ns                       +0.018 / +0.018      +0.087 / +0.087
IR drop of both levels, of 3% shared       0.141% / 0.175%      0.215% / 0.268%
return stream Gb/s                         17.07 / 21.33        17.07 / 21.33
words dropped, 256-cycle stall and resume  2,071 / 2,071        0 / 0
words dropped, 40-cycle stall in capture   387 / 387            0 / 0
MBIST cycles, clean run                    10,257 / 10,257      10,257 / 10,257
=========================================  ===================  ===================

The DRC check of each whole run lists the project's deck beside the kit's
(``decorah_tmu_full``)::

  own/topmetal2  pass  1 rules ran
  deck           pass  ran 862 KLayout rules; markers in .../signoff/decorah_tmu_full/drc

Global route ends as in rel08: no overflow in the partition and in the
derivative's top, and 3 tracks over on Metal2 at the base top; detailed
routing is clean at every level.

The deck on release 2.2's TopMetal2, drawn back onto this run's base top
(each strap 6.0 um wide, its edge at the pair's gap kept), gives the
markers of the report that found the fault. The straps were widened with
KLayout's Python module, for each 4.8 um strap box or path of the final
GDS: the lower strap of a pair to ``(left, top - 6.0, right, top)``, the
upper one to ``(left, bottom, right, bottom + 6.0)``::

  70 markers, TM2.bR, at x = 2143.44 um, gaps from y = 17.40 to 20.40 um,
  37.40 to 40.40 um, 57.40 to 60.40 um and 67 more; 0 on the top as built

Not checked
-----------

The kit's TM2.bR was not mended or reported upstream; the project's deck
stands in for it. Density was not checked, as in every earlier run.

Correction (run rel10): the kit's TM2.bR does mark a wide TopMetal2 line
beside a narrow one; what it misses is two lines that are both wider than
5.0 um, which the straps were. The same construction misses two wide lines
in M1.e, M1.f, Mn.e and Mn.f, and the project's deck now checks all of
these rules (runs/rel10_release.rst).

rel10: release 2.2.1, the space beside wide lines in the sign-off DRC
=====================================================================

The kit's deck writes M1.e, M1.f, M2.e to M5.e, M2.f to M5.f and TM2.bR
(SG13G2 rule deck, sections 5.16, 5.17 and 5.25) as the separation between
a metal layer and its own wide part. With KLayout 0.30 each of two lines
that are both wider than the rule's width shields the other's wide part, so
that separation marks a wide line beside a narrow one and nothing between
two wide lines: two 1.0 um Metal2 lines 0.22 um apart over 20 um give no
M2.e marker, and the same check made transparent gives two. The deck of
run rel09 covered TM2.bR alone and measured from whole lines.

The project's deck is now ``signoff/rules/wide_space.drc`` (82e3ba0). For
each of the eleven rules it checks the wide part of the layer against
itself, which marks two wide lines, and against the layer's narrow parts,
which marks a wide line beside a narrow one. Both measure from the wide
part, as the rules do, so a narrow wire joined to a wide shape keeps the
plain space. The sign-off command's drc runs it at every level
(``own/wide_space``).

``make test-drc-rules`` draws 77 cases, seven for each rule, into one
layout and runs the deck once:

==========================  ====================================================  =======
Case                        Layout                                                Markers
==========================  ====================================================  =======
``pair_close``              two wide lines closer than the space, along x         1
``pair_close_across``       the same along y                                      1
``wide_beside_narrow``      a wide line and a line of the layer's minimum width   1
``pair_at_space``           two wide lines at the space                           0
``pair_at_width``           two lines exactly as wide as the rule's width         0
``run_at_length``           two wide lines closer than the space over a run       0
                            equal to the rule's length
``narrow_wire_joined``      a narrow wire joined to a wide shape, and another     0
                            wire beside its narrow part at the plain space
==========================  ====================================================  =======

The wide lines are 1.0 um for M1.e and Mn.e, 12.0 um for M1.f and Mn.f and
6.0 um for TM2.bR. Seen to fail on copies of the deck:

======================================================  ===================
Deck                                                    Result
======================================================  ===================
as committed                                            77 passed, 0 failed
the kit's construction (the layer against its wide      55 passed, 22 failed
part)                                                   (every close pair)
measured from whole lines, as the deck of rel09 did     66 passed, 11 failed
                                                        (every joined wire)
a deck that stops with an error                         no readable report
no deck                                                 no deck
======================================================  ===================

Before the run the deck was run on the final GDS of each level of run
rel09, the SRAM macros' own layout included (deep mode, one thread): no
marker at ``tmu_channel`` (2 min), ``decorah_tmu`` (3.5 min) or
``decorah_tmu_2p`` (3.5 min). No layout change was needed, so this run is
the sign-off of all six configurations with the deck in it.

The run is ``SIGNOFF_RECORD=1 make release RUN=rel10 RELEASE=2.2.1
NUM_CORES=8 SIGNOFF_CORES=14`` in a clean clone of commit 82e3ba0 with an
empty build folder. It rebuilt the three levels; their final netlists and
DEFs are those of rel09, line for line but the date.

It ran the whole sign-off of all six configurations with the figures
recorded, the project's own scripts, and then the release bars one after
another on the same build. Every step of ``make signoff`` and ``make
signoff-2p`` passed, ``test_drc_rules`` with the 77 cases included. The
whole runs recorded their figures, so their record check is not applicable
and they count one check fewer (29, 31, 29, 30, 31 and 31) than the release
bars. Each figure equals rel09's to the record's digits, and
``runs/signoff.csv`` was written again unchanged.

Steps
-----

From ``build/signoff_all/summary.txt`` and ``build/signoff_2p/summary.txt``
(long lines cut)::

  build_tmu_channel            pass    169 s  doc picture: doc/images/tmu_channel.png, 163639 bytes
  build_decorah_tmu            pass    245 s  doc picture: doc/images/decorah_tmu.png, 41164 bytes
  signoff_tmu_channel          pass   1227 s  SIGNOFF PASS tmu_channel: 29 passed; not applicable: fro
  signoff_decorah_tmu          pass   1973 s  SIGNOFF PASS decorah_tmu: 31 passed; not applicable: fro
  signoff_tmu_channel_166mhz   pass   1068 s  SIGNOFF PASS tmu_channel_166mhz: 29 passed; not applicab
  signoff_decorah_tmu_166mhz   pass   1539 s  SIGNOFF PASS decorah_tmu_166mhz: 30 passed; not applicab
  scan_shift_tmu_channel       pass      6 s  SCAN SHIFT tmu_channel: PASS
  scan_shift_decorah_tmu       pass     12 s  SCAN SHIFT decorah_tmu: PASS
  reset_x                      pass      8 s  RESET X: PASS
  reset_x_166mhz               pass      8 s  RESET X: PASS
  bench_sweep                  pass   1781 s  BENCH SWEEP: PASS
  clock_gating                 pass     21 s  CLOCK GATING decorah_tmu: PASS 4 runs (latency timing_se
  floorplan_tmu_channel        pass      1 s  FLOORPLAN CHECKS tmu_channel: PASS
  floorplan_decorah_tmu        pass      1 s  FLOORPLAN CHECKS decorah_tmu: PASS
  flat_timing                  pass     25 s  FLAT TIMING PASS
  flat_timing_166mhz           pass     24 s  FLAT TIMING PASS
  ir_share                     pass      2 s  IR SHARE: PASS, 0.141% for both levels against 3.0%
  ir_share_166mhz              pass      1 s  IR SHARE: PASS, 0.175% for both levels against 3.0%
  mbist_lines                  pass      0 s  MBIST LINES PASS: decorah_tmu_full, clean run and 14 stu
  mbist_lines_166mhz           pass      1 s  MBIST LINES PASS: decorah_tmu_166mhz_full, clean run and
  equiv_partition              pass      5 s  check: tmu_channel exit 0 in 2812 ms, log /var/cache/dec
  equiv_top                    pass      2 s  check: decorah_tmu exit 0 in 605 ms, log /var/cache/deco
  equiv_release_2_1            pass      4 s  check: decorah_tmu exit 0 in 634 ms, log /var/cache/deco
  test_equiv_release_2_1       pass     13 s  mutant decorah_tmu: found
  test_checks                  pass     36 s  28 passed, 0 failed (cases of tmu_channel decorah_tmu)
  test_scan_shift              pass     18 s  TEST SCAN SHIFT: PASS, 7 of 7 cases as expected
  test_reset_x                 pass      4 s  TEST RESET X: PASS, 5 of 5 cases as expected
  test_flat_timing             pass     26 s  FLAT TIMING TESTS: 13 passed, 0 failed
  test_ir_share                pass      1 s  6 passed, 0 failed
  test_clock_gating            pass      6 s    CLOCK GATING FAIL decorah_tmu_tb.dut.u_ch0.u_filter.u_
  test_mbist_lines             pass      1 s  8 passed, 0 failed
  test_drc_rules               pass      6 s  77 passed, 0 failed
  SIGN-OFF STEPS: all passed
  build_tmu_channel            pass      4 s
  build_decorah_tmu_2p         pass    249 s  doc picture: doc/images/decorah_tmu_2p.png, 47345 bytes
  signoff_decorah_tmu_2p       pass   2926 s  SIGNOFF PASS decorah_tmu_2p: 31 passed; not applicable:
  signoff_decorah_tmu_2p_166mhz pass   3081 s  SIGNOFF PASS decorah_tmu_2p_166mhz: 31 passed; not appl
  scan_shift_decorah_tmu_2p    pass     15 s  SCAN SHIFT decorah_tmu_2p: PASS
  reset_x_2p                   pass     10 s  RESET X: PASS
  reset_x_2p_166mhz            pass      9 s  RESET X: PASS
  floorplan_decorah_tmu_2p     pass      1 s  FLOORPLAN CHECKS decorah_tmu_2p: PASS
  clock_gating_2p              pass     33 s  CLOCK GATING decorah_tmu_2p: PASS 4 runs (latency timing
  flat_timing_2p               pass     34 s  FLAT TIMING PASS
  flat_timing_2p_166mhz        pass     32 s  FLAT TIMING PASS
  ir_share_2p                  pass      1 s  IR SHARE: PASS, 0.215% for both levels against 3.0%
  ir_share_2p_166mhz           pass      1 s  IR SHARE: PASS, 0.268% for both levels against 3.0%
  mbist_lines_2p               pass      1 s  MBIST LINES PASS: decorah_tmu_2p_full, clean run and 16
  mbist_lines_2p_166mhz        pass      1 s  MBIST LINES PASS: decorah_tmu_2p_166mhz_full, clean run
  equiv_top_2p                 pass      3 s  check: decorah_tmu_2p exit 0 in 910 ms, log /var/cache/d
  test_clock_gating_2p         pass      9 s    CLOCK GATING FAIL decorah_tmu_tb.dut.u_ch0.u_filter.u_
  test_checks_2p               pass      3 s  2 passed, 0 failed (cases of decorah_tmu_2p)
  SIGN-OFF STEPS 2P: all passed

Release bars and hand-off
-------------------------

The release bars ran one after another on the same build. When this record
was written three had passed, the base top's bar at 6.0 ns was running and
the derivative's two had not started. From ``build/release/summary.txt``
(long lines cut)::

  make_signoff                 pass   8237 s  SIGN-OFF STEPS: all passed
  make_signoff_2p              pass   6414 s  SIGN-OFF STEPS 2P: all passed
  release_tmu_channel          pass    712 s  SIGNOFF PASS tmu_channel: 30 passed; not applicable: fro
  release_decorah_tmu          pass   2004 s  SIGNOFF PASS decorah_tmu: 32 passed; not applicable: fro
  release_tmu_channel_166mhz   pass    798 s  SIGNOFF PASS tmu_channel_166mhz: 30 passed; not applicab

The hand-off steps come after the six bars, so they were run by hand on
the same build while the bars ran (``make handoff RUN=rel10 RELEASE=2.2.1``,
then ``make test-handoff``, each with ``HANDOFF_TOP=decorah_tmu_2p`` for
the derivative)::

  handoff decorah_tmu          HANDOFF PASS, 66 files in build/handoff
  test_handoff decorah_tmu     HANDOFF CASES decorah_tmu: 20 passed, 0 failed
  handoff decorah_tmu_2p       HANDOFF PASS, 66 files in build/handoff_2p
  test_handoff decorah_tmu_2p  HANDOFF CASES decorah_tmu_2p: 20 passed, 0 failed

The release's own summary line and the worst paths were not reached before
this landed. The whole runs' sign-off is the project's sign-off, and it
passed at every level with the deck in it; the release is tagged only after
the remaining bars pass.

Figures
-------

From each whole run's ``report.json``; every one equals rel09's. Mutants
are those caught of 30 drawn over all modules and of 20 drawn from control
logic.

=====================  ===============  ========  ========  ============  =======
Configuration          Setup / hold ns  Power mW  IR drop   Die area um2  Mutants
=====================  ===============  ========  ========  ============  =======
tmu_channel            +1.698 / +0.115  14.17     0.082%    1,137,295     28, 20
tmu_channel_166mhz     +0.198 / +0.115  17.27     0.103%    1,137,295     28, 20
decorah_tmu            +1.322 / +0.102  62.91     0.058%    6,125,266     29, 19
decorah_tmu_166mhz     +0.151 / +0.102  76.53     0.072%    6,125,266     29, 19
decorah_tmu_2p         +1.608 / +0.087  64.79     0.133%    6,927,735     29, 19
decorah_tmu_2p_166mhz  +0.108 / +0.087  78.88     0.165%    6,927,735     29, 19
=====================  ===============  ========  ========  ============  =======

The DRC check of every whole run lists the project's deck beside the kit's
(``decorah_tmu_full``)::

  own/wide_space  pass  11 rules ran
  deck            pass  ran 862 KLayout rules; markers in .../signoff/decorah_tmu_full/drc

Its report, ``drc/own0.lyrdb``, holds no marker at any of the six
configurations.

Not checked
-----------

The kit's deck was not mended or reported upstream; the project's deck
stands in for these rules. Density was not checked, as in every earlier
run.

dp03: the derivative's global route closed, and its flat timing at 7.5 ns
=========================================================================

Run dp02 signed off both derivative configurations but left 5 gcell edges
one track over on Metal2 at global route, and its flat setup at 7.5 ns
(+0.773 ns) lay well below both levels' own slack. This run finds the cause
of each, fixes the first and rebuilds the derivative's top, and gives the
whole sign-off of both configurations against the limits that now carry the
die-area goal.

Global route
------------

The congestion report of dp02 named 5 vertical edges: three in the centre
column between the inner macros, at (2260.8, 331.2) to (2296.8, 352.8) um,
and two at the south opening of the west channel, at (2044.8, 230.4) to
(2059.2, 237.6) um. The nets on them were the through word
(``u_buffer.through_data``), the captured read data and unnamed select
cells' nets. A count of the placed cells in 14.4 um bins showed the column
(81 um wide between the inner macros' keep-outs) packed to 60 to 104% in its
south 150 um, against a placement density of 55% elsewhere. Of the cells
there, 401 were ``nand2_1`` and ``o21ai_1`` pairs: the select in front of
the output stage's four entries (capture or through word for the first free
entry, through word for the second). The flow puts the output stage's
registers and the select behind ``ret_data`` into a region below the macros,
but this select, which feeds the entries' D pins, was free, and the placer
put it beside its inputs in the column. All three word buses then crossed
the column's south part: the through word and the read data into the
select, and the select's outputs out of it.

Fix: at the floorplan the derivative adds the combinational cone of the
entries' D pins, up to registers and macros, to the output stage's region
(``flow/top_output_select.tcl``, 1,211 cells). The base's flow is untouched.

====================================  =================  =================
Global route                          dp02               dp03
====================================  =================  =================
edges over capacity                   5 (Metal2)         0
extra iterations                      25                 3
tightest area, of what routing fills  99% at (2260.8,    83% at (2332.8,
                                      345.6)             561.6)
Metal2 demand, tracks                 34,961             32,009
wire length at global route           1,495,167 um       1,410,128 um
detailed route violations             0                  0
====================================  =================  =================

The placed spine before and after (crops of the flow's placed picture,
``build/decorah_tmu_2p/pictures/placed.png``, made with ImageMagick's
``convert -crop`` over x 1,800 to 2,780 um and y 0 to 1,000 um and resized):

.. image:: images/dp03_spine_placed_before.png
   :width: 45%
.. image:: images/dp03_spine_placed_after.png
   :width: 45%

One attempt was enough, so no other was made. The same layout came out at
4 and at 8 threads.

Flat timing at 7.5 ns
---------------------

The worst flat path at 7.5 ns is not a clocked path. It starts at the input
port ``rst_n`` and ends at the recovery check of ``u_ch3``'s core reset
synchronizer (``u_ch3/u_core_reset.stage2``, and ``stage1`` 0.3 ps behind),
in all three modes, in the path group of the ``set_max_delay`` on the
resets, and it crosses the partition boundary at ``u_ch3``'s ``rst_n`` pin.

The top's own worst path at 7.5 ns is the same path up to that pin: the top
bounds ``rst_n`` to its 3.5 ns share, ending at the edge diode beside the
partition pin. The partition bounds its part, from its pin to the
synchronizer, to its own 4.0 ns share. Flat timing reads only the top's
constraints, so it holds the whole path, top and partition together, to the
top's 3.5 ns (partition port budgets note, section Resets and static
inputs). The difference between the two figures is the partition's part:

==========================================  ==========  ==========
``rst_n`` to ``u_ch3``'s synchronizer       dp02        dp03
==========================================  ==========  ==========
top, port to the diode at the pin           2.183 ns    1.922 ns
partition's input buffer and wire           0.315 ns    0.310 ns
synchronizer's recovery time                0.229 ns    0.229 ns
bound                                       3.5 ns      3.5 ns
top's slack (sign-off)                      +1.317 ns   +1.578 ns
flat slack                                  +0.773 ns   +1.040 ns
==========================================  ==========  ==========

So the flat figure is below the top's by the partition's 0.54 ns, and below
the partition's because the partition's own check allows it 4.0 ns. No
budget is missing: the top holds its share to the pin, the partition its
share from it, and the flat run holds their sum to the smaller of the two,
which is stricter than the whole bound of one core period. We keep that
stricter check. The top's part is shorter in dp03 because the reset's
buffer tree lost its slow stage: in dp02 an ``inv_1`` drove 0.14 pF with a
0.73 ns slew, and in dp03 two ``inv_4`` stages take its place.

The worst clocked flat path across the boundary at 7.5 ns is the south
class (channel ports) at +1.867 ns. At 6.0 ns the flat worst is the top's
``ret_ready`` path at +0.146 ns, as in release 2.0.

The base's top has the same structure: its flat setup at 7.5 ns is +1.374
ns, on ``ring_rst_n`` to ``u_ch3``'s ring synchronizer, against the top's
+1.911 ns (run dv05).

Whole sign-off
--------------

``SIGNOFF_RECORD=1 make signoff-2p NUM_CORES=8 SIGNOFF_CORES=14`` on commit
edd1817 (with the fix above; only documents were changed in the tree), after
the base's ``make signoff`` (run dv05). The derivative's views were then
built by hand for the hand-off (``make LEVEL=decorah_tmu_2p views``), a stage
that ``make signoff-2p`` did not yet build and now does. A first run without ``SIGNOFF_RECORD`` failed only the record
check of ``decorah_tmu_2p``, since the new layout moved two figures beyond
their tolerance of dp02's baseline::

  FAIL  record       23 of 25 items passed, 0 s
          fail setup_slack_ns: 1.5784, recorded as 1.3173 (within 0.15)
          fail wire_length_um: 1.2015e+06, recorded as 1.2597e+06 (within 2.52e+04)

That run was stopped, and the run with ``SIGNOFF_RECORD=1`` wrote the new
layout's figures as the baseline::

  signoff_decorah_tmu_2p        pass   1531 s  SIGNOFF PASS decorah_tmu_2p: 31 passed; not applicable: frozen, rebuilt, record
  signoff_decorah_tmu_2p_166mhz pass   1562 s  SIGNOFF PASS decorah_tmu_2p_166mhz: 31 passed; not applicable: frozen, rebuilt, record
  scan_shift_decorah_tmu_2p     pass      6 s  SCAN SHIFT decorah_tmu_2p: PASS
  floorplan_decorah_tmu_2p      pass      0 s  FLOORPLAN CHECKS decorah_tmu_2p: PASS
  clock_gating_2p               pass     10 s  CLOCK GATING decorah_tmu_2p: PASS 4 runs (latency timing_sets resets mbist) x 4 partitions
  flat_timing_2p                pass     15 s  FLAT TIMING PASS
  flat_timing_2p_166mhz         pass     15 s  FLAT TIMING PASS
  ir_share_2p                   pass      1 s  IR SHARE: PASS, 0.171% for both levels against 3.0%
  ir_share_2p_166mhz            pass      1 s  IR SHARE: PASS, 0.213% for both levels against 3.0%
  mbist_lines_2p                pass      0 s  MBIST LINES PASS: decorah_tmu_2p_full, clean run and 16 stuck-bit runs from 4 starts
  mbist_lines_2p_166mhz         pass      1 s  MBIST LINES PASS: decorah_tmu_2p_166mhz_full, clean run and 16 stuck-bit runs from 4 starts
  equiv_top_2p                  pass      1 s  check: decorah_tmu_2p exit 0 in 399 ms
  test_clock_gating_2p          pass      4 s  CLOCK GATING FAIL decorah_tmu_tb.dut.u_ch0.u_filter.u_gate at clk edge 56 (416.250 ns): ...
  test_checks_2p                pass      2 s  2 passed, 0 failed (cases of decorah_tmu_2p)
  SIGN-OFF STEPS 2P: all passed

The goals check passed with the die-area goal that the limits files now
hold: ``die_area_um2 | 6.9277e+06 (at most 6.9278e+06)``.

==================================  ========================  ========================
Figure                              ``decorah_tmu_2p``        ``decorah_tmu_2p_166mhz``
==================================  ========================  ========================
checks passed                       31                        31
setup slack, slow corner            +1.578 ns (dp02 +1.317)   +0.247 ns (dp02 +0.251)
hold slack                          +0.113 ns (dp02 +0.091)   +0.113 ns (dp02 +0.091)
flat timing, setup / hold           +1.040 / +0.051 ns        +0.146 / +0.051 ns
die area, goal at most 6,927,800    6,927,735 um2             6,927,735 um2
power, workload                     65.61 mW (57.51 in        79.90 mW (70.11 in
                                    the macros)               the macros)
static IR drop at the top           0.094% (1.13 mV)          0.118% (1.41 mV)
IR share with the partition         0.171%                    0.213%
words dropped, stall and resume     0                         0
return stream                       17.07 Gb/s                21.33 Gb/s
MBIST, 16 macros                    10,257 cycles             10,257 cycles
mutants, all and control            29 of 30, 19 of 20        29 of 30, 19 of 20
cell area                           176,588 um2               176,588 um2
==================================  ========================  ========================

Mutant survivors are the two ``taken_5`` mutants, 19 and 116, as in dp02.
The clock gating check of run dv04 catches 116 outside the sign-off bench;
19 survives both (run dv04 gives the reason).

MBIST on the final netlist
--------------------------

``make mbist-lines`` copied the lines of the ``mbist`` and ``mbist_stuck``
runs of the gate-level simulations on the final netlist from both
configurations' sign-off runs; the four start states gave the same lines.
At 6.0 ns (``build/mbist_lines/decorah_tmu_2p_166mhz_full.txt``)::

  clean run
    MBIST: done after 10257 cycles from the accepted start, mbist_fail 0
    MBIST_FAIL 0000, expected 0000

  stuck bit 31 at 200 of u_buffer.u_lane3.u_macro held at 0, MBIST_FAIL bit 15 (u_buffer.u_lane3)
    MBIST: done after 10257 cycles from the accepted start, mbist_fail 1
    MBIST_FAIL 8000, expected 8000
    faulty read at edge 12382, 1171 after the start, compare at 12384, mbist_fail rose at 12388; ...
  stuck bit 5 at 255 of u_buffer.u_lane2.u_macro held at 0, MBIST_FAIL bit 14 (u_buffer.u_lane2)
    MBIST_FAIL 4000, expected 4000
  stuck bit 16 at 77 of u_buffer.u_lane1.u_macro held at 1, MBIST_FAIL bit 13 (u_buffer.u_lane1)
    MBIST_FAIL 2000, expected 2000
  stuck bit 0 at 128 of u_buffer.u_lane0.u_macro held at 1, MBIST_FAIL bit 12 (u_buffer.u_lane0)
    MBIST_FAIL 1000, expected 1000

Each of the 16 runs flagged its own macro's bit alone, with ``mbist_fail``
rising four edges after the first failing compare. Release 2.1's run
copies the whole records of both tops at both grades.

Hand-off
--------

``make handoff HANDOFF_TOP=decorah_tmu_2p RUN=dp03`` wrote the derivative's
package into ``build/handoff_2p`` (66 files: GDS, DEF, LEF, Liberty at three
corners, netlist and SPEF at two corners of both levels, SDC per mode at
both grades, pin orders, the flat timing reports, both levels' sign-off
reports at both grades and pictures, the budgets note and the manifest). It
first stopped on the top's four missing views, which ``make signoff-2p`` did
not build then::

  handoff: view decorah_tmu_2p.lef is missing or empty (build/decorah_tmu_2p/views/decorah_tmu_2p.lef)
  ...
  HANDOFF FAIL

With the views built it passed, and each SDC written from sign-off's timer
gave sign-off's clocks and worst slacks, for example::

  HANDOFF SDC decorah_tmu_2p mbist: PASS (2 clocks, worst setup 0.2468 ns, hold 0.3508 ns, as at sign-off)
  HANDOFF PASS

``make test-handoff HANDOFF_TOP=decorah_tmu_2p`` ran the hand-off's 20
cases on the derivative's build: ``HANDOFF CASES decorah_tmu_2p: 20 passed,
0 failed``.

Release bars
------------

The sign-off command's release bars ran on the same build, one whole run at
a time (``signoff run signoff/decorah_tmu_2p.toml --release`` and the same
for ``decorah_tmu_2p_166mhz``), the derivative's first ``--release`` runs.
Both passed, and the record check, now against this run's baseline, passed
as well::

  SIGNOFF PASS decorah_tmu_2p: 32 passed; not applicable: frozen, rebuilt
  SIGNOFF PASS decorah_tmu_2p_166mhz: 32 passed; not applicable: frozen, rebuilt

Not checked
-----------

* The base's layouts were not rebuilt in this session; they are run dv03's.
* This is a development run on a build folder that was not empty; the
  release run starts from an empty one. After this run the top floorplan's
  two cone walks became one procedure; both tops' final DEFs came out
  byte-identical, and the sign-off runs were not repeated.

rel02: release 1.0, one uninterrupted run from a clean checkout
===============================================================

We cloned commit 868560c into a fresh folder beside the specification's
lock, with an empty build folder, and ran ``make release RUN=rel02
NUM_CORES=8 SIGNOFF_CORES=12`` once. It ran ``make signoff`` (both levels
rebuilt to GDS and views with their ECOs, the sign-off command on the
partition and then on the top, and every own script), then the release bars
of both levels on the same build, the hand-off package and its tests, and
the worst-path listing. Nothing was fixed or repeated in between. Every
step passed.

Steps
-----

==========================  =======  ======  ===================================================
Step                        Outcome  Time s  Last line
==========================  =======  ======  ===================================================
build tmu_channel           pass        102  synthesis to GDS, views and picture
build decorah_tmu           pass        113  synthesis to merged GDS, views and picture
signoff tmu_channel         pass        577  SIGNOFF PASS tmu_channel: 30 passed
signoff decorah_tmu         pass        920  SIGNOFF PASS decorah_tmu: 31 passed
scan shift, both levels     pass          9  6 partition chains, 30 chains from the top's pins
four-state reset check      pass          5  RESET X: PASS
floorplan and scan targets  pass          1  FLOORPLAN CHECKS: PASS at both levels
flat timing                 pass         17  FLAT TIMING PASS
IR share                    pass          1  0.168% for both levels against 3.0%
equivalence, both levels    pass          4  partition global placement netlist, top synthesis
tests of the own checks     pass         75  28, 7, 5, 13 and 6 cases as expected
release bars tmu_channel    pass        391  SIGNOFF PASS tmu_channel: 30 passed (--release)
release bars decorah_tmu    pass        803  SIGNOFF PASS decorah_tmu: 31 passed (--release)
hand-off                    pass         86  HANDOFF PASS, 38 views in the manifest
hand-off tests              pass        154  19 cases as expected
worst paths                 pass          1  listed below
==========================  =======  ======  ===================================================

``make signoff`` took 1,824 s and the whole run about 55 minutes. The
verdict lines::

  SIGNOFF PASS tmu_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS decorah_tmu: 31 passed; not applicable: frozen, rebuilt, faults

The build rewrote the two committed layout pictures (doc/images), so the
manifest records the tree as changed in those two files; they are committed
from this run.

Figures and goals
-----------------

==================================  =====================  =====================
Figure                              tmu_channel            decorah_tmu
==================================  =====================  =====================
setup slack, slow corner, ns        +1.091                 +0.703
hold slack, worst corner, ns        +0.123 (fast)          +0.103 (fast)
power, workload, mW                 14.4                   65.1
static IR drop, worst rail          0.078% (VDD)           0.090%
clock skew at registers, ns         0.263                  0.194
synthesized cells                   14,802                 4,949
cells without buffers and ties      13,807                 4,611 (59,839 all)
die area, um2                       1,137,295              6,125,266
die area goal, um2                  at most 1,137,300      at most 6,125,300
mutants caught, all                 28 of 30               29 of 30
mutants caught, control             19 of 20               18 of 20
DRC and router markers              0                      0
==================================  =====================  =====================

The all-levels count is the sign-off command's own: four partitions of
13,807 cells and the top's 4,611, buffers and ties aside. With buffers, the
synthesized counts add to 4 x 14,802 + 4,949 = 64,157.

Bench goals at both levels: 17.067 Gb/s (at least 17), fail latency 7 (at
most 8), return latency 10 (at most 12), 256 cycles of backpressure without
loss, MBIST 10,257 cycles (at most 19,999), and 387 words dropped after a
stall with capture continuing (the listed miss R1). Flat timing across both
levels: setup +0.649 ns and hold +0.051 ns, all three modes at both corners;
through the partition boundary the worst are the south ports, +1.753 ns of
setup at the slow corner and +0.142 ns of hold at the fast one.

MBIST on the final netlist
--------------------------

The sign-off command's gate simulation ran the top's final netlist with the
four partitions' final netlists in it and the project's SRAM models
(tb/models: the single-port model behind both 1P macros and the two-port
model, each taking a forced stuck bit from tb/sram_fault_pkg.sv), from four
start states (three seeds and all ones). The run is started by a ring write
to node 0 with ``mbist_mode`` high::

  run mbist, clk period 7.500 ns
  MBIST: done after 10257 cycles from the accepted start, mbist_fail 0
  FIGURE mbist_cycles 10257

The bench then reads MBIST_FAIL over the ring and requires all 14 bits
clear. In the stuck-bit run each start state runs MBIST six times, each with
one bit forced in a different macro, and the bench requires MBIST_FAIL to
hold that macro's bit alone::

  stuck bit 13 at 77 of u_ch2.u_hist_fall.u_ram.u_macro held at 1
  MBIST: done after 10256 cycles from the accepted start, mbist_fail 1
  stuck bit 63 at 200 of u_buffer.u_ram_high.u_macro held at 0
  stuck bit 0 at 128 of u_buffer.u_ram_low.u_macro held at 1
  stuck bit 31 at 255 of u_ch1.u_hist_rise.u_ram.u_macro held at 0

All passed. The log shows the forced macro and ``mbist_fail``; the register's
value is compared by the bench but not printed, so the log does not list
every macro's bit. Runs rel03 and rel04 print it.

Corrections to this record: the hand-off holds 38 views and the manifest
(an earlier version gave 46), and each start state forces all six macros in
turn (an earlier version said one macro each).

Worst paths
-----------

From ``make worst-paths`` on this run's timing reports (slow corner for
setup, the fast corner binds hold; the cell delays include their input
wires). Clock skew is the capture clock's arrival less the launch clock's;
for a path from a port it counts from the reference register to which the
port's delay is tied.

====================  ======  ==============================================  ==================================================
Level, mode           Slack   Path                                            Where the delay goes
====================  ======  ==============================================  ==================================================
partition func setup  +1.091  ``u_hist_fall.newer_match`` to the fall bank's  21 cells, 11 of them buffers, 6.58 ns; skew -0.563
                              write port                                      (the SRAM clock is 0.5 ns early by design)
partition func setup  +1.303  the same, another bit                           20 cells, 10 buffers, 6.18 ns; skew -0.563
partition func setup  +1.390  ``u_hist_rise.newer_match`` to the rise bank    17 cells, 8 buffers, 6.04 ns; skew -0.585
partition func hold   +0.123  ``u_ring.access_write_data[17]`` to a lockup    2 cells, 0.13 ns; skew +0.041
                              latch (ring_clk)
partition shift       +3.450  ``ring_rst_n`` to its synchronizer; hold as     3 cells, 0.31 ns
                              in func
partition mbist       \-      as in func
top func setup        +0.703  ``ret_ready`` to ``u_output.ret_data[26]``      11 cells, 4 buffers, 2.15 ns; skew -0.196
top func setup        +0.706  ``ret_ready`` to ``u_output.ret_data[84]``      11 cells, 5 buffers, 2.20 ns
top func setup        +0.762  ``ret_ready`` to ``u_output.ret_data[55]``      13 cells, 6 buffers, 2.11 ns
top func hold         +0.103  ``u_output.skid_data[167]`` to ``[269]``        2 cells, 0.13 ns; skew +0.151
top shift             +2.289  ``rst_n`` to its port diode; hold as in func    4 cells, 1.19 ns
top mbist             \-      as in func
====================  ======  ==============================================  ==================================================

No SRAM access lies on a worst path: the read paths end at capture
registers at the pins. For more margin we would try next, in the partition,
the forwarding path from the bin compare into the write data, where half the
cells are buffers that repair strung along it (removing those chains and
placing the write history beside the fall bank's pins); at the top, the
``ret_ready`` enable tree, by cloning its first stage per quarter of the
output register.

Not run or open
---------------

- The partition's global route still ends one track over on one gcell edge
  (run pd16); detailed routing is clean.
- The MBIST log does not print the MBIST_FAIL value (see above).

rel04: release 1.0.1, one uninterrupted run from a clean checkout
=================================================================

Release 1.0.1 is release 1.0 with the MBIST record completed, on the same
layouts. Two changes to the top's testbench and one to the interface note
came after 868560c:

- After every MBIST run the bench prints the MBIST_FAIL register, with each
  of its 14 bits, the bit expected and the macro it belongs to (20640da).
- The stuck-bit run forces a bit in each of the 14 macros in turn, where
  release 1.0 forced six of them (8731d3b).
- The interface note gives the macro of each MBIST_FAIL bit.

We cloned commit 8731d3b into a fresh folder with an empty build folder and
ran ``make release RUN=rel04 NUM_CORES=8 SIGNOFF_CORES=12`` once (53 min 29 s).
Nothing was fixed or repeated in between, and every step passed.

Steps
-----

==========================  =======  ======  ===================================================
Step                        Outcome  Time s  Last line
==========================  =======  ======  ===================================================
build tmu_channel           pass         87  synthesis to GDS, views and picture
build decorah_tmu           pass         97  synthesis to merged GDS, views and picture
signoff tmu_channel         pass        538  SIGNOFF PASS tmu_channel: 30 passed
signoff decorah_tmu         pass        884  SIGNOFF PASS decorah_tmu: 31 passed
scan shift, both levels     pass         11  6 partition chains, 30 chains from the top's pins
four-state reset check      pass          4  RESET X: PASS
floorplan and scan targets  pass          1  FLOORPLAN CHECKS: PASS at both levels
flat timing                 pass         20  FLAT TIMING PASS
IR share                    pass          0  0.168% for both levels against 3.0%
equivalence, both levels    pass          4  partition global placement netlist, top synthesis
tests of the own checks     pass         63  28, 7, 5, 13 and 6 cases as expected
release bars tmu_channel    pass        457  SIGNOFF PASS tmu_channel: 30 passed (--release)
release bars decorah_tmu    pass        827  SIGNOFF PASS decorah_tmu: 31 passed (--release)
hand-off                    pass         81  HANDOFF PASS, 38 views in the manifest
hand-off tests              pass        132  19 cases as expected
worst paths                 pass          1  as in rel02
==========================  =======  ======  ===================================================

``make signoff`` took 1,711 s. The verdict lines::

  SIGNOFF PASS tmu_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS decorah_tmu: 31 passed; not applicable: frozen, rebuilt, faults

The layouts are those of release 1.0. Both final DEFs are byte-identical to
rel02's (sha256 61f116f3... for the partition, 1236b4b8... for the top), and
both GDS files differ from rel02's only in the dates of the library and its
structures (compared record by record with those dates left out). As in
rel02, the build rewrote the two committed layout pictures, so the manifest
records the tree as changed in those two files; they are committed from
this run.

Figures and goals
-----------------

Every figure equals rel02's and rel03's.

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
four partitions' final netlists in it, from four start states (three seeds
and all ones). The SRAMs were the project's models in tb/models: one
single-port model behind both 1P macros (256x48 and 256x64) and the two-port
model (256x32), each taking a forced stuck bit from tb/sram_fault_pkg.sv.
Each run is started by a ring write of 1 to MBIST_CTRL at node 0 with
``mbist_mode`` high, and the bench then reads MBIST_FAIL and MBIST_CYCLES
over the ring. The clean run (start state seed 1; the other three give the
same lines) runs MBIST twice, once before and once after a reset that cuts a
run::

  run mbist, clk period 7.500 ns
  MBIST: done after 10257 cycles from the accepted start, mbist_fail 0
  MBIST_FAIL 0000, expected 0000
    bit 13 0 (expected 0) u_buffer.u_ram_high
    bit 12 0 (expected 0) u_buffer.u_ram_low
    bit 11 0 (expected 0) u_ch3.u_table
    bit 10 0 (expected 0) u_ch3.u_hist_fall
    bit  9 0 (expected 0) u_ch3.u_hist_rise
    bit  8 0 (expected 0) u_ch2.u_table
    bit  7 0 (expected 0) u_ch2.u_hist_fall
    bit  6 0 (expected 0) u_ch2.u_hist_rise
    bit  5 0 (expected 0) u_ch1.u_table
    bit  4 0 (expected 0) u_ch1.u_hist_fall
    bit  3 0 (expected 0) u_ch1.u_hist_rise
    bit  2 0 (expected 0) u_ch0.u_table
    bit  1 0 (expected 0) u_ch0.u_hist_fall
    bit  0 0 (expected 0) u_ch0.u_hist_rise
  MBIST_CYCLES 10248
  MBIST: done after 10256 cycles from the accepted start, mbist_fail 0
  MBIST_FAIL 0000, expected 0000
  ...
  BENCH PASS

The bench counts 10,257 cycles from the clock edge that takes the start's
status byte; MBIST_CYCLES, counted by the sequencer itself, reads 10,248.
Both are under the specification's 20,000.

In the stuck-bit run each start state runs MBIST 14 times, each time with one
bit forced in a different macro's model, and then once more without a fault.
MBIST_FAIL must hold the forced macro's bit and no other, and ``mbist_fail``
must be high. From the start state seed 1, with the 14 bit lines after each
MBIST_FAIL line left out::

  stuck bit 13 at 77 of u_ch2.u_hist_fall.u_ram.u_macro held at 1, MBIST_FAIL bit 7 (u_ch2.u_hist_fall)
  MBIST: done after 10256 cycles from the accepted start, mbist_fail 1
  MBIST_FAIL 0080, expected 0080
  MBIST_CYCLES 10248
  stuck bit 63 at 200 of u_buffer.u_ram_high.u_macro held at 0, MBIST_FAIL bit 13 (u_buffer.u_ram_high)
  MBIST: done after 10257 cycles from the accepted start, mbist_fail 1
  MBIST_FAIL 2000, expected 2000
  MBIST_CYCLES 10248
  ...
  stuck bit 9 at 31 of u_ch3.u_hist_fall.u_ram.u_macro held at 0, MBIST_FAIL bit 10 (u_ch3.u_hist_fall)
  MBIST: done after 10257 cycles from the accepted start, mbist_fail 1
  MBIST_FAIL 0400, expected 0400
  MBIST_CYCLES 10248
  MBIST: done after 10257 cycles from the accepted start, mbist_fail 0
  MBIST_FAIL 0000, expected 0000
  MBIST_CYCLES 10248
  run mbist_stuck: 174442 clk cycles, 0 words transferred, 0 gap words
  BENCH PASS

==================  =======================  =============  ============
Forced macro        Stuck bit                MBIST_FAIL     Start states
==================  =======================  =============  ============
u_ch2 fall bank     bit 13 of word 77 at 1   0080 (bit 7)   4 of 4
u_buffer high half  bit 63 of word 200 at 0  2000 (bit 13)  4 of 4
u_buffer low half   bit 0 of word 128 at 1   1000 (bit 12)  4 of 4
u_ch1 rise bank     bit 31 of word 255 at 0  0008 (bit 3)   4 of 4
u_ch3 table         bit 47 of word 64 at 0   0800 (bit 11)  4 of 4
u_ch0 table         bit 40 of word 3 at 1    0004 (bit 2)   4 of 4
u_ch0 rise bank     bit 0 of word 0 at 1     0001 (bit 0)   4 of 4
u_ch0 fall bank     bit 17 of word 129 at 0  0002 (bit 1)   4 of 4
u_ch1 fall bank     bit 30 of word 254 at 1  0010 (bit 4)   4 of 4
u_ch1 table         bit 0 of word 255 at 0   0020 (bit 5)   4 of 4
u_ch2 rise bank     bit 6 of word 90 at 0    0040 (bit 6)   4 of 4
u_ch2 table         bit 24 of word 1 at 1    0100 (bit 8)   4 of 4
u_ch3 rise bank     bit 21 of word 170 at 1  0200 (bit 9)   4 of 4
u_ch3 fall bank     bit 9 of word 31 at 0    0400 (bit 10)  4 of 4
none                                         0000           4 of 4
==================  =======================  =============  ============

Every run ended between 10,256 and 10,257 bench cycles with MBIST_CYCLES at
10,248, fault or not. The four start states give 60 MBIST runs in this test
and 840 bit lines. The 56 that read 1 are each the forced macro's bit in a
failing run, and the 784 others read 0, so every macro's bit was seen set
alone and every bit clear. The same runs pass on the RTL and on the
synthesized netlist (the sign-off command's bench and gate simulation).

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
- Each macro is forced with one stuck bit at one address. Other fault kinds
  (coupling, address decoder, a fault seen only through port B) are not
  injected into the models.

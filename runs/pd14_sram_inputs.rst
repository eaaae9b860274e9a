pd14: slow edges at the SRAM inputs
===================================

The partition was rebuilt from an empty build folder on the RTL of commit
cba040e and later (pd13 had missed it). The clean build first stopped at
the tree::

  [ERROR ODB-0370] Attempt to disconnect term SCD of dont_touch instance u_table.entry\[44\]$_DFF_P_

A scan chain now began on an SRAM capture register, and the port buffer
script could not move that register's scan pin while it was under
dont_touch. The script lifts the hold for the move. The whole build then
took 79 s (synthesis 2 s, floorplan 3, global placement 4, placement 2,
tree 8, global route 4, detailed route 11, ECO 7, final 2, GDS 5, views 5).

The whole sign-off (SIGNOFF FAIL, 25 checks passed) now passed the bench on
all 12 runs, coverage, power and IR drop, and failed only the slew of one
SRAM write data pin, in every mode and corner::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_hist_fall.u_ram.u_macro/B_DIN[1] 0.8095 ns (at most 0.5952)
  fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_hist_fall.u_ram.u_macro/B_DIN[1] 0.4852 ns (at most 0.38)

The pin is driven by a buf_4 at (58, 675), 310 um south of the fall bank,
through 0.23 pF of wire. The flow's own timer read 0.56 ns there, so the
ECO's slew repair, even with its 20% margin and a second pass after hold
repair, saw nothing to mend. The ECO now puts a buffer beside every SRAM
input whose driver stands over 250 um away, or whose slew passes 0.35 ns
(pd15).

===============================  ============  ============
Figure                           pd14          pd15
===============================  ============  ============
SRAM inputs buffered by the ECO  0             54
B_DIN[1] slew at sign-off        0.81 ns       within limit
setup slack at sign-off          1.150 ns      1.091 ns
hold slack at sign-off           0.123 ns      0.123 ns
cell area                        344,798       345,582 um2
===============================  ============  ============

The two netlist simulations that fail (resets and mbist_stuck) fail on the
synthesized netlist as well as the final one, with this RTL too.

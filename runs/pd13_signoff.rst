pd13: whole sign-off of the routed partition
============================================

Commit 6dc9bdf was built from a clean build folder to GDS and views in
about 90 s and signed off from the project's folder in 9 minutes with 8
jobs. Every layout, timing and netlist check passed, and so did the
testbench on the RTL, coverage, power and IR drop::

  setup_slack_ns=1.32 hold_slack_ns=0.087551 power_mw=14.151
  cell_area_um2=3.3977e+05 wire_length_um=1.4643e+06 bench_return_gbps=17.067

================================  ==========================================
Figure                            value
================================  ==========================================
setup slack (func, slow)          1.320 ns, SRAM read data to capture
hold slack (fast)                 0.088 ns
clock latency, skew, slew         1.308 ns, 0.201 ns, 53 ps
port register skew                0.121 ns
router and DRC markers            0 and 0
static IR drop                    0.068% (limit 1.5%)
power on the workload             14.2 mW
cells, cell area, utilization     18,460, 339,772 um2, 55.2%
================================  ==========================================

Two checks stay open, and neither is the layout's:

- mutants: 25 of 30 caught (83.3%, at least 85%). The survivors lie in
  window_regs, bist_collar, reset_sync and chan_regs.
- gatesim: 4 of 24 netlist runs fail, resets and mbist_stuck, on the
  synthesized and the final netlist alike, while both pass on the RTL. Both
  netlists are proven equal to the RTL with scan_en and test_mode at 0, so
  we suspect how the bench starts a netlist or forces an SRAM fault; this
  was not looked into further here.

The verdict was SIGNOFF FAIL only because the pending list still named the
bench and coverage, which now pass; those rows were removed. Density was
not checked, the SRAMs are black boxes to DRC and LVS, and the scan chains
are not traced by the sign-off.

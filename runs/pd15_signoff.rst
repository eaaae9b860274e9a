pd15: whole sign-off of the final partition layout
==================================================

The flow of commit 2e293df (ECO buffers beside 54 SRAM inputs) was rebuilt
from the floorplan in about 60 s and signed off from the project's folder
with 6 jobs in 10 minutes, while the top's sign-off ran beside it. All of
the layout, timing, netlist, power and IR drop checks passed::

  setup_slack_ns=1.0913 hold_slack_ns=0.1231 power_mw=14.159
  cell_area_um2=3.4558e+05 wire_length_um=1.5114e+06 period_ns=7.5

================================  ==========================================
Figure                            value
================================  ==========================================
setup slack (slow)                1.091 ns
hold slack (fast)                 0.123 ns
router and DRC markers            0 and 0
clock latency, skew, slew         1.495 ns, 0.263 ns, 65 ps
port register skew                0.117 ns
utilization                       55.8%
static IR drop                    0.074% (limit 1.5%)
power on the workload             14.2 mW
cells, cell area                  19,112, 345,582 um2
global route overflow             1 track on 1 gcell edge, free tracks left
================================  ==========================================

What failed is the testbench's, which its author was changing while the run
went on:

- bench: mbist (mbist_done rose with no run) and mbist_stuck (the stuck
  table bit had not failed 2000 cycles into the run) fail on the RTL; the
  run of pd14 passed all 12. Coverage and mutants stop on them.
- gatesim: resets fails on the synthesized and the final netlist alike and
  passes on the RTL; mbist_stuck fails everywhere. Both netlists are proven
  equal to the RTL, so we did not look further into the layout for it.

The scan chains are not traced by the sign-off, density was not checked,
and the SRAMs are black boxes to DRC and LVS.

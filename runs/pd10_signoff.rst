pd10: second whole sign-off of the partition
============================================

The layout of pd09 (commit a28021c, with the Metal1 blockage and the new
lockup net names) went through the whole sign-off from a checkout of that
commit, with the top's testbench copied in from the working tree because it
is not committed yet. It took 31 minutes, most of it in netlist
simulations that ran into the bench's watchdog.

Every layout, timing and netlist check passed: placement, macros, grid,
routing, antenna, DRC, LVS, corners, parasitics, slack, clocks,
electrical, SDC, constraints, exceptions, size, equivalence, RTL match and
crossings. The figures::

  setup_slack_ns=0.7072 hold_slack_ns=0.11804 cell_area_um2=3.4093e+05
  wire_length_um=1.4139e+06 die_area_um2=1.1367e+06 period_ns=7.5

What failed was not the layout's:

- bench: none of the 12 runs passes on the RTL. Ten stop on the watchdog
  after 4000 us, boundary fails the reference model's self-test, and ring
  gets ff for a FETCH to node 0. Coverage, mutants, gatesim (0 of 24 netlist
  runs), power and IR drop follow from it, since they need a passing
  workload.
- structure: vector[15:14] are never read. The interface specification
  marks them reserved and ignored, so they are now listed under [[allow]]
  with that reason; a run of the structure check alone then passed.

The lock check was not applied, because the checkout stands outside the
project's folder; the first whole run, from the project's folder, passed it.
The IR drop figure in the pending list is our own estimate with the timer's
default activity, not sign-off's.

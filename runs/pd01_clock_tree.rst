pd01: partition clock tree
==========================

The tree that the flow built before this run had no bound on skew, and the
tree builder spent it on timing::

  Latency 767.6 - 1495.9 ps, skew 728.3 ps, largest slew at a register 84.7 ps

It also balanced the SRAM clock pins with the registers (A_CLK of the table at
1.17 ns, registers up to 1.41 ns), so the SRAMs were not the 0.5 ns early
that the plan asks for their 0.85 to 1.08 ns input hold.

We bounded the skew at 0.15 ns and held the ten SRAM clock pins out of the
tree while it was built. After the tree, each SRAM gets its own buffer
beside its clock pins, fed from the branch of the register tree whose
arrival, tried in place with its wire, is nearest to the registers' mean less
0.5 ns. Port budgets are read again once the tree stands, then timing is
repaired with a hold margin of 0.1 ns.

==========================  =====================  ======================
Figure (slow, placement)    before                 after
==========================  =====================  ======================
clk latency (tree builder)  0.77 to 1.50 ns        1.35 to 1.44 ns
clk skew (tree builder)     728 ps                 90 ps
SRAM clock pins             in the register tree   0.39 ns (banks) and
                                                   0.49 ns (table) ahead
                                                   of the registers' mean
setup WNS after repair      1.233 ns (flow log)    1.245 ns
hold WNS, fast corner       not measured           0.098 ns
==========================  =====================  ======================

The run used commit 17a52e6 with the clock tree changes not yet committed.
The banks came out 0.39 ns early because only ten branches were tried; from
pd07 on twenty are tried and all three SRAMs land 0.48 to 0.51 ns early.
The clock latencies here are placement estimates; extracted they are about
0.1 ns shorter.

td04: clock balance on the routed wires
=======================================

With the extracted wires the routed register trees came out ahead of the
trunks, by more than the tree step had left::

  CLOCKS slow clk: partition pins 1.121 to 1.141 ns, partitions' registers
  2.508 to 2.527 ns, top's own 1211 at 2.386 ns mean, 2.289 to 2.493 ns,
  mean gap -0.131 ns

(typical -0.095 ns, fast -0.058 ns). The global route's estimates did not
foretell it either: they put the partition pins 0.1 ns late as well. The ECO
(top_eco.tcl) now measures the gap once more on the extracted wires after its
repairs and adds delay cells at the head of the register side, one for each
delay cell's own delay in the gap, or takes them off it, then routes the
changed nets again::

  ECO clocks clk: the top's registers -0.093 ns against the partitions' on
  the routed wires, 1 delay cells of 0.109 ns
  ECO clocks ring_clk: the top's registers -0.031 ns against the partitions'
  on the routed wires, 0 delay cells of 0.115 ns
  ECO clock nets routed again: 3
  ECO clocks clk: the top's registers +0.002 ns against the partitions'
  after the balance

The gap is the top's registers' mean less the partitions', at the slow,
typical and fast corners.

=====================  ========================  ========================
Figure (final)         before                    after
=====================  ========================  ========================
clk gap, ns            -0.131, -0.095, -0.058    +0.002, -0.012, -0.002
ring_clk gap, ns       -0.055, -0.051, -0.028    -0.030, -0.035, -0.017
partition pins spread  20 ps (slow)              1 ps (slow)
SRAMs ahead of mean    0.55 and 0.38 ns (slow)   0.49 ns (slow)
setup WNS (slow)       0.751 ns                  0.493 ns
hold WNS (fast)        0.110 ns                  0.103 ns
router markers         0                         0
=====================  ========================  ========================

The two columns are different builds, since the partition's views changed
in between. Sign-off's slack and electrical checks on the balanced layout::

  figures: period_ns=7.5 setup_slack_ns=0.44809 hold_slack_ns=0.096126

Both passed with every item; the two checks failed only on their pending
rows, which are now removed.

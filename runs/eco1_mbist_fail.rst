eco1: ECO 1 on the released top, ``mbist_fail`` at the first failing compare
============================================================================

The change and its targets are in the specification, section ECO 1. The
released RTL and bench stay as they are, and the patched copy under
``build/decorah_tmu_eco1/src`` is synthesized as ``LEVEL=decorah_tmu_eco1``.
The ECO stage (``flow/eco1.tcl``) reads the final database of release 1.0.1
as ``make`` rebuilds it. Both levels were rebuilt first in this session's
build, and their final DEFs were byte-identical to rel04's (sha256
61f116f3... for the partition and 1236b4b8... for the top). The whole
sign-off of the partition and of the 1.0.1 top passed on them again, the
top's with the configuration split into its own part and a part it shares
with the ECO.

First trial
-----------

The first trial of the stage took the cone of ``u_mbist.fail`` and of the two
new registers from the patched netlist: 20 cells and 25 signals at its edge,
every one of which was found in the database by name. It removed the old
cone's seven gates (``_07232_`` to ``_07238_``), took 343 fill cells out
around the new cells and put them back after routing, and routed 49 nets
again with no violation left. A sign-off run of the logic, layout and timing
checks on it passed equiv, rtl, structure, crossings, placement, routing,
antenna, slack, electrical and clocks, and failed two things::

  FAIL  frozen       5 of 7 items passed
        fail placement: 7 changes: _07232_ (removed), _07233_ (removed), ...
        fail listed: 1 frozen.except names that match no change: eco1_*

The removed gates were not yet excepted, and added cells are no change of
placement, so the ``eco1_*`` entry matched nothing. The figures showed a
worse fault: ``clock_skew_ns`` had gone from 0.194 to 0.620 ns. The stage
had hung the new registers on the nearest register-tree leaf with room under
the fanout limit of 8, ``clknet_leaf_4_clk_registers``, whose registers get
the clock at 2.147 ns against 2.648 ns at ``u_mbist.fail`` (slow corner).
Every leaf at the register side's arrival drives eight registers, and the
leaves with room are those near the SRAMs, which run early on purpose.
Hold at the fast corner fell from +0.103 to +0.089 ns on the straight path
from ``buffer_fail_delay[0]`` to ``[1]``.

Fix
---

* The new registers get a leaf buffer of their own, ``eco1_clock_leaf``, of
  the changed register's leaf buffer's cell (``sg13g2_buf_4``) on that
  buffer's parent net ``clknet_5_9__f_clk_registers``, which had room.
* A data pin of a new or changed register below the flow's hold margin of
  0.1 ns gets a delay cell (``sg13g2_dlygate4sd3_1``). Only
  ``buffer_fail_delay[1]/D`` did, at 0.081 ns in the flow's estimate.
* The removed gates and the new leaf buffer are listed under
  ``[frozen] except`` with their reason, and the ``eco1_*`` entry is gone.

Whole run
---------

``signoff run signoff/decorah_tmu_eco1.toml --record`` on the fixed layout
(commit e08ec40), 21 minutes with 12 threads::

  PASS  frozen       7 of 7 items passed
  PASS  goals        17 of 17 items passed
  PASS  faults       2 of 2 items passed
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS decorah_tmu-eco1: 32 passed; not applicable: rebuilt, record

===========================================  ============  ============
Figure                                       1.0.1 top     ECO 1
===========================================  ============  ============
cells added                                  .             24
cells removed                                .             7
released cells moved, resized                .             0, 0
nets routed again (sign-off's count)         .             72
setup slack, func and mbist, slow (ns)       +0.703        +0.702
setup slack, shift, slow (ns)                +2.289        +2.289
hold slack, func and mbist, fast (ns)        +0.103        +0.103
hold slack, shift, fast (ns)                 +0.103        +0.103
clock skew at registers (ns)                 0.194         0.194
port skew (ns)                               0.107         0.107
power, workload (mW)                         65.10         65.12
static IR drop                               0.090%        0.090%
cell area (um2)                              150,604       150,844
wire length (um)                             1,041,044     1,041,796
DRC, LVS, antennas                           clean         clean
mutants, all modules                         29 of 30      29 of 30
mutants, control logic                       18 of 20      19 of 20
===========================================  ============  ============

The 24 added cells are the two registers, the 20 cells of the copied cones,
the leaf buffer and the delay cell. Ports, pins, pin order, outline, clock
tree and placement passed the frozen check with the listed exceptions. The
worst paths of every mode are the 1.0.1 top's and their slack moved by at
most 0.1 ps. In a session of the layout tool with sign-off's parasitics but
without its derates, the ECO's own endpoints have setup slack of +5.16 ns
(``u_mbist.fail``) and +6.20 ns (the delay registers) at the slow corner and
hold slack of +0.29, +0.22 and +0.31 ns at the fast corner. The new leaf
reaches its registers at 2.673 ns, against 2.708 ns at ``u_mbist.fail``.

The bench on the patched copy ran on the RTL, and in the gatesim check on
the synthesized netlist and on the ECO's final netlist with the four
partitions' final netlists, from three random starts and from all ones: 24
of 24 items passed. In every stuck-bit run ``mbist_fail`` rose six edges
after the model's first faulty read, the faults ``eco1_fail_at_done``
(``mbist_fail`` set only at the end of the run, as in 1.0.1) and
``eco1_stale_fail`` (no mask of an earlier run's fail bits) each failed the
bench, and the ECO's targets all held.

The project's own scripts passed on the ECO's layout in the same session:

* scan shift of all 30 chains that the top's ports reach, at three
  ``ring_clk`` skews;
* the four-state reset check on the patched RTL and on the ECO's final
  netlist, with three seeds each;
* flat timing across the ECO's top and the partitions in all three modes at
  both corners, with +0.649 ns of setup and +0.052 ns of hold (1.0.1: +0.649
  and +0.051 ns);
* the IR share, 0.168% for both levels.

The hand-off built from the ECO's top once its SDC check allowed a
picosecond between the two timers' slacks. The written shift SDC gave
2.288677 ns where sign-off had reported 2.288676 ns.

Not checked
-----------

* The team's equivalence tool was not run on the ECO's netlists. The
  sign-off command's equiv check proved the ECO's final netlist equal to the
  patched copy's synthesized one, and its rtl check proved it against the
  patched RTL, with scan held off.
* The bench takes the compare edge from the model's record and a constant
  read-to-compare distance of two edges; it does not see the collars. That
  distance was read off the collars in scratch simulations that are not
  kept.
* During a failing run the first MBIST_STATUS read may span the rise of the
  fail bit. The bench then leaves that read's fail bit uncompared and
  checks the next one.
* The stuck-bit runs inject one stuck bit a macro. No other memory fault
  kind is injected.
* The ECO's route-and-repair loop repeats that of ``flow/eco_procs.tcl``,
  which belongs to the frozen 1.0.1 flow and stays unchanged.
* The targets were written into the specification after the first trial of
  the stage (22 cells added, 67 nets routed again by sign-off's count) and
  before the whole run.

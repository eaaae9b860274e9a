dv04: a check of the pipeline clock gating, and the ``taken_5`` mutants
=======================================================================

The sign-off command's mutant runs leave two mutants of the partition's
pipeline clock enable (``pipeline_enable`` in ``tmu_channel``) that change
nothing at a port or a ring register:

* ``taken_5`` held at 1 (control mutant 115 of the base top, 116 of the
  derivative): the pipeline clock never stops;
* ``taken_5`` held at 0, that is left out (mutant 19 of both tops' draw over
  all modules): the clock would stop one edge early after a capture run of
  exactly one word.

The sign-off bench may not look inside the design, so the gating rule is
checked by a checker of our own bound into ``tmu_channel``
(``tb/pipeline_clock_check.sv``), run by ``make clock-gating`` outside the
sign-off command. The rule is now stated in the specification (Clocks,
resets and test): with ``test_mode`` low, the pipeline clock pulses at edge
*n* exactly when capture is enabled at edge *n* or at one of the five edges
before it, counting only edges after the reset's release, runs while the
partition's reset is asserted, and is stopped at every other edge.

What runs
---------

The checker builds its expectation from its own five-edge history of
``capture_enable`` and its own count of edges after ``rst_n`` rises, not
from the ``taken_*`` flops. At every ``clk`` edge it compares the enable of
each of the three gates (filter, encoder, grader) and whether each gated
clock pulsed. An unknown gated clock fails, and a run that never switched
capture on and off, or never expected the clock to stop, fails by itself.
``make clock-gating`` builds each top's bench with the checker and runs its
``latency``, ``timing_sets``, ``resets`` and ``mbist`` tests (18 s for both
tops)::

  CLOCK GATING decorah_tmu: PASS 4 runs (latency timing_sets resets mbist) x 4 partitions, 1455392 edges checked, 144988 running, 1310404 stopped, 75 capture runs, 100 drain edges, 0 failures
  CLOCK GATING decorah_tmu_2p: PASS 4 runs (latency timing_sets resets mbist) x 4 partitions, 1455392 edges checked, 144988 running, 1310404 stopped, 75 capture runs, 100 drain edges, 0 failures

``make test-clock-gating`` applies the held-at-1 mutant to a copy of the
partition and passes only when the check fails in all four partitions of a
top while the bench itself passes. It also stops when its edit changes
nothing, and it exited 2 on a harmless edit (``(taken_5)``) that the check
rightly passed. Both targets run in CI and in ``make signoff`` and
``make signoff-2p``.

Mutants applied by hand
-----------------------

Each mutant was applied with ``sed`` to a copy of ``rtl/tmu_channel.sv``
(``CLOCK_GATING_RTL`` names the copy), so it sits in all four partitions,
not only in the one that the sign-off command draws:

::

  sed "/assign pipeline_enable =/s/| taken_5 |/| 1'b1 |/" rtl/tmu_channel.sv > held_high.sv
  sed "/assign pipeline_enable =/s/| taken_5 //" rtl/tmu_channel.sv > left_out.sv

=============================  ================  =================  =====================================
Mutant                         Top               Sign-off command   Clock gating check
=============================  ================  =================  =====================================
``taken_5`` held at 1          ``decorah_tmu``   survives or set    FAIL in all 4 runs and 4 partitions,
(115, 116)                                       aside (run dv01)   bench passes
``taken_5`` held at 1          ``decorah_tmu_2p``  survives         the same
``taken_5`` left out (19)      both              survives           PASS: survives
=============================  ================  =================  =====================================

The first failing line of the held-at-1 mutant, the same in every run of
both tops::

  CLOCK GATING FAIL decorah_tmu_tb.dut.u_ch1.u_filter.u_gate at clk edge 56 (416.250 ns): expected enable 0 and clock stopped, seen enable 1 and clock running

Edge 56 is the first edge after the reset's release. From there every
stopped edge fails on all three gates (136,020 failures in ``u_ch1`` in the
``latency`` test).

The left-out mutant passes with the design's own figures. It differs only
after a capture run of one word, when the clock would stop at edge *v* + 4
with that word in stage 5. The interface cannot switch capture on for one
cycle: CTRL writes to one node are more than 40 ``clk`` cycles apart, a
reset clears every taken bit, and ``mbist_mode`` changes only in reset. No
legal stimulus reaches it, so it stays a survivor, listed in the design
review with this reason.

To see the check fail on a clock that stops too early, two more mutants
were applied by hand in the ``latency`` test of ``decorah_tmu``:
``taken_6`` left out (``expected enable 1 and clock running, seen enable 0
and clock stopped`` at edge 45189) and ``capture_enable`` left out (the same
at edge 44556). The bench passed both; neither is in the sign-off command's
draw, and whether the other bench tests catch them was not examined.

Not checked
-----------

* ``test_mode`` high: the bench never sets it, so every edge where the gate
  is forced open is a reset edge.
* Only the RTL at 7.5 ns with the bench's default ring phase; no netlist and
  no 6.0 ns run.
* The sign-off command's mutant figures do not change, because the checker
  is outside its bench. Run rel07 records them at all six configurations.

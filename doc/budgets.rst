Partition port budgets
======================

Each of the four ``tmu_channel`` partitions is timed alone before the top is
built, so each of its ports needs an external delay that stands for the top's
share of the path. We derive those delays here from the specification's
budgets at the top's pins and from the top's floorplan. They are the limits
in the partition's sign-off configuration and the figures in its SDC.

Every delay counts from the mean clock arrival at the registers of its level,
at the slow corner, with the specification's uncertainty (0.225 ns setup,
0.05 ns hold) and 5% on-chip variation, early and late, on cells and nets.
The top's clock trunk is balanced to the insertion delay that the partition's
timing view gives, so the partition's mean arrival and the top's agree to
within the clock skew, and a delay handed from one level to the other keeps
its meaning.

Estimates
---------

The figures below are estimates from OpenSTA on the kit's slow Liberty
(1.08 V, 125 C) with the late derate. Wires were modelled as a lumped
capacitance on each net from the platform's signal RC (2.07 ohm/um,
0.173 fF/um), with the Elmore delay of each segment added by hand. Nothing
here is extracted; flat timing across both levels judges the real paths.

The south paths were a ``sg13g2_buf_4`` port buffer, driven by a
``sg13g2_buf_4``, with 15 um of wire and a 6 fF partition input behind it
(or, outwards, a 20 fF load at the top's pin). The strip was a
``sg13g2_dfrbpq_1`` driving six ``sg13g2_buf_8`` repeaters over 1.7 mm, in
seven segments of 243 um, into a second ``sg13g2_dfrbpq_1``.

==============================================  ============  ===========
Path                                            Slow, late    Fast, early
==============================================  ============  ===========
south input, top port buffer to partition pin   0.135 ns      0.043 ns
south output, partition pin to top pin          0.160 ns      0.051 ns
strip, clock to output and repeaters            1.456 ns
strip, wire resistance of the seven segments    about 0.1 ns
strip, setup of the capturing flop              0.21 ns
==============================================  ============  ===========

The 1.7 mm strip therefore costs about 1.8 ns from one register's clock to
the next one's setup, and a south port buffer about 0.16 ns.

South edge
----------

A south port of the top passes through one buffer in the band of top rows
along the south edge and reaches the partition pin about 15 um above it. We
give the top 0.3 ns of each such path: 0.16 ns for the buffer and 0.14 ns
for the difference between the partition's own mean clock arrival and the
top's. The partition's delays are the top's plus 0.3 ns.

We credit nothing to the top for hold. The minimum delays stay at the top's
0 ns, and the buffer's 0.04 ns at the fast corner is left as margin against
a partition whose port registers are clocked a little later than the top's
mean.

North strip, core clock
-----------------------

``rec_data`` and ``rec_valid`` leave a partition register and are captured
by the top's merge register after up to 1.7 mm of strip. ``bist_cmd`` leaves
the top's sequencer register, crosses the same strip and is registered at the
partition's north edge before it goes on to the collars. ``bist_fail`` goes
back the same way to the sequencer's fail vector.

The estimate for the strip is about 1.8 ns. We give the top 4.0 ns of the
7.275 ns that each of these one-cycle paths has after the uncertainty,
which leaves room for detours around the buffer macros and for the spread of
clock arrival between the partitions and the spine. The partition keeps
3.275 ns for its register's clock to output and its wire to the pin, or for
its wire from the pin to its north-edge register and that register's setup.

Ring
----

The ring is registered in every node, so a hop between two nodes is one
40 ns ``ring_clk`` cycle from one node's output register to the next node's
input register, 39.775 ns after the uncertainty. The specification gives
the world outside the top 16 ns each way. We give each node the same 16 ns
inside, from its pin to its register and from its register to its pin, and
leave 7.775 ns for the strip between two nodes, which is more than the
longest hop (about 2 mm, from the spine to the outer partitions) needs. A
partition's ring port therefore sees 16 + 7.775 = 23.775 ns outside it.

The top is consistent with this at its own pins: ``ring_in`` reaches the first
node after 16 ns outside and at most 7.775 ns of strip, inside the 23.775 ns
that the node's input has.

Scan ports
----------

The scan flops check their scan data input whatever ``scan_en`` is, so the
chain ends are timed in every mode, not only in shift. The specification
gives them no figure. At the top we give the tester a quarter of the clock
period on each side (1.875 ns at 7.5 ns, 10 ns in shift) and the wiring from
the north pins to the partitions another quarter. A partition's scan ports
see half the period outside: 3.75 ns in func and mbist, 20 ns in shift.

MBIST status
------------

The MBIST status outputs ``mbist_done`` and ``mbist_fail`` have no figure in
the specification. They leave registers in the spine, about 1.3 mm
from the north pins, and we give the outside half the core period.

Resets and static inputs
------------------------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
the reset synchronizers, so they have no port budget. Each is bounded with
``set_max_delay -ignore_clock_latency`` and has no hold check. The whole
bound is one core period from the top's pin to the last synchronizer. The top
takes 3.5 ns of it, to its own synchronizers and along the strip to the
partitions' pins, and a partition 4.0 ns from its pin.

``chan_id`` is tied at the top and never changes. It is bounded to 7.5 ns
only so that none of its paths is unconstrained. ``test_mode`` and
``mbist_mode`` are static within a mode and held by case analysis in every
sign-off mode.

Drivers and loads
-----------------

Every input of both levels is driven by ``sg13g2_buf_4``, clocks included.

=================================  =======  ==============================================
Ports                              Load     Reason
=================================  =======  ==============================================
top outputs                        10 fF    an abutting block's input and a short wire
partition ``fail``                 10 fF    15 um of wire (2.6 fF) and the top's port
                                            buffer
partition north outputs            40 fF    about 200 um of strip up to the top's first
                                            repeater, and its input
=================================  =======  ==============================================

The partition's north outputs are ``rec_data``, ``rec_valid``,
``bist_fail``, ``ring_out`` and ``scan_out``.

The top must therefore place its first repeater on each partition output no
more than about 200 um from the pin.

Crossings and modes
-------------------

``clk`` and ``ring_clk`` are asynchronous in func and mbist. Every path
between them is a request or acknowledge into a two-flop synchronizer, a
reset state into one, or held data that the synchronized request or
acknowledge qualifies. Each such path is bounded to 7.5 ns with
``set_max_delay -ignore_clock_latency`` and has no hold check, so held data
settles before the first synchronizer stage can see the signal that
qualifies it.

In shift both clock pins carry the tester's 25 MHz scan clock in phase, and
we time the two clocks together, with no exception between them. The only
paths that matter then are the chain hops, and those that pass from one
clock to the other do so through a lockup latch. Timing them as one clock is
what shows that the latches give the hop its hold margin whatever the skew
between the two trees. The functional crossings are timed as well, at
40 ns. Their setup costs nothing at that period, but their hold counts,
because the flip-flops check hold on the data input whatever ``scan_en`` is.

The flow works from one SDC, with ``scan_en``, ``test_mode`` and
``mbist_mode`` left free. It keeps the 7.5 ns bounds on the crossings but
not the hold exception, so it times the hold of every crossing with both
clocks rising together, as shift does, and repairs it.

Summary
-------

Partition ``tmu_channel``, in ns from the mean clock arrival:

===============================  ============  =======  ==========  ===============
Port                             Clock         Minimum  Maximum     Partition keeps
===============================  ============  =======  ==========  ===============
``sample`` in                    ``clk``       0        3.0         4.275
``vector`` in                    ``clk``       0        4.05        3.225
``fail`` out                     ``clk``       0        4.05        3.225
``bist_cmd`` in                  ``clk``       0        4.0         3.275
``rec_data``, ``rec_valid`` out  ``clk``       0        4.0         3.275
``bist_fail`` out                ``clk``       0        4.0         3.275
``ring_in`` in                   ``ring_clk``  0        23.775      16.0
``ring_out`` out                 ``ring_clk``  0        23.775      16.0
``scan_in`` in                   ``clk``       0        period / 2  3.525 at 7.5 ns
``scan_out`` out                 ``clk``       0        period / 2  3.525 at 7.5 ns
``rst_n``, ``ring_rst_n``        none          --       4.0 bound   --
``chan_id``                      none          --       7.5 bound   --
===============================  ============  =======  ==========  ===============

Top ``decorah_tmu`` ports that the specification gives no figure:

===============================================  =========  =======  ============
Port                                             Clock      Minimum  Maximum
===============================================  =========  =======  ============
``mbist_done``, ``mbist_fail`` out               ``clk``    0        3.75
``scan_in``, ``ch<n>_scan_in`` in                ``clk``    0        period / 4
``scan_out``, ``ch<n>_scan_out`` out             ``clk``    0        period / 4
``rst_n``, ``ring_rst_n``                        none       --       3.5 bound
===============================================  =========  =======  ============

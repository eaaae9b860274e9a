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
These figures stay as they are at 6.0 ns, since they belong to the tester
and the wiring, not to the core period.

MBIST status
------------

The MBIST status outputs ``mbist_done`` and ``mbist_fail`` have no figure in
the specification. They leave registers in the spine, about 1.3 mm
from the north pins, and we give the outside half the core period.

Resets and static inputs
------------------------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
the reset synchronizers, and in a partition ``rst_n`` is also sampled by the
two-flop synchronizer of the reset taken at a ``clk`` edge, so they have no
port budget. Each is bounded with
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

Partition ``tmu_channel``, in ns from the mean clock arrival (where two
figures are given, the second is for shift):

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
``scan_in`` in                   ``clk``       0        3.75; 20    3.525; 19.775
``scan_out`` out                 ``clk``       0        3.75; 20    3.525; 19.775
``rst_n``, ``ring_rst_n``        none          --       4.0 bound   --
``chan_id``                      none          --       7.5 bound   --
===============================  ============  =======  ==========  ===============

Top ``decorah_tmu`` ports that the specification gives no figure:

===============================================  =========  =======  ============
Port                                             Clock      Minimum  Maximum
===============================================  =========  =======  ============
``mbist_done``, ``mbist_fail`` out               ``clk``    0        3.75
``scan_in``, ``ch<n>_scan_in`` in                ``clk``    0        1.875; 10
``scan_out``, ``ch<n>_scan_out`` out             ``clk``    0        1.875; 10
``rst_n``, ``ring_rst_n``                        none       --       3.5 bound
===============================================  =========  =======  ============

166 MHz grade
-------------

At 6.0 ns the top's port budgets stay at the specification's absolute figures,
and we derive the partition's from them as above. A one-cycle path now has
5.775 ns after the uncertainty, 1.5 ns less than at 7.5 ns. The ring, the scan
shift and the figures that the specification fixes do not move. The split was
set on the released layouts timed at 6.0 ns (run gr01). The figures below are
from the layouts built for 6.0 ns (run gr04): each level's sign-off timing
with the grade's constraints (the top with the partition's timing view) and
flat timing of both levels.

The slack of a single port is read from the path-class listing of each
level's sign-off run. It times sign-off's own database with sign-off's order
of reads, and agrees with sign-off's slacks within 0.1 ps on every endpoint.
An earlier version timed the netlist in the layout tool, whose timer took the
early arrival at an output delay's reference register with reconvergence
credit and picked another register, so it gave output ports up to 0.11 ns
less than sign-off.

South edge
~~~~~~~~~~

The top keeps its 0.3 ns of each south path, so the partition sees 3.0 ns
outside on ``sample``, 4.05 ns on ``vector`` and 4.05 ns on ``fail``, as at
7.5 ns. It keeps 2.775 ns for ``sample`` and 1.725 ns for ``vector`` and
``fail``.

The partition uses 0.99 ns on ``sample`` (+1.788 ns), 1.23 ns on ``vector``
(+0.500 ns) and 0.86 ns on ``fail`` (+0.863 ns). At the top every band buffer
is an ``sg13g2_buf_2``, where the estimate assumed an ``sg13g2_buf_4``. The one
on ``ch0_vector[1]`` drives 0.11 pF and takes 0.34 ns against the estimate's
0.16 ns, so the top uses about 0.51 ns of its 0.3 ns share. The whole path
still passes by 0.292 ns on the partition's margin, the top's worst slack,
and flat timing gives +0.398 ns on the south ports. The band buffers on the
``vector`` ports should be the ``sg13g2_buf_4`` of the estimate.

North strip, core clock
~~~~~~~~~~~~~~~~~~~~~~~

Split in proportion to 7.5 ns (4.0 ns of 7.275 ns), the top would get 3.2 ns
of each strip path at 6.0 ns and the partition 2.575 ns. The built strip does
not match the estimate of about 1.8 ns, though. ``bist_cmd`` leaves the
sequencer's register and passes two ``sg13g2_inv_2`` and an
``sg13g2_buf_2``, each into 0.24 to 0.27 pF with 0.64 to 0.86 ns edges, and
reaches ``u_ch0`` 2.8 ns after the register's clock in flat timing. The
estimate assumed ``sg13g2_buf_8`` repeaters every 243 um. What each side uses
at 6.0 ns:

========================================================  ==============  ==========  ===========
Path                                                      Partition uses  Top uses    Whole path
========================================================  ==============  ==========  ===========
``bist_cmd[6]`` to ``u_ch0``                              1.21 ns         3.25 ns     +1.312 ns
``bist_cmd[5]``, worst in the partition                   1.24 ns         --          --
``rec_data[30]`` from ``u_ch3``, worst in the partition   1.08 ns         3.21 ns     +1.485 ns
``rec_valid`` from ``u_ch3`` to a merge lane's gate       0.75 ns         3.22 ns     +1.807 ns
``bist_fail[2]`` from ``u_ch3`` to ``channel_bist_fail``  0.70 ns         2.33 ns     +2.747 ns
========================================================  ==============  ==========  ===========

The whole path's slack is the top's sign-off, which times the partition
through its timing view, and the top's share is the whole path's time less
the partition's. Flat timing gives +1.385 ns on ``bist_cmd[6]`` into
``u_ch0`` and +1.321 ns on ``rec_data[30]`` from ``u_ch3``. The ``rec_valid``
path ends at the enable of the merge lane's clock gate, whose clock runs
ahead of the merge registers.

As built, the top needs up to 3.25 ns while the partition uses at most
1.24 ns, and a partition that used all of a 2.575 ns share would fail the
``bist_cmd`` path by about 0.05 ns. We therefore keep the top's 4.0 ns at
6.0 ns. The partition keeps 1.775 ns, which its worst strip port
(``bist_cmd[5]``) meets by 0.534 ns.

Ring
~~~~

Unchanged: a partition's ring ports see 23.775 ns outside on the 40 ns ring
clock. They keep +11.80 ns (``ring_in``) and +15.07 ns (``ring_out``) in the
partition, and the top's ring ports +19.65 ns and +21.28 ns.

Scan ports
~~~~~~~~~~

The scan budgets follow the clock of each mode, not the core period. In shift
the tester keeps a quarter of the 40 ns shift clock at the top (10 ns) and a
partition's scan ports see half of it (20 ns). In func and mbist both grades
keep the 133 MHz part's figures, 1.875 ns at the top and 3.75 ns at a
partition, since the tester's and the wiring's quarters do not shrink with the
core clock. At 6.0 ns a partition keeps 2.025 ns for its chain ends and uses
1.55 ns on ``scan_in[0]`` (+0.480 ns) and 1.41 ns on ``scan_out[3]``
(+0.620 ns). The top's chain ends keep +1.802 ns (``ch0_scan_in[3]``) and
+1.996 ns (``ch3_scan_out[1]``), and every scan port keeps more than 18 ns in
shift.

MBIST status
~~~~~~~~~~~~

``mbist_done`` and ``mbist_fail`` keep 3.75 ns outside, which at 6.0 ns is
more than half the core period. They pass by 1.259 and 1.272 ns.

Resets and static inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The reset bound stays one core period from the top's pin to the last
synchronizer. Flat timing reads only the top's constraints, so it holds the
whole reset path to the top's share. With the shares scaled from 7.5 ns
(2.8 ns at the top, 3.2 ns in a partition) the released layouts passed by only
0.093 ns in flat timing (run gr01), so we split the 6.0 ns as 3.5 ns at the
top and 2.5 ns in a partition:

=====================================================  ========  ========  =========
Path                                                   Bound     Uses      Slack
=====================================================  ========  ========  =========
partition ``rst_n``                                    2.5 ns    0.42 ns   +2.084 ns
partition ``ring_rst_n``                               2.5 ns    0.36 ns   +2.139 ns
top ``rst_n``, to the diode at ``u_ch0``'s pin         3.5 ns    1.37 ns   +2.135 ns
top ``ring_rst_n``, to the diode at ``u_ch3``'s pin    3.5 ns    1.81 ns   +1.693 ns
flat ``ring_rst_n`` to ``u_ch3``'s ring synchronizer   3.5 ns    2.37 ns   +1.130 ns
=====================================================  ========  ========  =========

A path uses its bound less its slack, which includes a synchronizer's recovery
time where the path ends at one. The top's ``ring_rst_n`` runs about 2 mm from
its north pin to the east partition.

``chan_id`` is bounded to the core period, 6.0 ns, and uses 1.81 ns
(+4.188 ns).

Crossings
~~~~~~~~~

Every path between ``clk`` and ``ring_clk`` is bounded to one core period,
6.0 ns, in func and mbist. The worst in a partition is the held operation
into the core side's read data (``u_ring.access_write`` to
``u_ring.core_read_data[7]``, +2.676 ns). The worst at the top is the held
ring address into the same register of node 0 (``u_ring.access_address[13]``
to ``u_ring.core_read_data[1]``, +1.483 ns).

Summary
~~~~~~~

Partition ``tmu_channel`` at 6.0 ns, in ns from the mean clock arrival:

===============================  ============  =======  ===============  =================
Port                             Clock         Minimum  Maximum          Partition keeps
===============================  ============  =======  ===============  =================
``sample`` in                    ``clk``       0        3.0              2.775
``vector`` in                    ``clk``       0        4.05             1.725
``fail`` out                     ``clk``       0        4.05             1.725
``bist_cmd`` in                  ``clk``       0        4.0              1.775
``rec_data``, ``rec_valid`` out  ``clk``       0        4.0              1.775
``bist_fail`` out                ``clk``       0        4.0              1.775
``ring_in`` in                   ``ring_clk``  0        23.775           16.0
``ring_out`` out                 ``ring_clk``  0        23.775           16.0
``scan_in`` in                   ``clk``       0        3.75; 20 shift   2.025; 19.775
``scan_out`` out                 ``clk``       0        3.75; 20 shift   2.025; 19.775
``rst_n``, ``ring_rst_n``        none          --       2.5 bound        --
``chan_id``                      none          --       6.0 bound        --
===============================  ============  =======  ===============  =================

Top ``decorah_tmu`` ports that the specification gives no figure, at 6.0 ns:

===============================================  =========  =======  ================
Port                                             Clock      Minimum  Maximum
===============================================  =========  =======  ================
``mbist_done``, ``mbist_fail`` out               ``clk``    0        3.75
``scan_in``, ``ch<n>_scan_in`` in                ``clk``    0        1.875; 10 shift
``scan_out``, ``ch<n>_scan_out`` out             ``clk``    0        1.875; 10 shift
``rst_n``, ``ring_rst_n``                        none       --       3.5 bound
===============================================  =========  =======  ================

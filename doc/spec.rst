Decorah-TMU design specification
================================

Decorah-TMU is the four-channel multi-strobe edge capture unit of a tester
pin-electronics ASIC, in IHP SG13G2 at 133 MHz. Each channel takes a 128-bit
comparator word every cycle, finds the first rising and falling transition of
both comparators near their expected times, grades the errors against
tolerance windows, raises fail flags to the pattern sequencer and counts the
errors in histograms. The top merges the four channels' edge records into one
128-bit return stream behind a 256-word buffer, runs the memory BIST and holds
node 0 of the register ring.

The design is built at two levels: four copies of the hardened partition
``tmu_channel`` (``u_ch0`` to ``u_ch3``) and the top ``decorah_tmu``. What is
seen at the pins and registers is specified in the interface note; this note
gives the structure, the pipeline, the memories, the clocks and the
floorplan.

Channel partition
-----------------

Every stage is one ``clk`` cycle. Edges are numbered from the edge at which
the port register samples word *k* (edge 1).

=====  ==================  ===================================================
Edge   Unit                Work
=====  ==================  ===================================================
1      ``chan_input``      port registers take ``sample`` and ``vector`` (word
                           *k*)
2      ``chan_input``      word *k* moves to the delay register, word *k* + 1
                           enters the port register; the capture enable is
                           sampled and the word's cycle count assigned
2      ``expect_table``    the table macro latches the timing set straight from
                           the vector port register
3      ``bubble_filter``   filtered word *k*, the first 32 filtered strobes of
                           word *k* + 1, and the last 32 of word *k* - 1 (held
                           from the previous cycle) form the 128-strobe span
3      ``expect_table``    read data in the capture register, with no cell
                           between the macro pin and the register
4      ``edge_encoder``    found bit and position of each of the four edges in
                           its search window, using this entry and the previous
                           word's entry
5      ``edge_grader``     signed error per edge; the two window sets selected
                           from ``window_regs``; histogram bins
6      ``edge_grader``     pass or fail of each compared edge
6      ``hist_bank`` x 2   the macro latches the bin on port A
7      ``fail_flags``,     ``fail`` port register; edge record in the
       ``record_builder``  ``rec_data`` port register
7      ``hist_bank`` x 2   read data in the capture register
8      ``hist_bank`` x 2   incremented count written on port B
=====  ==================  ===================================================

The table is addressed at edge 2 so that its data is in the capture register
while the encoder works on the same word between edges 3 and 4. The sample
word to fail flag latency is 7 cycles, against a limit of 8.

The search window of an edge reaches 32 strobes into the previous and the
next word, so the filter keeps the previous word's last 32 filtered strobes
and filters the next word's first 32 strobes one cycle early. The encoder
compares each position of the span with the window bounds (a thermometer from
each bound), masks the transition vector and takes its lowest set bit.

Histogram bank
~~~~~~~~~~~~~~

Each bank is one two-port 256x32 macro; port A reads and port B writes. An
update's bin is registered at edge *n* - 1, latched by port A at edge *n*,
captured at edge *n* + 1 with no cell between the macro pin and the register,
incremented between edges *n* + 1 and *n* + 2, and written by port B at edge
*n* + 2. Two write-history registers hold the bin and the value written at
each of the last two edges, the value kept already incremented
(``newer_plus``, ``older_plus``). An update whose bin matches the write of the
previous cycle writes ``newer_plus``; otherwise one that matches the write of
the cycle before writes ``older_plus``; otherwise it writes the read data plus
one. When port A would read the
bin that port B writes at the same edge, the read is suppressed, because the
macro has no collision handling, and the second history register supplies the
value. Counters stop at all ones.

The clear engine writes zeros to all 256 bins through port B in 256 cycles.
Ring reads use port A. Both run only while capture is disabled, so they never
meet an update: ``chan_regs`` refuses a read or a clear while capture is
enabled, and holds a CTRL write that enables capture until both banks' clears
have finished. In MBIST mode it refuses every table and histogram access,
because the macros are on their BIST pins and the access would not reach
them.

Ring node
~~~~~~~~~

``ring_node`` is one module used at both levels, with the node number as an
input: the top ties it to 0 and a partition takes ``chan_id`` + 1. It holds
the frame state, the FETCH outcome and the ring side of the four-phase
handshake in the ``ring_clk`` domain, and the core side of the handshake in
the ``clk`` domain. The core side hands a single access to ``chan_regs`` or
``top_regs`` and waits for its done strobe, which lets an access wait, for
example for a histogram clear to finish.

Top
---

=====================  =====================================================
Unit                   Work
=====================  =====================================================
``record_merge``       registers the four 33-bit records at the spine
                       entrance (edge 8) and forms one 128-bit word
``return_buffer``      256 x 128-bit FIFO in two 256x64 single-port macros
                       (low and high halves), the buffer control and the
                       cut-through register (edge 9)
``return_output``      output stage of four entries at the south end of the
                       spine, the oldest shown on ``ret_data`` (edge 10)
``mbist_ctrl``         March C- sequencer, command broadcast, fail vector
``ring_node``,         node 0: MBIST control and status, buffer status,
``top_regs``           overflow flag and dropped-word count
``bist_collar`` x 2    BIST ports of the buffer macros
=====================  =====================================================

Every word that reaches the output stage is written at its tail whatever
``ret_ready`` does, and ``ret_data`` shows the head entry through a 4:1 select
driven by the registered head pointer. ``ret_ready`` is not registered,
because a registered ready would lose or repeat a word or halve the rate. It
reaches only the head pointer, the word count ``stage_words`` and
``ret_valid`` (six flops) and acts at the next edge. Only the room signal
passed upstream is registered. The output stage
holds four words: the return path from the buffer control to the stage is two
cycles through the SRAMs (read, capture) and one cycle through the
cut-through register, and a stream of reads at one word per cycle needs four
places when the stage's room is judged from registered state. The sample
word to return word latency with an empty buffer is 10 cycles (limit 12).

MBIST
-----

``mbist_ctrl`` broadcasts one command per cycle on ``bist_cmd`` to the four
partitions and the top's two collars. Each collar drives its macro's BIST
pins (``A_BIST_*``, ``B_BIST_*``) from registers and raises ``A_BIST_EN``
(and ``B_BIST_EN``) from ``mbist_mode``, so the functional address, data and
enable paths carry no BIST logic. The read data is compared after the
functional capture register, so no cell stands between a macro's read data
and that register. March C- is 10 operations per word: 2,560 cycles for each
background and port, 10,240 for both backgrounds on port A and then port B,
plus the pipeline and the ring start, about 10,300 cycles against the limit
of 20,000.

Clocks, resets and test
-----------------------

============  =========  ==========================================================
Clock         Period     Use
============  =========  ==========================================================
``clk``       7.5 ns     core of both levels; 40 ns in scan shift
``ring_clk``  40 ns      ring nodes and their side of the handshake; asynchronous
                         to ``clk`` except in scan shift, where both pins carry the
                         same 25 MHz scan clock
============  =========  ==========================================================

Each domain of each level releases its reset through ``reset_sync``. In a
partition, ``reset_edge_sync`` also samples ``rst_n`` through a ``sync_2ff``
and gives the registers in front of the SRAM pins a core reset that is
asserted and released at ``clk`` edges: it follows ``rst_n`` by two edges, or
three when the change meets the first edge's setup time, and is unknown
until the second edge after power-up. These registers reset synchronously
on it (``access_start`` on its clear), or have no reset where they hold only
data: the table address and write registers, the decode, the capture bit,
``access_start``, the taken bits, the encoder's position and expected-time
registers, the histogram update registers and the whole of both banks'
update, clear and read logic. The held ring address, data and operation have
no reset and load only when an access starts. The pipeline clock's gates
and the gates of those registers open for this reset. A macro pin therefore never changes
between ``clk`` edges when ``rst_n`` falls. Where the asynchronous clear
reaches the inputs of these registers, it has already cleared the enable of
the word concerned, so no word with mixed bits is written, and a write that
the reset meets is made whole or not made. The only
signals that cross between the clocks are the handshake request and
acknowledge (``sync_2ff``), the held address, data, operation and read data
(stable while the other side samples them), and each reset's state
(``sync_2ff`` in the other domain).

Clock gates (``clock_gate``, the kit's ``sg13g2_slgcp_1``) cut the clock of
the window registers (one per window set), the ring node's held registers,
the channel and top registers, and the histogram and record pipelines while
capture is off. ``test_mode`` enables every gate and holds the synchronized
resets released. Every flop is a scan flop. Each partition has six chains and
the top six, balanced within 10%, and a chain that passes from one clock to
the other does so through a lockup latch.

The filter, encoder and grader run on one gated clock, the pipeline clock.
Their three gates take ``capture_enable`` or'ed with the taken bits of stages
2 to 6, and the gate's latch is transparent while ``clk`` is low, so the
enable formed after edge *n* - 1 decides edge *n*. Capture counts as enabled
at an edge when ``capture_enable`` is high as that edge samples it (edge 2 of
a taken word). The pipeline clock pulses at edge *n* exactly when one of the
following holds, and is stopped at every other edge.

=========  ===================================================================
Case       Condition at edge *n*
=========  ===================================================================
test       ``test_mode`` is high
reset      edge *n* is the third or a later edge after ``rst_n`` falls (the
           fourth or later when the fall meets the first edge's setup time)
           while it is low, or the first or second edge after it rises (the
           partition's edge-taken reset is asserted); at power-up the first
           two edges are not defined
capture    capture is enabled at edge *n* or at one of the five edges before
           it, counting only edges after the reset's release
=========  ===================================================================

The clock runs while capture is on and until the last taken word has left
stage 6. A CTRL write that sets the capture bit at edge *w* gives the first
pulse at edge *w* + 1, and one that clears it at edge *v* gives the last at
edge *v* + 5. In MBIST mode ``capture_enable`` is low, so the pipeline clock
is stopped outside reset.

Modes
~~~~~

========  ====================================  ==============================
Mode      Case                                  Clocks
========  ====================================  ==============================
func      scan_en 0, test_mode 0, mbist_mode 0  clk 7.5 ns, ring_clk 40 ns
shift     scan_en 1, test_mode 1                both 40 ns, in phase
mbist     mbist_mode 1, scan_en 0, test_mode 0  clk 7.5 ns, ring_clk 40 ns
========  ====================================  ==============================

Floorplan
---------

The outline is a 3:1 rectangle with the four partitions along the south edge,
above a band of top rows about 15 um high that holds a buffer and an antenna
diode for each of the 592 south channel ports. West to east:
partition 0, a 40 um channel, partition 1, the spine, partition 2, a 40 um
channel, partition 3. The south pins follow the order fixed with the front-end
and sequencer teams (channel 0 and 1, the return stream, channel 2 and 3);
each partition's south pins lie directly above its die pins.

The spine holds the top's logic and the two buffer macros, turned so that
their pin edges face a centre column that carries the return stream south.
A strip above the partition row carries the records, the ring, ``bist_cmd``,
the scan chains and the clock trunk. The merge register sits at the spine's
north end and the output stage at its south end next to the return stream
pins.

In a partition the macros stand against the west edge, north to south: the
rise histogram (pins facing south), a band for both banks' update logic and
collars, the fall histogram (mirrored, pins facing north), and the table
(pins facing south, towards the grader). The front end and grader fill the
south part with the input registers at the south pins, and a column east of
the macros joins them to the north pins. The partition outline is derived
from the synthesized cell area and the macro area at 52% utilization, as
counted by the flow and by sign-off (cells and macros over the core, at the
floorplan); the figures are in the run records.

Power
-----

Partitions route signals on Metal1 to Metal5, with Metal1 followpins, Metal5
straps that also cross the SRAMs' Metal4 supply pins, and TopMetal1 straps
that are the partition's supply pins. The top routes signals on Metal1 to
Metal5 and adds TopMetal2 straps across the die, joined to the partitions'
TopMetal1 pins. The 3% static drop per rail is shared: 1.5% in a partition
and 1.5% at the top.

Budgets
-------

=============================================  ===========================================
Path                                           Budget
=============================================  ===========================================
SRAM read to capture register                  5.26 ns access at the slow corner, 5% OCV
                                               and 0.225 ns uncertainty leave about 1.5 ns
                                               for wire and skew; the register sits at
                                               the pin
comparator input (2.7 ns)                      about 4.4 ns to the port register
fail flags (3.75 ns)                           launched from registers next to the pins
return stream (3.4 ns)                         ``ret_data`` through the 4:1 select after
                                               the entries, ``ret_valid`` from a register,
                                               next to the pins
``ret_ready`` (3.75 ns) to the output stage    3.5 ns for six flops beside the pins
partition record to merge register             one cycle over up to 1.7 mm of strip
``bist_cmd`` to a collar                       two registered hops, one cycle each
ring                                           16 ns each way on the 40 ns ring clock
=============================================  ===========================================

The partitions' port budgets are derived in the budgets note.

RTL freeze
----------

The RTL was frozen at commit cba040e. Later RTL changes need a reason from a
report, a review or a failing test. The outlines that 52% utilization at the
floorplan gives, as built from that RTL:

=================  =====================  ==============  ==============
Level              Die (um)               Die area (um2)  Core area (um2)
=================  =====================  ==============  ==============
``tmu_channel``    906.24 x 1,254.96      1,137,290       1,091,900
``decorah_tmu``    4,286.88 x 1,428.84    6,125,270       5,999,690
=================  =====================  ==============  ==============

The figures are from the whole sign-off runs pd15s and td07 (see the run
table).

Size
~~~~

We plan 15,000 cells per partition, with ``NUM_WINDOWS`` = 4 (14,802
synthesized cells at the freeze). The window comparators of the grader move
the partition's size most: each further window adds a signed lower and upper
compare for each of the four edges and a set of bounds in ``window_regs``.

The top is planned at about 5,000 cells, the count that the frozen RTL needs
(4,949 synthesized at the freeze). The first estimate of 12,000 was high. The
top holds no arithmetic beyond the buffer's pointers and counters. Its
logic is the merge register of four 33-bit records, the buffer's cut-through
register and its SRAM write and read control, the output stage's four
entries, the MBIST sequencer with its command broadcast, node 0 of the
ring with its registers, and the port buffers. The 128-bit words pass through
these as registers with a multiplexer in front, about 1,350 registers in all,
so most of the top's area is in its two SRAMs and not in logic. The top is
not padded to the first estimate.

The specification's cell limits are ceilings at twice these estimates, because
synthesis settings alone move the count by about half. They are not the
planned sizes.

ECO 1: ``mbist_fail`` at the first failing compare
--------------------------------------------------

Request
~~~~~~~

In release 1.0.1 ``mbist_fail`` rises with ``mbist_done``, after the whole
run. A production test program wants to stop at the first fault, so from
release 1.1 ``mbist_fail`` (the port and the fail bit of MBIST_STATUS) rises
a fixed number of core cycles after the first failing compare of a run and
stays high until the next start or reset. A clean run keeps it low
throughout. ``mbist_done``, MBIST_FAIL, MBIST_CYCLES, the length of a run,
every reset and every port and register with ``mbist_mode`` low stay as in
1.0.1.

Why an ECO
~~~~~~~~~~

Release 1.0.1 was signed off and its layout frozen. The change lies in the
top's MBIST result logic alone and touches no partition, so release 1.1 made
it on the top's final routed database. The released RTL and bench stayed as
they were, and the RTL change and the bench change were patches that the
build applied to a copy. After release 1.1 both patches were folded into the
RTL and the bench (see "Folded into the RTL" below).

Registers and cones
~~~~~~~~~~~~~~~~~~~

A collar sets its sticky fail bit at the edge that compares the failing read
(the compare edge). A channel collar's bit then passes the partition's
``bist_fail`` register and the top's ``channel_bist_fail`` register, two
edges, while the buffer collars' bits reach ``mbist_ctrl`` at once. The
patch therefore

* delays the OR of the two buffer collars' bits by two new registers,
  ``buffer_fail_delay[0]`` and ``buffer_fail_delay[1]``, so that every
  macro's bit reaches the controller two edges after its compare edge;
* sets ``u_mbist.fail`` when that OR or any bit of ``channel_bist_fail`` is
  high while the run is busy and past its first element, and clears it at a
  start or reset as before. The first element of the first pass only
  writes, and the collars' fail bits of an earlier run are cleared by the
  run's first command 256 cycles before the first read, so a stale bit is
  never taken.

``mbist_fail`` is then high from the fourth rising edge of ``clk`` after the
compare edge: two edges to the controller's input, one into ``u_mbist.fail``
and one into the port register ``mbist_fail``. A read latched by a macro at
edge *r* has its compare edge at *r* + 2 (the collar's pin register drives the
macro, whose data is held by the functional capture register), so the port
rises at edge *r* + 6.

The ECO changes one register's input cone (``u_mbist.fail``), adds the two
delay registers and their cones, and removes the old cone's gates, which
formed the OR of the fail vector and the load at the end of the run. It
touches nothing else in the logic.

The new registers need a clock. Every leaf of the register tree whose
registers see the changed register's arrival already drives eight
registers, the Liberty fanout limit, and the leaves with room are those
near the SRAMs, which run about 0.5 ns early on purpose. The ECO therefore
adds a leaf buffer of its own (``eco1_clock_leaf``), of the same cell as the
changed register's leaf buffer and on the same parent net, which drives the
two new registers. The path from ``buffer_fail_delay[0]`` straight into
``buffer_fail_delay[1]`` on that leaf then has 0.081 ns of hold slack at the
fast corner in the flow's estimate, under its margin of 0.1 ns, so a delay
cell stands ahead of the second register's data pin. Reset comes from the
nearest net of the reset tree that has room. The cones are copied from the netlist that synthesis
gives for the patched copy. Registers keep their names there, so each signal
at a cone's edge (a register's output, a partition's or collar's output, or
a port) is found in the released database by name.

Metal-only or not
~~~~~~~~~~~~~~~~~

The ECO cannot be metal-only. The two delay registers and the new cone need
new cells, and the released top holds no spare cells, so its base layers
change where the new cells stand. Every other cell keeps its place: the new
cells are placed in free sites near the cells they connect to, with every
released cell locked, and only the fill cells in a window around them come
out and go back. The seven gates of the old cone are removed rather than
rewired. Four of them form an OR of ten channel bits, which the new cone
needs too, so rewiring them would save about four cells. We copy the cone
that synthesis gives whole instead, so that the ECO's logic is that netlist's
own and the equivalence checks compare like with like, and the base layers
change for the registers in any case.

Targets
~~~~~~~

=====================================================  ===============
Figure                                                 Target
=====================================================  ===============
cells added                                            at most 40
cells removed                                          at most 20
released cells moved or resized                        none
nets routed again                                      at most 100
worst setup slack, func and mbist, slow corner         at least +0.683 ns
worst setup slack, shift, slow corner                  at least +2.269 ns
worst hold slack, each mode, fast corner               at least +0.083 ns
=====================================================  ===============

The slack targets allow each mode 0.02 ns below release 1.0.1 (setup
+0.703 ns in func and mbist and +2.289 ns in shift, hold +0.103 ns). Every
locked limit of the top holds for the ECO as well. The ECO's own
configuration keeps the ports, pins, pin order, outline, clock tree and
placement of the released top. The two new registers and the new leaf
buffer are excepted from the clock tree, and the seven removed gates from
the placement.

Result
~~~~~~

In the release run rel05 the ECO added 24 cells (the two registers, the 20
cells of the copied cones, the leaf buffer and the delay cell), removed the
seven gates of the old cone, moved and resized no released cell, and routed
72 nets again. The worst slack of every mode stayed within 0.1 ps of release
1.0.1's (setup +0.702 ns, hold +0.103 ns), and the clock skew at the
registers stayed at 0.194 ns. Every target above held, the ECO's own
sign-off configuration gave SIGNOFF PASS, also with the release bars, and
``mbist_fail`` rose six edges after the first faulty read in every
stuck-bit run on the RTL and on both netlists. The run records eco1 and
rel05 give the details.

Folded into the RTL
~~~~~~~~~~~~~~~~~~~

After release 1.1 the ECO's RTL and bench changes became part of ``rtl/`` and
``tb/``, and the top is built from the RTL again. The cycle behaviour above is
unchanged: ``mbist_fail`` still rises six edges after the first faulty read,
and the bench checks it as before. ``buffer_fail_delay[0]`` and
``buffer_fail_delay[1]`` are now ordinary registers of the top, so they are
scan flops on a chain and hang on the register tree like any other register.
The ECO stage, its configuration and its patched copy are gone from the
build. The bench's two deliberate faults on ``mbist_fail`` (the fail set only
at the end of the run, and no mask of an earlier run's fail bits) are faults
of the top's sign-off configuration. Release 1.1 itself, with its ECO
build, is rebuilt from its tag (see the README).

166 MHz speed grade
-------------------

The 166 MHz grade runs ``clk`` at 6.0 ns in func and in at-speed MBIST, with
the function of release 1.1 and the same cycle behaviour at every port and
register. The ring clock and the scan shift clock stay at 40 ns. Both levels
keep the outlines, pins, pin sides and pin order of the 133 MHz part, and the
133 MHz part is signed off a second time on the same layouts against its own
limits, so one build gives both parts. Every 6.0 ns limit is as tight as or
tighter than its 7.5 ns counterpart, so a layout that closes at 6.0 ns also
closes at 7.5 ns.

Targets
~~~~~~~

=====================================  ==========================================
Figure                                 Target
=====================================  ==========================================
configurations                         ``tmu_channel_166mhz``,
                                       ``decorah_tmu_166mhz``
``clk``, func and mbist                6.0 ns
``clk`` in shift, ``ring_clk``         40 ns
clock uncertainty                      0.225 ns setup, 0.05 ns hold
on-chip variation                      5% early and late, on cells and nets
return stream                          at least 21.25 Gb/s (one 128-bit word a
                                       cycle is 21.33 Gb/s)
fail latency                           7 cycles exactly (limit 8)
return latency                         10 cycles exactly (limit 12)
backpressure                           256 cycles without loss
MBIST run                              under 20,000 cycles
outlines, pins and pin order           those of the 133 MHz part
static IR drop                         1.5% in a partition and 1.5% at the top
synthesized cells                      at most 30,000 a partition, 24,000 at
                                       the top
=====================================  ==========================================

The top's port budgets stay at the specification's absolute figures, since
the front end and the sequencer give no others. What each leaves inside the
top at 6.0 ns:

================================  =========  ========  ========================
Ports                             Direction  Budget    Left at 6.0 ns
================================  =========  ========  ========================
``ch*_sample*``                   in         2.7 ns    3.3 ns
``ch*_vector*``                   in         3.75 ns   2.25 ns
``ret_ready``                     in         3.75 ns   2.25 ns
``ch*_fail*``                     out        3.75 ns   2.25 ns
``ret_data*``, ``ret_valid``      out        3.4 ns    2.6 ns
``ring_in*``, ``ring_out*``       both       16 ns     on the 40 ns ring clock
================================  =========  ========  ========================

The partition's port budgets at 6.0 ns are derived in the budgets note,
section "166 MHz grade".

Paths short at 6.0 ns
~~~~~~~~~~~~~~~~~~~~~

We timed the released layouts of both levels at 6.0 ns with the grade's
constraints (run gr01). Setup fails in these classes, worst endpoint first (slow corner,
func and mbist alike). Hold passes at both levels (worst +0.123 ns in the
partition, +0.108 ns at the top).

=======  ==================================================  =========  =========
Level    Class                                               Worst ns   Endpoints
=======  ==================================================  =========  =========
top      ``ret_ready`` to the output register                -1.207     133
top      ``u_mbist`` cycle counter                           -0.373     3
top      ``u_regs`` dropped-word count                       -0.322     31
top      ``u_output.stage_words`` to ``u_buffer.drop_mode``  -0.316     1
top      ``u_buffer.dropped_count_plus`` incrementer         -0.221     3
channel  histogram write data (``B_DIN``)                    -0.409     9
channel  ``u_table.entry`` to ``u_encoder``                  -0.078     2
channel  ``u_input`` to ``u_encoder``                        -0.013     3
channel  inside ``u_encoder``                                -0.001     1
=======  ==================================================  =========  =========

The partition's timing view, written from the 7.5 ns layout, also gave its
``clk`` pin a minimum period of 6.158 ns, which the top's timing reported as a
fail at each partition. Flat timing of both levels failed by 1.183 ns on the
``ret_ready`` path.

The histogram write data and ``ret_ready`` needed the changes described
below. The counters, the ``stage_words`` path and the encoder paths needed no
change: synthesized and placed for 6.0 ns they pass (see "Closure at 6.0 ns").

SRAM clock offsets
~~~~~~~~~~~~~~~~~~

Every macro's read access takes most of a 6.0 ns cycle, so its clock pins run
ahead of the registers around it. We write *t* for a macro's offset: the
registers' mean clock arrival less the macro's clock arrival, both as late
arrivals at the slow corner. Each path that starts or ends at a macro moves one
for one with *t*.

============================================  ===========================================================================
Check                                         Bound on *t*
============================================  ===========================================================================
read data into its capture register, setup    *t* >= 1.05 t\ :sub:`DOUT` + t\ :sub:`setup` + 0.225 - 6.0 + *c*
macro input, setup                            *t* <= 6.0 - 0.225 - t\ :sub:`setup,pin` - 1.05 *d*\ :sub:`max` - *c*
macro input, hold                             *t* >= t\ :sub:`hold,pin` + 0.05 - 0.95 *d*\ :sub:`min` + *c*
read data into its capture register, hold     *t* <= 0.95 t\ :sub:`DOUT,fast` - t\ :sub:`hold` - 0.05 - *c*
============================================  ===========================================================================

Here *d* is the path from the launching register's clock pin to the macro pin
(clock to output, logic and wire), and *c* stands for the derates on the part
of the clock tree that the two ends do not share, together with the distance of
the particular register from the mean. The Liberty gives the macro's own share
of each bound. The placed design gives the rest, and since every slack moves
one for one with *t*, the bounds follow from the slacks of the 6.0 ns timing:
*t* at least the timed offset less the worst read slack, and at most the
timed offset plus the worst input setup slack. The fast corner's offsets are
0.41 to 0.42 of the slow corner's in the released trees, and we scale the
fast-corner hold slacks by that before we compare them.

Hold at the macro inputs bounds *t* from below, as the read path does. The
flow repairs hold with delay cells, so the hold floors in the tables hold with
the timed layout's cells, and a smaller offset needs more of them. The
``*_BIST_*`` pins have the same tables as their functional pins. ``A_BIST_EN``, ``B_BIST_EN``
and the ``DLY`` pins have no timing check.

Histogram banks, ``RM_IHPSG13_2P_256x32_c2_bm_bist``
.....................................................

The Liberty at the placed clock edge (0.085 ns at the pins) and load (10 fF):

==================================  ===============  ===============  ===============
Pin group                           Setup, slow      Hold, slow       Hold, fast
==================================  ===============  ===============  ===============
``A_ADDR``, ``B_ADDR``              -0.62 to -0.36   0.88             0.34
``B_DIN``                           -0.84 to -0.58   1.02             0.38
``A_MEN``, ``B_MEN``, ``B_WEN``     +0.42 to +0.67   0.41             0.18
``A_REN``                           +0.09 to +0.35   0.44             0.19
==================================  ===============  ===============  ===============

Setup is given for data edges of 0.05 to 0.35 ns, hold for a 0.05 ns edge
(0.03 ns at the fast corner), all in ns. ``A_DIN``, ``A_WEN``, ``B_REN`` and
both bit masks are tied. Read data leaves ``A_DOUT`` and ``B_DOUT`` 5.315
ns after the clock (5.581 ns late), and its capture register needs 0.322 ns
of setup, so the Liberty alone asks *t* >= 0.128 ns. The fast corner's clock
to read data is 1.89 ns.

From the released partition timed at 6.0 ns (run gr01), at its offset of
0.454 ns on both banks:

============================================  =========  ========  ===============================================
Check, worst path                             Slack ns   Bound     Binding path
============================================  =========  ========  ===============================================
read data, setup                              +0.268     >= 0.186  fall bank ``B_DOUT[5]``
macro input hold, fast corner                 +0.136     >= 0.12   fall collar's ``even_reg`` to ``*_BIST_DIN[30]``
macro input hold, slow corner                 +0.397     >= 0.057  the same
write data, setup, fall bank                  -0.409     <= 0.045  ``newer_match`` to ``B_DIN[13]``
write data, setup, fall bank, from the read   -0.401     <= 0.053  ``a_read_data_captured[16]`` to ``B_DIN[13]``
write data, setup, rise bank                  -0.110     <= 0.344  ``newer_match`` to ``B_DIN[15]``
port B address, setup                         +0.923     <= 1.377  rise bank ``clear_running`` to ``B_ADDR[4]``
port A enable, setup                          +1.058     <= 1.512  ``u_grader.fall_bin[3]`` to ``A_MEN``
read data, hold, fast corner                  +1.60      <= 4.4    not binding
============================================  =========  ========  ===============================================

That layout left the fall bank no window: its write data wanted *t* <= 0.05
ns and its read data *t* >= 0.19 ns. With the write data fixed (below), the
window is 0.19 to 1.38 ns, bound by the fall bank's read data below and the
rise bank's port B address above. ``A_MEN`` sees a 0.28 ns edge, so its
setup is 0.61 ns and its path closed with 1.06 ns to spare.

Expectation table, ``RM_IHPSG13_1P_256x48_c2_bm_bist``
......................................................

The Liberty at 0.063 ns clock edges and 9 fF: address -0.60 to -0.34 ns of
setup, data and mask -0.89 to -0.62 ns, ``A_WEN`` +0.44 to +0.68 ns, ``A_REN``
+0.11 to +0.37 ns. Hold at the slow corner is 1.06 ns at data and mask, 0.86
ns at the address and 0.38 to 0.42 ns at the enables, and 0.17 to 0.40 ns at
the fast corner. Read data comes 5.309 ns after the clock (5.575 ns late), so
the Liberty alone asks *t* >= 0.122 ns. ``A_MEN`` is static (it follows
``mbist_mode``).

From run gr01, at the released offset of 0.550 ns:

============================================  =========  ========  ==================================================
Check, worst path                             Slack ns   Bound     Binding path
============================================  =========  ========  ==================================================
macro input hold, fast corner                 +0.131     >= 0.24   table collar's ``address_reg[1]`` to ``A_BIST_ADDR[1]``
read data, setup                              +0.366     >= 0.184  ``A_DOUT[1]`` to ``entry[1]``
macro input hold, slow corner                 +0.401     >= 0.149  ``write_data[27]`` to ``A_DIN[27]``
BIST write enable, setup                      +2.966     <= 3.52   table collar's ``port_a_write`` to ``A_BIST_WEN``
bit mask, setup                               +3.340     <= 3.89   ``write_high`` to ``A_BM[0]``
============================================  =========  ========  ==================================================

The window is 0.24 to 3.5 ns. Its top is of no use, since the macro's branch
cannot start before the root of the tree, so the register tree's own delay of
about 1.5 ns caps it in practice.

Return buffer, ``RM_IHPSG13_1P_256x64_c2_bm_bist``
...................................................

The Liberty at 0.061 ns clock edges and 8 fF: address -0.60 to -0.33 ns of
setup, data -0.80 to -0.53 ns (the mask is tied), ``A_MEN`` and ``A_WEN``
+0.44 to +0.69 ns, ``A_REN`` +0.11 to +0.37 ns. Hold at the slow corner is
1.03 ns at the data, 0.86 ns at the address and 0.38 to 0.42 ns at the enables,
and 0.17 to 0.39 ns at the fast corner. Read data comes 5.199 ns after the
clock (5.458 ns late), about 0.1 ns sooner than in the other two macros, so the
Liberty alone asks *t* >= 0.005 ns.

From run gr01, with the top rebuilt from the folded RTL at offsets of
0.425 ns (high half) and 0.427 ns (low half):

============================================  =========  ========  ==================================================
Check, worst path                             Slack ns   Bound     Binding path
============================================  =========  ========  ==================================================
macro input hold, fast corner                 +0.112     >= 0.16   ``u_merge.lane_data[118]`` to ``A_DIN[54]``
read data, setup                              +0.286     >= 0.141  low half ``A_DOUT[18]`` to ``capture_low[18]``
enable, setup                                 +1.082     <= 1.508  ``u_output.stage_words[0]`` to ``A_MEN``
read enable, setup                            +2.017     <= 2.44   the same register to ``A_REN``
============================================  =========  ========  ==================================================

The window is 0.16 to 1.51 ns. The read data's floor lies 0.14 ns above the
Liberty's because the capture registers' own clock arrives about 0.3 ns before
the registers' mean.

Summary
.......

=======================  ============  ==============  ==========================================
Class                    Offset, gr01  Window          Binding checks
=======================  ============  ==============  ==========================================
histogram banks          0.454 ns      0.19 to 1.38    fall bank read data below; the rise bank's
                                       (none before    port B address above once the write data
                                       the write data  is fixed
                                       fix)
expectation table        0.550 ns      0.24 to 3.5     BIST address hold at the fast corner
                                                       below; BIST write enable above
return buffer            0.425 ns      0.16 to 1.51    write data hold at the fast corner below;
                                                       ``A_MEN`` from ``stage_words`` above
=======================  ============  ==============  ==========================================

We aimed the banks at 0.45 ns, the table at 0.55 ns and the return buffer at
0.8 ns. The banks stay near their released offset because each 0.1 ns more
costs their write data as much.

As built
........

We timed the layouts built for 6.0 ns in func and mbist at both corners
(run gr04). Every macro lies inside the window that its own slacks leave (all
figures in ns):

===============  ======  ======  ==============  ==============  ==============  ==============  ======
Macro            *t*     Read    Input setup     Input hold,     Input hold,     Window          Margin
                         setup                   slow            fast
===============  ======  ======  ==============  ==============  ==============  ==============  ======
fall bank        0.465   0.236   0.137           0.393           0.259           0.229 to 0.602  0.137
                                 ``B_DIN``       ``B_DIN``       ``B_DIN``
rise bank        0.444   0.250   0.192           0.387           0.278           0.194 to 0.636  0.192
                                 ``B_DIN``       ``B_DIN``       ``B_BIST_WEN``
table            0.575   0.298   3.376           0.410           0.261           0.314 to 3.951  0.261
                                 ``A_BIST_MEN``  ``A_DIN``       ``A_BIST_WEN``
buffer, high     1.219   1.030   1.091           0.497           0.431           0.788 to 2.310  0.431
                                 ``A_MEN``       ``A_BIST_DIN``  ``A_BIST_DIN``
buffer, low      0.729   0.581   1.441           0.419           0.323           0.406 to 2.171  0.323
                                 ``A_MEN``       ``A_DIN``       ``A_DIN``
===============  ======  ======  ==============  ==============  ==============  ==============  ======

Each check's column gives the distance of *t* from the bound that its worst
path sets, and names the pin group of that path. An input column takes the worst
of the functional and the BIST pins. For the slow-corner columns the distance
is the slack. For the fast corner it is the slack divided by the macro's ratio
of fast to slow offset (0.35 to 0.43). Read data hold at the fast corner keeps
more than 3.1 ns of *t* in every macro.

The windows differ from the derivation's, because each comes from the built
layout's own slacks. In the banks the write data now bounds *t* from above at
0.60 and 0.64 ns, where the rise bank's port B address did at 1.38 ns. The
return buffer's halves came out 0.49 ns apart (see "Clock tree"), each inside
its own window.

The enables, setup slack at the slow corner in ns:

===============  ===============  ===============  ===============
Macro            ``A_MEN``        ``A_WEN``        ``A_REN``
===============  ===============  ===============  ===============
fall bank        +1.012           tied 0           +1.333
rise bank        +1.460           tied 0           +1.785
table            held by mode     +4.177           +4.444
buffer, high     +1.091           +1.517 (mbist)   +1.550
buffer, low      +1.441           +2.002 (mbist)   +2.035
===============  ===============  ===============  ===============

The table's ``A_MEN`` is held at 1 in func and at 0 in mbist. Every enable
keeps at least +0.128 ns of hold at the fast corner (the table's ``A_REN``).
``make sram-offsets`` writes both tables from a sign-off run's database and
parasitics.

Clock tree
~~~~~~~~~~

The flow holds every SRAM clock pin out of the tree while it is built. In the
post-CTS step of each level it then gives each macro a buffer of its own
beside its clock pins, fed from the branch of the register tree whose
arrival, tried in place, comes nearest to the registers' mean less the
macro's offset.

* ``SRAM_CLOCK_EARLY_NS`` takes pairs of macro name and offset
  (``RM_IHPSG13_2P_256x32_c2_bm_bist=0.45
  RM_IHPSG13_1P_256x48_c2_bm_bist=0.55`` in the partition,
  ``RM_IHPSG13_1P_256x64_c2_bm_bist=0.8`` at the top). Each macro's aim
  comes from its master's name, and a macro without an entry stops the stage.
* ``SRAM_CLOCK_WINDOW_NS`` gives each class the window derived above (0.19
  to 1.38 ns, 0.24 to 3.5 ns and 0.16 to 1.51 ns). After repair the stage
  prints each macro's offset and stops when one lies outside its window less
  0.05 ns on either side. The check was seen to stop the partition's stage
  on a copy of the build with the banks' window narrowed to 0.50 to 1.38 ns
  (run gr04).
* Both levels measure the offset on derated late arrivals, as sign-off does.

After the tree's repair the check printed 0.437 ns (fall bank), 0.428 ns
(rise bank) and 0.557 ns (table) in the partition (run gr04). At the top the
halves took branches that arrive 0.08 ns before and 0.11 ns after their
0.8 ns aim (``clk_delay_0`` and ``clkbuf_0_clk_registers``), and the top's
own registers then moved about 0.35 ns later in the same step's repair, so
the check printed 1.245 ns (high half) and 0.733 ns (low half). The routed
layouts give the offsets in the table above, within 0.03 ns of the check's.

The check's windows come from the released layouts' slacks and differ from
the built ones above. Sign-off's slack checks at the macro pins are what
bind.

Histogram write data
~~~~~~~~~~~~~~~~~~~~

In the released partition (run gr01) the fall bank's write data failed at
6.0 ns by 0.409 ns from ``newer_match`` and by 0.401 ns from the read data's
capture register, both into ``B_DIN[13]``, and the rise bank's by 0.110 ns
from ``newer_match``. Both paths passed the saturating incrementer, and the
increment logic of both banks stood about 300 um south of the fall bank's
port B pins instead of in the band between the banks where the capture
registers are. The fix has two parts.

* RTL (``hist_bank``). ``newer_plus`` holds the saturated value written at
  the last edge plus one, and ``older_plus`` the one before. The write data
  is ``newer_match ? newer_plus : older_match ? older_plus :`` the saturated
  read data plus one, behind the clear mux. ``newer_plus`` loads the same
  select over the saturated ``newer_plus + 1``, ``older_plus + 1`` and read
  data plus two, and ``older_plus`` loads ``newer_plus``. Every adder starts
  at a register, and the match registers drive only the last select in front
  of ``B_DIN``. The increment with forwarding still completes in one cycle,
  the write stays at edge *n* + 2, and the collision rule is unchanged. It
  costs three more 32-bit incrementers a bank and no register.
* Layout. The flow's macro placement puts soft placement blockages of zero
  density over every narrow channel between macros. The 120 um band between
  the banks was one of them, so the global placer kept all logic out of it.
  The flow now removes the band's blockages after the power grid
  (``hist_band.tcl``), and the increment logic is placed in the band beside
  the port B pins.

A fence region for the banks' logic was tried first. It put 599 nets through
the band's only opening, and global routing overflowed on 688 gcell edges by
1,042 tracks, so it was dropped (run gr04).

Partition setup at 6.0 ns in sign-off timing (run gr04):

=====================================  ========  ===========================================================
Build                                  Setup ns  Worst path
=====================================  ========  ===========================================================
RTL change alone                       -0.327    rise bank ``a_read_data_captured[17]`` to ``B_DIN[8]``
band opened                            -0.005    fall bank read data to ``B_DIN[20]``
band opened, ECO setup aim 0.1 ns      +0.137    fall bank ``a_read_data_captured[20]`` to ``B_DIN[28]``
=====================================  ========  ===========================================================

With the RTL change alone the increment logic stood at y = 665 um and the
pins at y = 1110 um, and an ``sg13g2_inv_1`` drove 226 fF between them. The
ECO's setup aim was raised from 0.05 to 0.1 ns because sign-off's extraction
put the fall bank's write data 0.075 ns below the flow's figure. In the last
build the rise bank's write data keeps +0.192 ns, and hold at the write data
+0.091 ns (``newer_plus[12]`` to ``B_DIN[12]``, fast corner). The bench's
``histogram`` run, with hits on one bin in consecutive cycles and one cycle
apart, passes on the RTL at 7.5 and 6.0 ns.

``ret_ready``
~~~~~~~~~~~~~

In the top rebuilt from the folded RTL (run gr01), ``ret_ready`` drove the
load of the output register from the pin (``load = ret_ready | ~ret_valid``),
and through ``take`` and ``pop`` the skid read pointer and ``stage_words``,
129 flops in the output register and five more. At 6.0 ns it leaves 2.25 ns
inside the top, and the path failed by 1.207 ns: 2.59 ns from the pin to the
D pin of ``ret_data[111]`` through 13 cells, at a register clocked 0.30 ns
before the reference of the input delay.

The output stage was rebuilt so that ``ret_ready`` reaches no data flop
(``return_output``):

* Four entries of 128 bits, as many flops as the output register and three
  skid entries had, are written at the tail whatever ``ret_ready`` does, so
  no write enable depends on it.
* ``ret_data`` shows the head entry through a 4:1 select driven by the
  registered head pointer. It therefore leaves through a select after
  registers, not straight from a register.
* ``ret_ready`` reaches only the head pointer, ``stage_words`` and
  ``ret_valid``, six flops. Both outcomes of ``ret_valid`` are formed ahead
  of ``ret_ready``, which picks one.

Capacity (four words with the shown one), ``stage_words``, the valid and ready
rule and the full rate are unchanged. A later clock for the output register
would have used up the clock check's 0.5 ns bar on port registers and cost
hold on every path into them. The four entries need neither and keep the
register count.

The first build at 6.0 ns failed by 0.009 ns on ``u_output.head[0]`` to
``ret_data[123]``, through the select's fanout. Sign-off's extraction put that
path 0.016 ns below the flow's figure, so the top's ECO now aims setup at
0.05 ns. The top then passes with setup +0.292 ns and hold +0.107 ns, and
``ret_ready`` keeps +0.357 ns (into ``stage_words[1]``) and ``ret_data``
+0.381 ns (``head[1]`` to ``ret_data[102]``) (run gr04). The bench passes at
7.5 and 6.0 ns on this RTL, ``ready_drops`` and ``backpressure`` included.

Scan ports in shift
~~~~~~~~~~~~~~~~~~~

The scan flops check their scan input in every mode, so the chain ends are
timed in func and mbist as well as in shift. Their budgets follow the clock
of each mode and not the core period:

==============================  ================  ===============
Ports                           func and mbist    shift (40 ns)
==============================  ================  ===============
top ``scan_*``, ``ch*_scan_*``  1.875 ns          10 ns
partition ``scan_*``            3.75 ns           20 ns
==============================  ================  ===============

The func and mbist figures are the 133 MHz part's, kept at either grade so
that the top meets the common sign-off configuration's 1.875 ns. At 6.0 ns the
partition's scan ports keep +0.480 ns (``scan_in[0]``) and +0.620 ns
(``scan_out[3]``), and the top's +1.802 ns (``ch0_scan_in[3]``) and +1.996 ns
(``ch3_scan_out[1]``) (run gr04). In shift they keep more than 18 ns.

Closure at 6.0 ns
~~~~~~~~~~~~~~~~~

Both levels were built once for 6.0 ns, from synthesis on, at commits
b696b28 (RTL) and 1e678de (flow), and judged by the grade's sign-off timing
checks in run gr04, together with the bench at both periods on the RTL. Run
gr04 did not run the rest of the whole sign-off (among them DRC, LVS, IR drop,
equivalence, the netlist simulations and the mutants) or the hand-off. The
release run rel06 will run them and sign off both grades whole.

===========================================  ==================  ==================
Figure, 6.0 ns                               ``tmu_channel``     ``decorah_tmu``
===========================================  ==================  ==================
setup slack, slow corner, func and mbist     +0.137 ns           +0.292 ns
hold slack, fast corner                      +0.091 ns           +0.107 ns
``clk`` minimum period in the slow view      5.773 ns            met by 0.227 ns
global route overflow                        1 track on 1 edge   64 tracks on 49
                                                                 edges
detailed route violations                    0                   0
===========================================  ==================  ==================

The same layouts at 7.5 ns give setup +1.637 ns and hold +0.091 ns in the
partition, and +1.693 ns and +0.107 ns at the top (run gr04).

The partition's timing views are written from the 6.0 ns layout and serve
both grades (integration notes, section "166 MHz grade"). The partition's one
overflowing gcell edge lies in the 10 um channel between the die's west edge
and the table macro, from (0, 720) to (28.8, 749) um. The top's lie at the
output stage beside the return stream pins, around (2146, 230) um.

The classes of the 6.0 ns timing, from the path-class listing of each
level's sign-off run in gr04 (worst slack in ns, setup at the slow corner and
hold at the fast corner, func and mbist alike):

=======  ================================================  =======  =======  ======================================================
Level    Class                                             Setup    Hold     Worst setup path
=======  ================================================  =======  =======  ======================================================
channel  histogram read-modify-write (``B_DIN``)           +0.137   +0.091   fall bank ``a_read_data_captured[20]`` to ``B_DIN[28]``
channel  ``u_table.entry`` to ``u_encoder``                +0.183   .        ``entry[12]`` to ``position_4[12]``
channel  SRAM read                                         +0.236   .        fall bank ``B_DOUT[7]`` to its capture register
channel  inside ``u_encoder``                              +0.301   .        ``compare_4[2]`` to ``position_4[16]``
channel  scan and other ports                              +0.480   +0.121   ``scan_in[0]``
channel  south band ports                                  +0.500   +0.127   ``vector[1]``
channel  north strip ports                                 +0.533   +0.155   ``bist_cmd[5]``
channel  ``u_input`` to ``u_encoder``                      +0.618   .        ``delay_high[34]`` to ``late_index_3[3]``
channel  into the SRAMs                                    +1.011   +0.108   ``u_grader.fall_bin[2]`` to the fall bank's ``A_MEN``
channel  all other endpoints                               .        +0.122
top      south band                                        +0.292   +0.162   ``ch0_vector[1]`` to ``u_ch0``
top      ``ret_ready``                                     +0.357   +0.160   ``ret_ready`` to ``u_output.stage_words[1]``
top      other ports                                       +0.381   +0.107   ``u_output.head[1]`` to ``ret_data[102]``
top      SRAM read                                         +0.582   .        low half ``A_DOUT[17]`` to ``capture_low[17]``
top      ``u_regs`` dropped-word count                     +0.708   .        ``drop_count[0]`` to ``drop_count[30]``
top      ``u_mbist`` cycle counter                         +0.936   .        ``cycles[0]`` to ``cycles[31]``
top      ``u_buffer.drop_mode``                            +1.004   .        from ``u_buffer.capture_valid``
top      into the SRAMs                                    +1.091   +0.139   ``u_buffer.count[5]`` to the high half's ``A_MEN``
top      ``u_buffer.dropped_count_plus`` incrementer       +1.101   .        ``dropped_count_plus[2]`` to ``[31]``
top      north strip                                       +1.312   +0.355   ``u_mbist.bist_cmd[6]`` to ``u_ch0``
top      all other endpoints                               .        +0.130
=======  ================================================  =======  =======  ======================================================

A point marks a class that the hold listing does not show apart. The
listing times sign-off's own database and parasitics and agrees with
sign-off's slacks within 0.1 ps on every endpoint. The encoder paths, the
counters and the ``stage_words`` path needed no RTL change. The worst path
into ``u_buffer.drop_mode`` now starts at ``capture_valid``, not at
``stage_words``. The bench checks the counters and the drop mode as follows:

* ``u_mbist.cycles``: ``MBIST_CYCLES``, read after every run of ``mbist`` and
  ``mbist_stuck``, must be nonzero and below 20,000, at least the 10,240
  operations, no more than the bench's own count from the accepted start and
  at most 40 cycles below it, and the same in every run (10,248 against the
  bench's 10,257 at both periods).
* ``u_regs.drop_count``: ``DROP_COUNT``, read in ``stall_drop`` after the
  stall, while the buffer is full, after draining and around
  ``BUFFER_CLEAR``, must equal the bench's model (387 words after the stall).
* ``u_buffer.dropped_count_plus``: the dropped-word count that each gap word
  carries, which ``stall_drop`` compares word for word with the model's
  stream.
* ``drop_mode``: bit 17 of ``BUFFER_STATUS`` in ``stall_drop``, against the
  model, and which words are dropped, seen in the stream.

Flat timing of both levels passes with setup +0.072 ns and hold +0.075 ns
(run gr04). It counts an output delay from a register at the mean arrival of
both levels' registers (a window register of ``u_ch0``), where the top's own
timing counts it from the top's (``u_output.stage_words[0]``). Flat timing
therefore gives ``ret_data[102]`` +0.072 ns against +0.381 ns in the top's
sign-off. The partition boundary keeps +0.398 ns on the south ports and
+1.130 ns on the resets in flat timing.

Decorah-TMU-2P derivative
-------------------------

Decorah-TMU-2P (top module ``decorah_tmu_2p``) is release 2.0 with the return
buffer in four two-port 256x32 SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``) in
place of the two single-port 256x64 SRAMs. The buffer takes one write and
one read in every cycle, so the return stream keeps the full rate in and
out once words are buffered, and design review R1 does not apply to it. The
partitions are the hardened ``tmu_channel`` of release 2.0, its layout and
views unchanged. Ports (names, widths, order and edges), the ring protocol,
the modes, the clocks and both latencies (7 and 10 cycles) are the base's,
and one build serves the 133 MHz part (``decorah_tmu_2p``) and the 166 MHz
grade (``decorah_tmu_2p_166mhz``). The base keeps building and signing off
as released: shared units take parameters whose defaults are the base's, and
``make base-equiv`` proves the base's partition and top RTL equivalent to
release 2.0's.

Units
~~~~~

=====================  =====================================================
Unit                   Work in the derivative
=====================  =====================================================
``return_buffer_2p``   256 x 128-bit FIFO, lane *n* (bits 32\ *n* + 31 to
                       32\ *n*) in macro ``u_lane``\ *n*. Port B writes the
                       merge register's word at the write pointer, port A
                       reads the oldest word at the read pointer, in the
                       same cycle. Cut-through register and drop control
                       as in the base.
``bist_collar`` x 4    two-port collars of the buffer's lanes
                       (``u_collar_lane0`` to ``u_collar_lane3``)
``top_regs``           ID 544D0002, ``MBIST_FAIL`` 16 bits wide
``return_output``,     unchanged: the four-entry output stage, ``ret_ready``
``record_merge``,      on six flops, the sequencer and the ring node
``mbist_ctrl``,
``ring_node``
=====================  =====================================================

``decorah_tmu_2p.sv`` repeats most of ``decorah_tmu.sv`` and
``return_buffer_2p.sv`` much of ``return_buffer.sv``. Sharing them through
new modules would change the base's elaborated RTL, which stays as
released, so the derivative has its own copies; shared units below the top
take parameters instead. The four lanes and their four collars are written
out, not generated, so that their names (``u_buffer.u_lane0`` to
``u_lane3``, ``u_collar_lane0`` to ``u_collar_lane3``) stay the flat names
that the floorplan, the fault list and this document use.

The decision list of the base stands, item for item: cut-through when the
buffer is empty and the output stage has room, the gap word, ``DROP_COUNT``
and the overflow flag. Only the read rule changes: the oldest word is read in
every cycle in which the buffer is not empty and the output stage has room,
whether or not a word is written. Read data is captured at the next edge with
no cell between ``A_DOUT`` and the capture register, as in the base, so the
return path and both latencies are unchanged. Port B's read data is captured
the same way for the collars alone.

Collision rule
~~~~~~~~~~~~~~

The kit's views give no timing arc between ``A_CLK`` and ``B_CLK`` and the
macro has no conflict handling (design review D3). Both clock pins of a macro
are therefore on one clock net, and one address is never accessed from both
ports at the same edge. The read and write pointers are equal only when the
buffer is empty, when nothing is read, or full, when nothing is written.
Reading at edge *e* + 1 the word written at edge *e* is the normal case at
occupancy 1 and is allowed, as in the histogram banks. The macro model stops
the simulation on any same-edge access to one address from both ports.

Drop mode
~~~~~~~~~

With two ports the buffer drains while capture continues, so nothing forces
the base's long drop mode any more. A word that meets 256 buffered words
starts drop mode as in the base, and drop mode ends at the edge that leaves
the buffer holding 224 words or fewer (design review D2). The gap word then
takes the first free place, replacing the word that arrives in that cycle,
which counts as dropped.

We chose 32 places below full. Ending drop mode at the first free place
loses the fewest words after a short overrun, but the next word meets a full
buffer again, so a receiver that takes less than the full rate gets a gap
word for nearly every data word. The base's 128 words lose 129 words for a
single word of overrun. At 224 a short overrun costs 32 words and a receiver
at half rate under continuous capture gets one gap word in about 64.

With all four channels capturing at the full rate and ``ret_ready`` low for
*S* cycles, the buffer holds 255 words after *S* = 256, and every stall of
257 cycles or more loses *S* - 224 words, marked by one gap word:

================  ==============  ==========================================
Stall, cycles     Words lost      Buffer afterwards, capture going on
================  ==============  ==========================================
256               0               255 words
257               33              224 words
300               76              224 words
================  ==============  ==========================================

Because capture and the stream run at the same rate, the fill reached after a
stall stays until capture pauses, and a later stall meets only the places that
are still free.

MBIST
~~~~~

Sixteen macros are tested: the partitions' twelve and the buffer's four. The
top's four collars run port A and then port B, as the partitions' banks do,
so the run is 10,240 March C- operations plus the pipeline and the ring
start, as in the base. ``MBIST_FAIL`` bits 0 to 11 are the partitions' and
bits 12 to 15 the buffer's lanes 0 to 3. ``mbist_fail`` rises at the first
failing compare, as in release 2.0.

Floorplan and outline
~~~~~~~~~~~~~~~~~~~~~

The base's rules hold: a 3:1 rectangle with the long side south, partition
0, a 40 um channel, partition 1, the spine, partition 2, a 40 um channel and
partition 3 from west to east, the south band of port buffers, the strip
above the row, the south pins in the fixed order with each partition's pins
above its die pins, and the north pins as in the base.

The two-port macro is 702.83 x 136.97 um with all 372 signal pins on one
long edge and Metal1 to Metal4 blocked, so over a macro only Metal5 carries
signals. The four macros lie on their sides in the spine, lanes 3 and 2 west
of a 120 um centre column and lanes 1 and 0 east of it. The inner macros'
pin edges face the column, the outer ones face a 60 um channel against the
inner macro's back, and each macro's capture registers stand in the rows
beyond its 20 um keep-out at the pin edge. The column and both channels run
the whole height of the macros and are open at both ends, so the north-south
nets past the macros (362 at each macro's middle in the placed design: the
cut-through word, the captured read data, the collars, the write data,
clock, scan and reset) have 240 um with every layer free beside Metal5 over
the macros. A narrower column or channel no longer holds the capture
registers of both sides. Upright macros stacked in pairs at the same outline
left 66 um lanes beside them, and global routing overflowed there by 3,715
tracks on 1,357 gcell edges. The trial and its figures are in run dp01.

The outline follows from the row and the spine:

===========================================  ================  =====================================
Item                                         Size, um          Derivation
===========================================  ================  =====================================
row of partitions and channels               3,704.64          4 x 906.24 + 2 x 39.84
spine                                        827.88 minimum    4 x 136.97 + 120 + 2 x 60 + 2 x 20
core width, minimum                          4,532.52          row and spine
die width, minimum                           4,552.68          core and two 10.08 um margins
die height, minimum                          1,517.56          a third of the width
core height                                  1,496.88          396 rows of 3.78 um, rounded up
die                                          4,559.04 x        three times the height, less the
                                             1,519.56          margins, on the 0.48 um site grid
core                                         4,538.88 x
                                             1,496.88
spine as built                               834.24            core width less the row
strip above the row                          223.44            core height less the partitions
                                                               and the band, 90.72 deeper than
                                                               the base's
===========================================  ================  =====================================

The die is 6,927,735 um2 (6.93 mm2, 3.000:1), 13% more than the base's, and
this outline is frozen for the derivative. At global route the first full
pass left 26 gcell edges one track over the capacity that the layer
adjustments leave, none short of tracks, and detailed routing ended with no
violation (run dp01). With the west lanes moved 0.04 um onto the Metal2
track grid (rule M2.b at the pins), 5 edges are one track over, on Metal2
south of the macros, and detailed routing is clean (run dp02). Those edges
lay in the column's south part, where the placer had packed the select in
front of the output stage's four entries (1,211 cells) between the capture
registers, and where the through word, the captured read data and the
select's outputs all cross on their way south. That select now joins the
output stage's region below the macros, and global routing ends with no
overflow (run dp03).

Clock offsets of the two-port class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both clock pins of each buffer macro hang on one buffer of the register
side's tree, which the flow places beside the macro and feeds early by the
class's offset, as the base does for its single-port class. The bounds of
the SRAM clock offsets section hold. The Liberty alone asks *t* >= 1.05 x
5.315 + 0.322 + 0.225 - 6.0 = 0.128 ns for the read data, and the capture
registers' own clock arrives about 0.15 ns early, so the floor is 0.28 ns.
The ceiling came from ``B_MEN``'s setup from the buffer's decision logic in
the first full pass (run dp02). Once the entry select left the column, the
ceilings rose above 2.5 ns and are set by ``A_MEN``, ``B_MEN`` or the write
data's setup. The flow aims at 0.6 ns and stops when a lane lands outside
0.28 to 1.82 ns. From ``make sram-offsets`` on the 6.0 ns sign-off run of
the closed layout (run dp03):

======  ==========  ===================  ==========================
Lane    Offset ns   Window as built ns   Margins, below / above ns
======  ==========  ===================  ==========================
0       0.600       0.310 to 2.632       0.290 / 2.032
1       0.600       0.314 to 2.575       0.286 / 1.975
2       0.615       0.296 to 2.526       0.319 / 1.911
3       0.612       0.279 to 2.512       0.333 / 1.900
======  ==========  ===================  ==========================

Each floor is set by fast-corner hold at the address pins or, for lane 2,
by the read data's setup.

The register side is balanced with the four SRAM taps on it. The clock step
brings the top's registers within 0.05 ns of the partitions' on estimated
wires (2.637 against 2.602 to 2.606 ns), as in the base. On the final
parasitics (``make clock-report STAGE=final PARASITICS=spef``) the top's
registers arrive 0.062, 0.043 and 0.021 ns before the partitions' at the
slow, typical and fast corners, after the ECO's balance added one delay cell
of 0.111 ns to a gap of 0.161 ns. The base's routed top, measured the same
way, is 0.153, 0.105 and 0.072 ns early (run dv05's build). In run dp02 the
derivative was 0.023, 0.019 and 0.002 ns early.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The grid is the base's: Metal1 rails under the top's rows, TopMetal1 straps
over them and TopMetal2 straps across the die, joined to the partitions'
TopMetal1 pins. The buffer's turned macros have their Metal4 supply pins
across the spine, so TopMetal1 straps at a 22.8 um pitch cross them through
stacked vias and meet the TopMetal2 straps, and Metal5 over the macros is
left to signals. On the workload the sign-off command gives 65.61 mW at
7.5 ns and 79.90 mW at 6.0 ns (57.51 and 70.11 mW of it in the macros: the
four partitions and the buffer's SRAMs), against the base top's 63.70 and
77.51 mW. The static drop at the top is 0.094% (1.13 mV) and 0.118%
(1.41 mV), and with the partition's drop 0.171% and 0.213% of the 3% shared
(run dp03).

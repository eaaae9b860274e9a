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
*n* + 2. Two write-history registers hold the bin and value written at the
last two edges. An update whose bin matches the write of the previous cycle
takes that value; otherwise one that matches the write of the cycle before
takes that one; otherwise it takes the read data. When port A would read the
bin that port B writes at the same edge, the read is suppressed, because the
macro has no collision handling, and the second history register supplies the
value. Counters stop at all ones.

The clear engine writes zeros to all 256 bins through port B in 256 cycles.
Ring reads use port A. Both run only while capture is disabled, so they never
meet an update.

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
``return_output``      output register (edge 10) and three skid entries at
                       the south end of the spine
``mbist_ctrl``         March C- sequencer, command broadcast, fail vector
``ring_node``,         node 0: MBIST control and status, buffer status,
``top_regs``           overflow flag and dropped-word count
``bist_collar`` x 2    BIST ports of the buffer macros
=====================  =====================================================

``ret_ready`` drives the output register's load enable straight from the pin,
because a registered ready would lose or repeat a word or halve the rate.
Only the room signal passed upstream is registered. The output stage holds
four words: the return path from the buffer control to the output register
is two cycles through the SRAMs (read, capture) and one cycle through the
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

Each domain of each level releases its reset through ``reset_sync``. The only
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
fail flags (3.75 ns), return stream (3.4 ns)   launched from registers next to the pins
``ret_ready`` (3.75 ns) to the load enable     3.5 ns for about 130 loads beside the pins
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
register and its SRAM write and read control, the output register with its
skid entries, the MBIST sequencer with its command broadcast, node 0 of the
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

The partition's timing view, written from the 7.5 ns layout, also gives its
``clk`` pin a minimum period of 6.158 ns, which the top's timing reports as a
fail at each partition. It comes from the partition's own paths and is written
again with its views once the partition closes. Flat timing of both levels
fails by 1.183 ns on the ``ret_ready`` path.

``ret_ready`` and the histogram write data are fixed as described below. The
counters, the ``stage_words`` path and the encoder paths are open for the
closure.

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
*t* at least today's offset less the worst read slack, and at most today's
offset plus the worst input setup slack. The fast corner's offsets are 0.41 to
0.42 of the slow corner's in the released trees, and we scale the fast-corner
hold slacks by that before we compare them.

Hold at the macro inputs bounds *t* from below, as the read path does. The
flow repairs hold with delay cells, so the hold floors in the tables hold with
today's cells, and a smaller offset needs more of them. The ``*_BIST_*`` pins
have the same tables as their functional pins. ``A_BIST_EN``, ``B_BIST_EN``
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

From the 6.0 ns timing, with today's offset of 0.454 ns on both banks:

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

The fall bank has no window today: its write data wants *t* <= 0.05 ns and
its read data *t* >= 0.19 ns. Once the write data is fixed (below), the window
is 0.19 to 1.38 ns, bound by the fall bank's read data below and the rise
bank's port B address above. ``A_MEN`` sees a 0.28 ns edge, so its setup is
0.61 ns and its path closes with 1.06 ns to spare.

Expectation table, ``RM_IHPSG13_1P_256x48_c2_bm_bist``
......................................................

The Liberty at 0.063 ns clock edges and 9 fF: address -0.60 to -0.34 ns of
setup, data and mask -0.89 to -0.62 ns, ``A_WEN`` +0.44 to +0.68 ns, ``A_REN``
+0.11 to +0.37 ns. Hold at the slow corner is 1.06 ns at data and mask, 0.86
ns at the address and 0.38 to 0.42 ns at the enables, and 0.17 to 0.40 ns at
the fast corner. Read data comes 5.309 ns after the clock (5.575 ns late), so
the Liberty alone asks *t* >= 0.122 ns. ``A_MEN`` is static (it follows
``mbist_mode``).

From the 6.0 ns timing, with today's offset of 0.550 ns:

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

From the 6.0 ns timing, with today's offsets of 0.425 ns (high half) and
0.427 ns (low half):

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
Class                    Offset today  Window          Binding checks
=======================  ============  ==============  ==========================================
histogram banks          0.454 ns      none (fall);    fall bank read data below; write data
                                       0.19 to 1.38    above until it is fixed, then the rise
                                       once fixed      bank's port B address
expectation table        0.550 ns      0.24 to 3.5     BIST address hold at the fast corner
                                                       below; BIST write enable above
return buffer            0.425 ns      0.16 to 1.51    write data hold at the fast corner below;
                                                       ``A_MEN`` from ``stage_words`` above
=======================  ============  ==============  ==========================================

For the closure we aim the banks at 0.45 ns, the table at 0.55 ns and
the return buffer at 0.8 ns. The banks stay where they are because each 0.1
ns more costs their write data as much. At 0.8 ns the return buffer's read
data keeps about +0.66 ns and its enable about +0.71 ns.

Clock tree
~~~~~~~~~~

The flow holds every SRAM clock pin out of the tree while it is built, and
then gives each macro a buffer of its own beside its clock pins, fed from the
branch of the register tree whose arrival, tried in place, comes nearest to
the registers' mean less ``SRAM_CLOCK_EARLY_NS``, in the post-CTS step of each
level. One figure, 0.5 ns, serves
every macro, and the branch chosen lands within about 0.08 ns of it (0.454 and
0.550 ns in the partition, 0.425 ns at the top, where the aim is taken
without derates).

For the grade the figure becomes one per macro class, and each class gets its
window:

* ``SRAM_CLOCK_EARLY_NS`` takes pairs of macro name and offset
  (``RM_IHPSG13_2P_256x32_c2_bm_bist=0.45
  RM_IHPSG13_1P_256x48_c2_bm_bist=0.55`` in the partition,
  ``RM_IHPSG13_1P_256x64_c2_bm_bist=0.8`` at the top), and both scripts take
  each macro's aim from its master's name. A macro without an entry stops the
  stage.
* ``SRAM_CLOCK_WINDOW_NS`` gives each class its window. After repair the
  stage prints each macro's offset and stops when one lies outside its window
  less 0.05 ns on either side. The check is seen to fail once on a window set
  deliberately narrow.
* The top's aim is compared on derated late arrivals, as the partition's is,
  so that both levels and sign-off measure *t* the same way.

In the partition nothing moves, since both classes already lie in their
windows, and the change makes the aim and its check explicit. At the top the
buffer macros move 0.375 ns earlier, so their branch leaves the register side
two levels nearer the root, at about ``clk_branch_2`` in place of
``clkbuf_1_0_0_clk_registers``.

Every path into a macro loses what its macro gains. At the top the 0.375 ns
comes off ``A_MEN`` (+1.08 to about +0.71 ns), ``A_WEN``, ``A_REN``, the
address and data and the BIST pins, all of which keep more than 0.7 ns. Hold at
the macro inputs gains the same, so the write data from the merge register
needs fewer delay cells. The tree that the two ends no longer share grows by
the length of the move, and its 5% derate costs each check about 0.02 ns
more. The capture registers' hold keeps over 1.5 ns at the fast corner.

Histogram write data
~~~~~~~~~~~~~~~~~~~~

The fall bank's write data fails by 0.409 ns from ``newer_match`` and by 0.401
ns from the read data's capture register, into the same pin ``B_DIN[13]``. Both
paths pass the saturating incrementer and share their last 2.1 ns. In the
released partition the increment logic of both banks stands about 300 um south
of the fall bank's port B pins, below the fall macro, and not in the band
between the banks where the capture registers are. The read data leaves its
capture register through an ``sg13g2_buf_1`` into 0.17 pF (0.98 ns), and the
write data returns through the clear mux, an ``sg13g2_and2_1`` into 0.23 pF
(1.14 ns), and a buffer that its 1.45 ns edge slows to 0.75 ns.

The fix has two parts, and both are needed.

* RTL (``hist_bank``). Two registers hold the forwarded counts already
  incremented: ``newer_plus`` is the saturated value written at the last edge
  plus one, and ``older_plus`` the one before. They replace ``newer_value``
  and ``older_value``, which are read nowhere else. The write data becomes
  ``newer_match ? newer_plus : older_match ? older_plus :`` the saturated
  read data plus one, behind the clear mux. ``newer_plus`` loads the same
  select over the saturated ``newer_plus + 1``, ``older_plus + 1`` and read
  data plus two, and ``older_plus`` loads ``newer_plus``. Every adder then
  starts at a register, and the match registers drive only the last select in
  front of the write data. The increment with forwarding still completes in one cycle,
  the write is still at edge *n* + 2, and the collision rule is unchanged. It
  costs three more 32-bit incrementers a bank and no register.
* Layout. Each bank's increment logic stands in the band beside its port B
  pins and its capture registers, with the clear mux at the pins. Without
  this the fall bank's read data path through the incrementer stays at -0.40
  ns, since the RTL change does not touch it.

The rise bank fails by 0.110 ns from ``newer_match`` and passes by 0.001 ns
from its read data, so it needs both parts as well. The bench's ``histogram``
run, with hits on one bin in consecutive cycles and one cycle apart, covers the
change on the RTL and on the netlists.

``ret_ready``
~~~~~~~~~~~~~

``ret_ready`` drives the load of the output register from the pin (``load =
ret_ready | ~ret_valid``), and through ``take`` and ``pop`` the skid read
pointer and ``stage_words``, 129 flops in the output register and five more.
At 6.0 ns it leaves 2.25 ns inside the top. The path fails by 1.207 ns. It
takes 2.59 ns from the pin to the D pin of ``ret_data[111]`` through 13 cells,
among them a ``nand4`` that merges ``ret_ready`` with the stage's state, and
ends at a register clocked 0.30 ns before the reference of the input delay.

Clocking the output register later buys what its output paths can spare, but
sign-off's clock check keeps every register on a port path within 0.5 ns of the
mean arrival (the figure for a design with macros). Today's output registers lie
up to 0.10 ns late, so the later clock gives at most 0.40 ns, while the
return stream's outputs keep +1.21 ns. The rest comes from the logic:

* RTL (``return_output``). Each output register's D input is a 2:1 select on
  ``ret_ready``, between the word to load and ``ret_valid ? ret_data :`` the
  word to load, both formed from registers ahead of the pin. The behaviour is
  that of ``load``, and ``ret_ready`` passes no other gate before the fanout.
  ``take`` and ``pop`` are formed the same way for the pointer and
  ``stage_words``.
* Clock. The output register (``ret_valid`` and ``ret_data``) hangs on a leaf
  0.40 ns later than today. ``skid_read`` and ``stage_words`` stay on the
  register tree, because ``stage_words`` already fails by 0.316 ns into
  ``u_buffer.drop_mode``. The paths from ``ret_valid`` to them lose the 0.40
  ns, and the hold of every path into the output register, among them the
  scan hops from ``skid_data`` (+0.137 ns at the fast corner today), loses
  about 0.17 ns at the fast corner, which the flow's hold repair must make up.
* Layout. The buffer tree of ``ret_ready`` starts at the pin's buffer, keeps
  the fanout limit of eight in three levels and stands beside the ``ret_data``
  pins with the 134 flops.

With the later clock the path from the pin to a D pin may take 1.75 ns,
against 2.59 ns today, and without it 1.38 ns. If the layout cannot give
that, the output register is listed in sign-off as registers clocked apart for
pin timing, with this reason, rather than widening the bar. The grade's
sign-off of the top with the 3.75 ns budget, flat timing at 6.0 ns and the
bench's ``ready_drops`` and ``backpressure`` runs on the netlists cover the
change.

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
partition's scan ports keep +0.329 ns (``scan_out[4]``) and +0.785 ns
(``scan_in[1]``), and the top's +1.630 ns (``ch1_scan_in[1]``) and +1.825 ns
(``scan_out[3]``). In shift they keep more than 18 ns.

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
plus the pipeline and the ring start. On the final netlist of each top at
both grades a clean run takes 10,257 cycles from the accepted start, and a
run with a stuck bit 10,256 to 10,258 (run rel08), against the limit of
20,000.

Fail flag
~~~~~~~~~

``mbist_fail`` (the port and the fail bit of MBIST_STATUS) rises a fixed
number of core cycles after the first failing compare of a run and stays
high until the next start or reset. A clean run keeps it low throughout.

A collar sets its sticky fail bit at the edge that compares the failing read
(the compare edge). A channel collar's bit then passes the partition's
``bist_fail`` register and the top's ``channel_bist_fail`` register, two
edges. The OR of the buffer collars' bits passes two registers of the top,
``buffer_fail_delay[0]`` and ``buffer_fail_delay[1]``, so every macro's bit
reaches the controller two edges after its compare edge. ``u_mbist.fail`` is
set when that OR or any bit of ``channel_bist_fail`` is high while the run is
busy and past its first element, and is cleared at a start or reset. The
first element of the first pass only writes, and the collars' fail bits of
an earlier run are cleared by the run's first command 256 cycles before the
first read, so a stale bit is never taken.

``mbist_fail`` is then high from the fourth rising edge of ``clk`` after the
compare edge: two edges to the controller's input, one into ``u_mbist.fail``
and one into the port register ``mbist_fail``. A read latched by a macro at
edge *r* has its compare edge at *r* + 2 (the collar's pin register drives
the macro, whose data is held by the functional capture register), so the
port rises at edge *r* + 6. The bench checks this edge in every stuck-bit
run, and on the final netlist of each top at both grades it rose there in
all of them (run rel08). The bench's two deliberate faults on
``mbist_fail`` (the fail set only at the end of the run, and no mask of an
earlier run's fail bits) are faults of the top's sign-off configuration.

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
the macros joins them to the north pins. The partition outline was derived
from the synthesized cell area and the macro area at 52% utilization (cells,
counted at their scan flops' area, and macros over the core, at the
floorplan) and is frozen for both grades (see "RTL freeze").

Power
-----

Partitions route signals on Metal1 to Metal5, with Metal1 followpins, Metal5
straps that also cross the SRAMs' Metal4 supply pins, and TopMetal1 straps
that are the partition's supply pins. The top routes signals on Metal1 to
Metal5 and adds TopMetal2 straps across the die, joined to the partitions'
TopMetal1 pins. The straps are 4.8 um wide, in pairs 3.0 um apart at a
20 um pitch. A strap wider than 5.0 um would need 5.0 um of space to its
neighbours over any run of 50 um (the kit's TM2.bR), which that pitch
can't give. The 3% static drop per rail is shared: 1.5% in a partition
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

The RTL was frozen at commit cba040e, and every later RTL change needs a
reason from a report, a review or a failing test. The outlines were derived
from the frozen RTL at 52% utilization at the floorplan and have not moved
since. The partition's core is set at 886.08 x 1,232.28 um, which the
current RTL fills to 52.59% at the floorplan, and the top's outline follows
from the partition's. From the whole sign-off runs of release run rel08:

=================  =====================  ==============  ==============
Level              Die (um)               Die area (um2)  Core area (um2)
=================  =====================  ==============  ==============
``tmu_channel``    906.24 x 1,254.96      1,137,295       1,091,899
``decorah_tmu``    4,286.88 x 1,428.84    6,125,266       5,999,691
=================  =====================  ==============  ==============

Size
~~~~

We plan 15,000 cells per partition, with ``NUM_WINDOWS`` = 4. Sign-off's
synthesis of the current RTL gives 15,289 cells (run rel08). The window
comparators of the grader move the partition's size most: each further
window adds a signed lower and upper compare for each of the four edges and
a set of bounds in ``window_regs``.

The top is planned at about 5,000 cells, the count that its RTL needs (4,947
synthesized in run rel08). The top holds no arithmetic beyond the buffer's
pointers and counters. Its logic is the merge register of four 33-bit
records, the buffer's cut-through register and its SRAM write and read
control, the output stage's four entries, the MBIST sequencer with its
command broadcast, node 0 of the ring with its registers, and the port
buffers. The 128-bit words pass through these as registers with a
multiplexer in front, 1,357 registers in all, so most of the top's area is in
its two SRAMs and not in logic.

The specification's cell limits, 30,000 a partition and 24,000 at the top,
are ceilings at twice the first estimates of 15,000 and 12,000 cells,
because synthesis settings alone move the count by about half. They are not
the planned sizes, and the top is not padded to its first estimate.

166 MHz speed grade
-------------------

The 166 MHz grade runs ``clk`` at 6.0 ns in func and in at-speed MBIST, with
the function and the cycle behaviour of the 133 MHz part at every port and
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

Paths that set the grade
~~~~~~~~~~~~~~~~~~~~~~~~

At 6.0 ns two path classes need more than placement and sizing: the
histogram banks' write data, which passes the saturating incrementer, and
``ret_ready`` into the output stage at the top. Both are built for the grade
as described below. The top's 32-bit counters, its paths into the buffer's
drop control and the partition's encoder paths close with no change to their
logic once both levels are synthesized and placed for 6.0 ns.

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
0.39 to 0.43 of the slow corner's in the built trees (run rel08), and we
scale each macro's fast-corner hold slacks by its own ratio before we compare
them.

Hold at the macro inputs bounds *t* from below, as the read path does. The
flow repairs hold with delay cells, so the hold floors in the tables below
hold with the built layout's cells, and a smaller offset needs more of them.
The ``*_BIST_*`` pins have the same Liberty tables as their functional pins.
``A_BIST_EN``, ``B_BIST_EN`` and the ``DLY`` pins have no timing check.

Histogram banks, ``RM_IHPSG13_2P_256x32_c2_bm_bist``
.....................................................

The Liberty at a 0.085 ns clock edge at the pins and a 10 fF load:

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

Expectation table, ``RM_IHPSG13_1P_256x48_c2_bm_bist``
......................................................

The Liberty at 0.063 ns clock edges and 9 fF: address -0.60 to -0.34 ns of
setup, data and mask -0.89 to -0.62 ns, ``A_WEN`` +0.44 to +0.68 ns, ``A_REN``
+0.11 to +0.37 ns. Hold at the slow corner is 1.06 ns at data and mask, 0.86
ns at the address and 0.38 to 0.42 ns at the enables, and 0.17 to 0.40 ns at
the fast corner. Read data comes 5.309 ns after the clock (5.575 ns late), so
the Liberty alone asks *t* >= 0.122 ns. ``A_MEN`` is static (it follows
``mbist_mode``). The top of the table's window is of no use, since the
macro's branch cannot start before the root of the tree, so the register
tree's own delay caps it in practice (the registers' mean arrival is 1.57 ns
at the slow corner in run rel08).

Return buffer, ``RM_IHPSG13_1P_256x64_c2_bm_bist``
...................................................

The Liberty at 0.061 ns clock edges and 8 fF: address -0.60 to -0.33 ns of
setup, data -0.80 to -0.53 ns (the mask is tied), ``A_MEN`` and ``A_WEN``
+0.44 to +0.69 ns, ``A_REN`` +0.11 to +0.37 ns. Hold at the slow corner is
1.03 ns at the data, 0.86 ns at the address and 0.38 to 0.42 ns at the enables,
and 0.17 to 0.39 ns at the fast corner. Read data comes 5.199 ns after the
clock (5.458 ns late), about 0.1 ns sooner than in the other two macros, so the
Liberty alone asks *t* >= 0.005 ns.

Aims
....

We aim the banks at 0.45 ns, the table at 0.55 ns and the return buffer at
0.8 ns. The banks' aim is kept low because each 0.1 ns more costs their
write data as much.

As built
........

From ``make sram-offsets`` on the 6.0 ns sign-off runs of both levels in run
rel08 (func and mbist, both corners), every macro lies inside the window
that its own slacks leave (all figures in ns):

============  =====  =====  ===========  ===============  ===============  ==============  ======
Macro         *t*    Read   Input setup  Input hold,      Input hold,      Window          Margin
                     setup               slow             fast
============  =====  =====  ===========  ===============  ===============  ==============  ======
fall bank     0.474  0.277  0.317        0.406            0.320            0.197 to 0.791  0.277
                            ``B_DIN``    ``B_DIN``        ``A_BIST_WEN``
rise bank     0.471  0.255  0.807        0.403            0.298            0.215 to 1.278  0.255
                            ``B_DIN``    ``B_BIST_WEN``   ``B_BIST_WEN``
table         0.548  0.295  2.703        0.399            0.314            0.253 to 3.251  0.295
                            ``A_BM``     ``A_DIN``        ``A_DIN``
buffer, high  1.096  0.923  1.416        0.428            0.350            0.746 to 2.512  0.350
                            ``A_MEN``    ``A_BIST_DIN``   ``A_BIST_DIN``
buffer, low   0.923  0.740  1.586        0.378            0.265            0.658 to 2.509  0.265
                            ``A_MEN``    ``A_BIST_ADDR``  ``A_BIST_ADDR``
============  =====  =====  ===========  ===============  ===============  ==============  ======

Each check's column gives the distance of *t* from the bound that its worst
path sets, and names the pin group of that path. An input column takes the
worst of the functional and the BIST pins. For the slow-corner columns the
distance is the slack. For the fast corner it is the slack divided by the
macro's ratio of fast to slow offset. Read data hold at the fast corner keeps
more than 3.3 ns of *t* in every macro.

In both banks the write data bounds *t* from above, in the fall bank at
0.791 ns, and the read data from below. The table's floor is its read
data and its ceiling the bit mask's setup. In the buffer the floors come
from hold at the fast corner and the ceilings from ``A_MEN``. The buffer's
halves came out 0.17 ns apart (see "Clock tree"), each inside its own
window.

The enables, setup slack at the slow corner in ns:

===============  ===============  ===============  ===============
Macro            ``A_MEN``        ``A_WEN``        ``A_REN``
===============  ===============  ===============  ===============
fall bank        +2.188           tied 0           +2.512
rise bank        +2.365           tied 0           +2.689
table            held by mode     +4.263           +4.533
buffer, high     +1.416           +1.796           +1.573
buffer, low      +1.587           +1.969           +1.972
===============  ===============  ===============  ===============

The table's ``A_MEN`` is held at 1 in func and at 0 in mbist. Every
functional enable keeps at least +0.141 ns of hold at the fast corner (the
table's ``A_REN``). ``make sram-offsets`` writes both tables from a sign-off
run's database and parasitics.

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
* ``SRAM_CLOCK_WINDOW_NS`` gives each class a fixed window (0.19 to 1.38 ns
  for the banks, 0.24 to 3.5 ns for the table and 0.16 to 1.51 ns for the
  buffer). After repair the stage prints each macro's offset and stops when
  one lies outside its window less 0.05 ns on either side. The check was seen
  to stop the partition's stage on a copy of the build with a narrowed bank
  window (run gr04).
* Both levels measure the offset on derated late arrivals, as sign-off does.

After the tree's repair the check printed 0.454 ns for both banks and
0.528 ns for the table in the partition (run rel08). At the top the step
feeds the halves again after the repair, from ``clk_delay_0`` (high half)
and ``clk_branch_0`` (low half), and then balances the trunk once more. The
check printed 1.123 ns (high half) and 0.945 ns (low half), above the 0.8 ns
aim. The routed layouts give the offsets in the table above, within 0.03 ns
of the check's.

The check's windows are fixed settings and differ from the built ones
above. Sign-off's slack checks at the macro pins are what bind.

Histogram write data
~~~~~~~~~~~~~~~~~~~~

A bank's write data passes the saturating incrementer within the cycle
before port B writes it. At 6.0 ns the logic and its placement are both
arranged for that path:

* RTL (``hist_bank``). ``newer_plus`` holds the saturated value written at
  the last edge plus one, and ``older_plus`` the one before. The write data
  is ``newer_match ? newer_plus : older_match ? older_plus :`` the saturated
  read data plus one, behind the clear mux. ``newer_plus`` loads the same
  select over the saturated ``newer_plus + 1``, ``older_plus + 1`` and read
  data plus two, and ``older_plus`` loads ``newer_plus``. Every adder starts
  at a register, and the match registers drive only the last select in front
  of ``B_DIN``. The increment with forwarding completes in one cycle, the
  write is at edge *n* + 2 and the collision rule is that of "Histogram
  bank". The forwarding takes three 32-bit incrementers a bank beyond the
  read data's and no register.
* Layout. The flow's macro placement puts soft placement blockages of zero
  density over every narrow channel between macros, and the 120 um band
  between the banks is one of them. The flow removes the band's blockages
  after the power grid (``hist_band.tcl``), so the increment logic is placed
  in the band beside the port B pins.

A fence region for the banks' logic is not used. The band opens only to the
east, and the region's nets overflowed global routing at that opening (run
gr04).

The partition's ECO aims setup at 0.25 ns past zero, because sign-off
extracts the slow corner with its maximum resistance and capacitance and
its slacks come out below the flow's. In run rel08 the flow left the
partition's worst setup at +0.240 ns at 6.0 ns, and sign-off gave +0.198 ns.
In that run the write data keeps +0.317 ns of setup in the fall bank
(``a_read_data_captured[0]`` to ``B_DIN[26]``) and +0.807 ns in the rise
bank, and +0.128 ns of hold at the fast corner (``older_plus[2]`` to
``B_DIN[2]``). The bank's worst setup path, +0.198 ns, runs from
``newer_plus[21]`` to ``newer_plus[8]`` in the fall bank. The bench's
``histogram`` run, with hits on one bin in consecutive cycles and one cycle
apart, passes at 7.5 and 6.0 ns on the RTL and on both netlists (run
rel08).

``ret_ready``
~~~~~~~~~~~~~

``ret_ready`` leaves 2.25 ns inside the top at 6.0 ns, so it reaches no data
flop of the output stage (``return_output``, see "Top"). No write enable
depends on it, ``ret_data`` leaves through the select after the entries,
and both outcomes of ``ret_valid`` are formed ahead of ``ret_ready``, which
picks one. A later clock for an output register is not used, because it
would use up the clock check's 0.5 ns bar on port registers and cost hold on
every path into them. The four entries need neither and have as many flops
as an output register with three skid entries.

The top's ECO aims setup at 0.05 ns past zero, for the same reason as the
partition's. In run rel08 at 6.0 ns the top's worst setup is +0.150 ns
(``u_regs.drop_count``), ``ret_ready`` keeps +0.233 ns
(into ``stage_words[2]``) and ``ret_data`` +0.329 ns (``head[1]`` to
``ret_data[72]``). The bench passes at 7.5 and 6.0 ns on this RTL,
``ready_drops`` and ``backpressure`` included (run rel08).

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
partition's scan ports keep +0.582 ns (``scan_in[0]``) and +0.727 ns
(``scan_out[1]``), and the top's +2.018 ns (``ch1_scan_in[1]``) and +2.012 ns
(``scan_out[1]``) (run rel08). In shift they keep more than 18 ns.

Closure at 6.0 ns
~~~~~~~~~~~~~~~~~

Both levels are built once, for 6.0 ns, and that one build is signed off
whole as both parts: ``tmu_channel`` and ``decorah_tmu`` at 7.5 ns,
``tmu_channel_166mhz`` and ``decorah_tmu_166mhz`` at 6.0 ns. In run rel08
each of the four gave SIGNOFF PASS. From their whole sign-off runs:

===========================================  ==================  ==================
Figure, 6.0 ns                               ``tmu_channel``     ``decorah_tmu``
===========================================  ==================  ==================
setup slack, slow corner, func and mbist     +0.198 ns           +0.150 ns
hold slack, fast corner                      +0.115 ns           +0.103 ns
``clk`` minimum period in the slow view      5.760 ns            met by 0.240 ns
global route overflow                        none                7 tracks on 7
                                                                 edges
detailed route violations                    0                   0
===========================================  ==================  ==================

The same layouts at 7.5 ns give setup +1.698 ns and hold +0.115 ns in the
partition, and +1.650 ns and +0.103 ns at the top (run rel08).

The partition's timing views are written from the 6.0 ns layout and serve
both grades (integration notes, section "166 MHz grade"). The top's seven
overflowing gcell edges lie at the output stage beside the return stream
pins, from (2038, 209) to (2218, 230) um, and each still has free tracks.
The partition's tightest area is the 10 um strip between the die's west
edge and the fall bank, at (0, 850) to (29, 878) um, at 91% of what
detailed routing can fill.

The classes of the 6.0 ns timing, from ``make path-classes`` with
``PATHS_SLACK_MAX=2.0`` on each level's 6.0 ns sign-off run in rel08 (worst
slack in ns, setup at the slow corner and hold at the fast corner, func and
mbist alike):

=======  ================================================  =======  =======  ======================================================
Level    Class                                             Setup    Hold     Worst setup path
=======  ================================================  =======  =======  ======================================================
channel  histogram read-modify-write                       +0.198   +0.128   fall bank ``newer_plus[21]`` to ``newer_plus[8]``
channel  SRAM read                                         +0.256   +1.579   rise bank ``B_DOUT[30]`` to its capture register
channel  ``u_table.entry`` to ``u_encoder``                +0.378   .        ``entry[38]`` to ``position_4[26]``
channel  inside ``u_encoder``                              +0.463   .        ``expected_4[23]`` to ``position_4[18]``
channel  north strip ports                                 +0.535   +0.207   ``bist_cmd[11]``
channel  ``u_input`` to ``u_encoder``                      +0.556   .        ``delay_high[33]`` to ``late_index_3[10]``
channel  scan and other ports                              +0.582   +0.130   ``scan_in[0]``
channel  south band ports                                  +0.624   +0.139   ``vector[7]``
channel  into the SRAMs                                    +2.188   +0.117   ``u_grader.fall_bin[2]`` to the fall bank's ``A_MEN``
channel  all other endpoints                               +0.632   +0.115   ``u_regs.address[11]`` to ``access_read_data[25]``
top      ``u_regs`` dropped-word count                     +0.150   .        ``drop_count[1]`` to ``drop_count[0]``
top      ``ret_ready``                                     +0.233   +0.146   ``ret_ready`` to ``u_output.stage_words[2]``
top      other ports                                       +0.329   +0.105   ``u_output.head[1]`` to ``ret_data[72]``
top      ``u_buffer.dropped_count_plus`` incrementer       +0.445   .        ``dropped_count_plus[7]`` to ``[31]``
top      south band                                        +0.554   +0.103   ``ch0_vector[7]`` to ``u_ch0``
top      SRAM read                                         +0.741   +1.365   low half ``A_DOUT[63]`` to ``capture_low[63]``
top      ``u_mbist`` cycle counter                         +0.865   .        ``cycles[2]`` to ``cycles[31]``
top      ``u_buffer.drop_mode``                            +0.884   .        from ``u_buffer.read_issued``
top      north strip                                       +1.338   +0.302   ``u_ch3/rec_data[0]`` to ``u_merge.lane_data[96]``
top      into the SRAMs                                    +1.417   +0.111   ``u_buffer.read_issued`` to the high half's ``A_MEN``
top      all other endpoints                               +0.926   +0.122   recovery of ``u_output.entry_data[77]``
=======  ================================================  =======  =======  ======================================================

A point marks a class that the hold listing does not show apart. The
partition's setup into the SRAMs lies above the listing's 2.0 ns and is
taken from ``make sram-offsets``. The listing times sign-off's own database
and parasitics and agrees with sign-off's slacks within 0.1 ps on every
endpoint. The bench checks the counters and the drop mode as follows:

* ``u_mbist.cycles``: ``MBIST_CYCLES``, read after every run of ``mbist`` and
  ``mbist_stuck``, must be nonzero and below 20,000, at least the 10,240
  operations, no more than the bench's own count from the accepted start and
  at most 40 cycles below it, and the same in every run (10,248 in every run
  at both periods, against the bench's 10,256 to 10,258).
* ``u_regs.drop_count``: ``DROP_COUNT``, read in ``stall_drop`` after the
  stall, while the buffer is full, after draining and around
  ``BUFFER_CLEAR``, must equal the bench's model (387 words after the stall).
* ``u_buffer.dropped_count_plus``: the dropped-word count that each gap word
  carries, which ``stall_drop`` compares word for word with the model's
  stream.
* ``drop_mode``: bit 17 of ``BUFFER_STATUS`` in ``stall_drop``, against the
  model, and which words are dropped, seen in the stream.

Flat timing of both levels at 6.0 ns passes with setup +0.137 ns and hold
+0.018 ns (run rel08). It counts an input or output delay from a register at
the mean arrival of both levels' registers (a grader register of
``u_ch0``), where the top's own timing counts it from one of the top's
(``u_mbist.bist_cmd[13]``). Flat timing therefore gives ``ret_ready`` into
``stage_words[2]`` +0.137 ns and ``ret_data[72]`` +0.179 ns, against
+0.233 ns and +0.329 ns in the top's sign-off, and its worst hold is also at
a port, ``mbist_done`` to ``scan_out[5]`` at the fast corner. The partition
boundary keeps +0.490 ns on the south ports and +0.681 ns on the resets in
flat timing.

Decorah-TMU-2P derivative
-------------------------

Decorah-TMU-2P (top module ``decorah_tmu_2p``) is the base design with the
return buffer in four two-port 256x32 SRAMs
(``RM_IHPSG13_2P_256x32_c2_bm_bist``) in place of the two single-port 256x64
SRAMs. The buffer takes one write and one read in every cycle, so the return
stream keeps the full rate in and out once words are buffered, and design
review R1 does not apply to it. The partitions are the base's hardened
``tmu_channel``, the same layout and views, from the same build. Ports
(names, widths, order and edges), the ring protocol, the modes, the clocks
and both latencies (7 and 10 cycles) are the base's, and one build serves
the 133 MHz part (``decorah_tmu_2p``) and the 166 MHz grade
(``decorah_tmu_2p_166mhz``). Shared units take parameters whose defaults are
the base's, so the derivative leaves the base's elaborated RTL as it is, and
``make base-equiv`` proves the base top's RTL equivalent to release 2.1's
(the partition, which release 2.2 repairs, is left out of that proof).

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
new modules would change the base top's elaborated RTL, which must stay
equivalent to release 2.1's, so the derivative has its own copies; shared
units below the top take parameters instead. The four lanes and their four
collars are written out, not generated, so that their names
(``u_buffer.u_lane0`` to ``u_lane3``, ``u_collar_lane0`` to
``u_collar_lane3``) stay the flat names that the floorplan, the fault list
and this document use.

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
failing compare, as in the base.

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
nets past the macros (the cut-through word, the captured read data, the
collars, the write data, clock, scan and reset) have 240 um with every layer
free beside Metal5 over the macros. A narrower column or channel no longer
holds the capture registers of both sides. Upright macros stacked in pairs
were rejected, because at the same outline they leave only 66 um lanes
beside them and global routing overflowed there in the floorplan trial (run
dp01).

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
this outline is frozen for the derivative. The west lanes' macros sit so
that a Metal2 track runs through each pin centre (rule M2.b at the pins).
The select in front of the output stage's four entries is placed in the
output stage's region below the macros, and not in the column's south part
between the capture registers, where the through word, the captured read
data and the select's outputs all cross on their way south. Global routing
then ends with no overflow, its tightest area at 89% of what detailed
routing can fill, and detailed routing ends with no violation (run
rel08).

Clock offsets of the two-port class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both clock pins of each buffer macro hang on one buffer of the register
side's tree, which the flow places beside the macro and feeds early by the
class's offset, as the base does for its single-port class. The bounds of
the SRAM clock offsets section hold. The Liberty alone asks *t* >= 1.05 x
5.315 + 0.322 + 0.225 - 6.0 = 0.128 ns for the read data, and the capture
registers' own clock arrives early, which the flow's window allows for with
about 0.15 ns more, so its floor is 0.28 ns. Its ceiling, 1.82 ns, keeps
clear of ``B_MEN``'s setup from the buffer's read control. The flow aims at
0.6 ns and stops when a lane lands outside 0.28 to 1.82 ns. From ``make
sram-offsets`` on the 6.0 ns sign-off run (run rel08):

====  =========  ==================  =========================
Lane  Offset ns  Window as built ns  Margins, below / above ns
====  =========  ==================  =========================
0     0.572      0.290 to 2.533      0.282 / 1.961
1     0.573      0.297 to 2.015      0.276 / 1.442
2     0.571      0.278 to 2.585      0.293 / 2.014
3     0.567      0.252 to 2.575      0.315 / 2.008
====  =========  ==================  =========================

Each floor is set by fast-corner hold at the address pins (lanes 0 and 1)
or at the BIST address pins (lane 2), or by the read data's setup (lane 3).
Each ceiling is set by ``B_MEN``'s setup, in lane 1 by the write data's
setup. The read data's floors lie at 0.25 to 0.28 ns in all four lanes.

The register side is balanced with the four SRAM taps on it. The clock step
brings the top's registers within 0.05 ns of the partitions' on estimated
wires (2.676 against 2.700 to 2.703 ns), as in the base. On the final
parasitics (``make clock-report STAGE=final PARASITICS=spef``) the top's
registers arrive 0.008 ns after, 0.004 ns before and 0.003 ns after the
partitions' at the slow, typical and fast corners, after the ECO's balance
added two delay cells of 0.112 ns to a gap of 0.190 ns. The base's routed
top, measured the same way, is 0.102, 0.077 and 0.061 ns early (run rel08).

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The grid is the base's: Metal1 rails under the top's rows, TopMetal1 straps
over them and TopMetal2 straps across the die, joined to the partitions'
TopMetal1 pins. The buffer's turned macros have their Metal4 supply pins
across the spine, so TopMetal1 straps at a 22.8 um pitch cross them through
stacked vias and meet the TopMetal2 straps, and Metal5 over the macros is
left to signals. On the workload the sign-off command gives 64.79 mW at
7.5 ns and 78.88 mW at 6.0 ns (56.74 and 69.16 mW of it in the macros: the
four partitions and the buffer's SRAMs), against the base top's 62.91 and
76.53 mW (run rel08). The static drop at the top is 0.133% (1.60 mV) and
0.165% (1.98 mV), and with the partition's drop 0.215% and 0.268% of the 3%
shared (run rel10).

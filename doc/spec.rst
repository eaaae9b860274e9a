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

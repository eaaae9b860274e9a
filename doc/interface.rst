Interface
=========

Decorah-TMU is seen from outside through its pins and through the registers
that the ring reaches. This note gives both levels' ports, the word formats,
the ring protocol, the register map, the behaviour at every point where two
requests can meet, and what each reset does. Every number that the testbench
needs is given here once. The sizing constant ``NUM_WINDOWS`` is 4 in this
release (``tmu_pkg``).

Clocks and timing reference
---------------------------

All core-domain ports are sampled or launched on the rising edge of ``clk``
(7.5 ns). The ring ports belong to ``ring_clk`` (40 ns), which has no phase
relation to ``clk``. Latencies are counted in ``clk`` cycles from the edge at
which the port register samples an input to the edge at which the receiver
samples the answer. A sample word taken at edge *t* therefore has its fail
flags sampled by the sequencer at edge *t* + 7 when the latency is 7.

Top-level ports (``decorah_tmu``)
---------------------------------

South edge, west to east:

=====================  =====  =====  ==========================================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================================
``ch0_sample``         in     128    comparator word of channel 0
``ch0_vector``         in     16     vector word of channel 0
``ch0_fail``           out    4      fail flags of channel 0, bit 0 HR, 1 HF, 2 LR, 3 LF
``ch1_sample``         in     128    channel 1, as channel 0
``ch1_vector``         in     16
``ch1_fail``           out    4
``ret_data``           out    128    return word
``ret_valid``          out    1      return word valid
``ret_ready``          in     1      receiver ready
``ch2_sample``         in     128    channel 2
``ch2_vector``         in     16
``ch2_fail``           out    4
``ch3_sample``         in     128    channel 3
``ch3_vector``         in     16
``ch3_fail``           out    4
=====================  =====  =====  ==========================================================

North edge:

=====================  =====  =====  ==========================================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================================
``clk``                in     1      core clock, 133 MHz
``ring_clk``           in     1      ring clock, 25 MHz
``rst_n``              in     1      core reset, active low
``ring_rst_n``         in     1      ring reset, active low
``ring_in``            in     9      ring byte in, bit 8 marks a frame's first byte
``ring_out``           out    9      ring byte out
``mbist_mode``         in     1      MBIST mode, static
``mbist_done``         out    1      MBIST run finished
``mbist_fail``         out    1      MBIST run found a fault
``scan_en``            in     1      scan shift enable
``test_mode``          in     1      test mode, static
``scan_in``            in     6      top scan chain inputs
``scan_out``           out    6      top scan chain outputs
``ch<n>_scan_in``      in     6      scan chain inputs of channel *n* (0 to 3)
``ch<n>_scan_out``     out    6      scan chain outputs of channel *n*
=====================  =====  =====  ==========================================================

Within each bus the bits are placed west to east from the most significant
bit down (``ch0_sample[127]`` is the westernmost pin).

Partition ports (``tmu_channel``)
---------------------------------

================  =====  =====  ====  =============================================
Port              Dir    Width  Edge  Description
================  =====  =====  ====  =============================================
``sample``        in     128    S     comparator word
``vector``        in     16     S     vector word
``fail``          out    4      S     fail flags, bit 0 HR, 1 HF, 2 LR, 3 LF
``clk``           in     1      N     core clock
``ring_clk``      in     1      N     ring clock
``rst_n``         in     1      N     core reset
``ring_rst_n``    in     1      N     ring reset
``ring_in``       in     9      N     ring byte in
``ring_out``      out    9      N     ring byte out
``rec_data``      out    32     N     edge record
``rec_valid``     out    1      N     edge record valid
``bist_cmd``      in     15     N     MBIST command from the top
``bist_fail``     out    3      N     sticky MBIST fail bits
``chan_id``       in     2      N     channel number, tied at the top
``scan_en``       in     1      N     scan shift enable
``test_mode``     in     1      N     test mode
``mbist_mode``    in     1      N     MBIST mode
``scan_in``       in     6      N     scan chain inputs
``scan_out``      out    6      N     scan chain outputs
================  =====  =====  ====  =============================================

At both levels the scan outputs are tied low in the RTL and driven by the
chains after scan insertion. ``fail``, ``rec_data``, ``rec_valid``,
``bist_fail`` and ``ring_out`` leave from registers.

Word formats
------------

Sample word
~~~~~~~~~~~

A comparator output is 1 while the pin is above that comparator's threshold.
Strobe *i* (0 to 63) is taken *i*/64 of a period after the start of the cycle.

============  ==========================================
Bits          Content
============  ==========================================
63:0          high comparator, bit *i* = strobe *i*
127:64        low comparator, bit 64 + *i* = strobe *i*
============  ==========================================

Vector word
~~~~~~~~~~~

============  ===============================================================
Bits          Content
============  ===============================================================
7:0           timing set, the expected-edge table entry used for this cycle
8             compare high-comparator rise (HR)
9             compare high-comparator fall (HF)
10            compare low-comparator rise (LR)
11            compare low-comparator fall (LF)
12            capture: produce an edge record for this cycle
13            histogram: count this cycle's HR and LF errors
15:14         reserved, ignored
============  ===============================================================

Expected-edge table entry (48 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Times are unsigned 6.2 numbers in quarter-strobes from the start of the cycle
(0 to 255, strobe 0 to strobe 63.75).

============  ===============================================================
Bits          Content
============  ===============================================================
7:0           expected HR time
15:8          expected HF time
19:16         window set for HR and LR
23:20         window set for HF and LF
31:24         expected LR time
39:32         expected LF time
47:40         spare, stored and read back, not used
============  ===============================================================

Window register
~~~~~~~~~~~~~~~

There are 16 window sets of ``NUM_WINDOWS`` windows. Each window holds a
signed 9-bit lower bound in bits 8:0 and a signed 9-bit upper bound in bits
24:16, both in quarter-strobes. Other bits read as 0. A window with its lower
bound above its upper bound matches nothing. After reset every bound is 0.

Edge record (``rec_data``, one 32-bit lane of a return word)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ===============================================================
Bits          Content
============  ===============================================================
6:0           HR: bit 6 found, bits 5:0 error in whole strobes
13:7          HF, as HR
20:14         LR, as HR
27:21         LF, as HR
31:28         fail bits of the cycle (bit 28 HR, 29 HF, 30 LR, 31 LF)
============  ===============================================================

The whole-strobe error is the quarter-strobe error shifted right by two
(rounded towards minus infinity) and limited to -32 .. 31. A field whose edge
was not found, or not compared, holds 0.

Return word
~~~~~~~~~~~

A return word carries one cycle's records: bits 31:0 channel 0, 63:32
channel 1, 95:64 channel 2, 127:96 channel 3. A lane whose channel did not
capture in that cycle is 0. A word is produced for every cycle in which at
least one channel captured.

A gap word stands in the stream where words were dropped (see the return
buffer below). Its bits 6:0 are 0111111 (HR not found with a nonzero error,
which no record carries), bits 63:32 hold the number of words dropped since
the previous word in the stream (saturating at 2\ :sup:`32` - 1), and all
other bits are 0.

Edge measurement
----------------

Bubble filter
~~~~~~~~~~~~~

The strobes of each comparator form one continuous stream across cycles. A
filtered strobe is the majority of the raw strobe and its two neighbours in
that stream, so a strobe that differs from both neighbours takes their value.
Strobe 0 has strobe 63 of the previous word as its left neighbour, and strobe
63 has strobe 0 of the next word as its right neighbour. After ``rst_n`` the
previous word reads as all zeros.

Transitions and search windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rising transition lies at strobe position *p* when filtered strobe *p* - 1
is 0 and filtered strobe *p* is 1; a falling one the other way round.
Positions count from strobe 0 of the word being graded and may be negative
(the previous word) or above 63 (the next word).

For an edge with expected time *E*, let *q* = floor(*E*/4) and let *q'* be
the previous word's *q* for the same edge. The edge's search window covers
positions *L* to *U* inclusive, where

* *U* = *q* + 32,
* *L* = *q* - 31, or *q'* - 31 when the previous word compared the same edge
  (its compare bit, whether or not capture took that word) and *q'* > *q*.

The window is thus never wider than 64 positions and lies within -31 .. 95.
The edge is found at the first transition of its kind inside the window. A
transition that lies inside two consecutive words' windows for the same edge
belongs to the earlier word: the later window starts after the earlier one
ends. This is the only rule that can be applied in the pipeline's order.

Timestamp and error
~~~~~~~~~~~~~~~~~~~

The timestamp of a transition is the cycle count of the word that contains
it and its strobe position in that word (0 to 63). The error is the
timestamp minus the expected time, in quarter-strobes:
``error = 4 * p - E``, a signed value from -127 to 128.

Grading
~~~~~~~

An edge passes when some window *w* of its window set has
lower(*w*) <= error <= upper(*w*). A compared edge raises its fail bit when
it is not found, or when it is found and no window of its set contains the
error. An edge that is not compared never fails. Fail bits are produced only
for words taken while capture is enabled.

Histograms
~~~~~~~~~~

Each channel has two banks of 256 32-bit counters: the rise bank counts HR
errors and the fall bank LF errors. A word counts in a bank when capture is
enabled, its histogram bit is set, the edge is compared and found. The bin is
the error limited to -128 .. 127, plus 128, so bin 128 holds an error of 0
and bin 255 holds every error of 127 or more. Counters stop at 2\ :sup:`32` - 1.
Each bank takes one update per cycle, and every update counts, including
updates of one bin in consecutive cycles.

Latency and rate
~~~~~~~~~~~~~~~~

================================================  =========
Path                                              Cycles
================================================  =========
sample word to ``fail`` and ``rec_data``          7
sample word to ``ret_data``, buffer empty         10
================================================  =========

Every channel takes one sample word per cycle with no stall. The return
stream carries one word per cycle while nothing is buffered.

Return stream and buffer
------------------------

A transfer happens at a rising edge of ``clk`` where ``ret_valid`` and
``ret_ready`` are both high. ``ret_data`` holds its value while ``ret_valid``
is high and no transfer happens. ``ret_ready`` may change in any cycle and
takes effect at the next edge, so the receiver may stop the stream for a
single cycle without loss. Words leave in the order of their cycles, each
once.

The return path holds a word in four places: the merge register, the
256-word buffer in the two SRAMs, a cut-through register and the output
stage (four entries, the oldest shown on ``ret_data`` through a select after
the entries' registers). In each cycle the buffer
control decides, for the word in the merge register (if any), in this order:

1. The buffer is empty, no gap word is pending, the buffer is not in drop
   mode, and the output stage has room: the word goes through the
   cut-through register.
2. The buffer is in drop mode, or it holds 256 words: the word is dropped.
   Holding 256 words starts drop mode and makes a gap word pending.
3. A gap word is pending: the gap word is written, counting this word as
   dropped too.
4. Otherwise the word is written to the buffer.

In a cycle without a write, a pending gap word is written if the buffer is
not full and not in drop mode, and otherwise the oldest buffered word is read
if the output stage has room. Drop mode ends at the edge that leaves the
buffer holding 128 words or fewer. The output stage has room when its
occupied entries, plus the words on their way to it, plus one, is at most
four. Writes take the SRAMs before reads, so a stall that ends while capture
continues leaves the stream stopped until capture pauses or the buffer fills.
The same holds once two single-cycle drops of ``ret_ready`` have filled the
output stage during continuous capture: from then on every word goes through
the buffer, and a burst of capture loses nothing as long as the words that
arrive before it pauses fit into the 256 entries.
The buffer absorbs 256 cycles of backpressure without loss. Each dropped word
increments ``DROP_COUNT`` and sets the overflow flag.

.. note::

   Two single-port 64-bit SRAMs move one 128-bit word per cycle, in or out.
   Once words are buffered the stream cannot run at the full rate in and out
   at once. This is a listed miss of the design (see the design review).

Ring
----

Frames
~~~~~~

The ring is a byte stream on ``ring_clk``. Every node delays it by one cycle.
The top is node 0, and channel *n* is node *n* + 1. The order along the ring
is the top, channel 0, channel 1, channel 2, channel 3, then ``ring_out``. A
byte with bit 8 set starts a frame. A frame is nine bytes:

=====  ==================================================================
Byte   Content
=====  ==================================================================
0      bits 7:4 opcode (1 WRITE, 2 READ, 3 FETCH), bits 3:0 node
1      register address, bits 15:8
2      register address, bits 7:0
3      data, bits 31:24
4      data, bits 23:16
5      data, bits 15:8
6      data, bits 7:0
7      check byte: XOR of bytes 0 to 6
8      status, sent as 00 by the host and written by the addressed node
=====  ==================================================================

Bytes outside a frame, frames for other nodes, frames with an opcode other
than 1, 2 or 3, and frames that a new start byte cuts short pass unchanged,
except the answer bytes that the addressed node has already written into a
FETCH frame. A node answers only complete frames.

Status
~~~~~~

For READ and WRITE the status only says whether the node took the access:

=======  ==============================================================
Code     Meaning
=======  ==============================================================
01       ACCEPTED: the access has started
02       REJECTED: bad check byte, node busy with an earlier access, or
         its core domain in reset; nothing was started
=======  ==============================================================

A FETCH returns the outcome of the node's last READ or WRITE. The node
replaces bytes 3 to 6 with the result data and byte 7 with a new check
byte, and writes the status:

=======  ==============================================================
Code     Meaning
=======  ==============================================================
10       OK: done; the data is the read value (0 for a WRITE)
11       BUSY: not done yet; the data is 0
12       ERROR: the access failed (unmapped address, a write to a
         read-only register, an access refused by the rules below, or
         aborted by a reset), no access since the last reset, or the
         FETCH frame itself has a bad check byte. The data is 0. For a
         FETCH frame with a bad check byte the data is not defined, and
         the stored outcome stays for the next FETCH.
=======  ==============================================================

The FETCH answer is decided when the node sees byte 0 of the FETCH frame,
and bytes 3 to 8 follow that decision. A node is busy from the edge it
accepts an access until its core domain has finished it and the handshake
has returned to idle. At both ``clk`` grades and any phase of the two
clocks, a FETCH whose byte 0 reaches the node nine or more ``ring_clk``
cycles after the accepted status byte answers OK or ERROR, and a READ or
WRITE whose status byte reaches it that late is not rejected as busy. A
histogram read that waits for a clear of its bank, or a CTRL write of 1
that waits for the clears of both banks, takes up to 256 ``clk`` cycles
longer, and both figures then become 57 ``ring_clk`` cycles. The host polls
with FETCH until it reads OK or ERROR.

Handshake between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An accepted access is handed to the core domain by a four-phase handshake.
The ring side holds the address, data and operation in registers that have
no reset, raises a request, and waits for the acknowledge. The core side
sees the request through a two-flop synchronizer, performs the access once,
holds the read data, and raises the acknowledge. The ring side takes the
read data when the synchronized acknowledge rises, then drops the request;
the core side drops the acknowledge when it sees the request low. A new
access may start only when both request and synchronized acknowledge are
low, and the core side is not busy: the core side returns a busy level
through its own synchronizer, so that an access still running in the core
after a ring reset keeps the node busy. Each side resets only its own
registers, and learns of the other domain's reset through a synchronizer, so
no flop of a running domain is cleared asynchronously by the other domain's
reset.

Registers of the top (node 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===============  ======  ============================================
Address  Name             Access  Content
=======  ===============  ======  ============================================
0000     ID               R       544D0001
0001     MBIST_CTRL       W       bit 0 START
0002     MBIST_STATUS     R       bit 0 busy, bit 1 done, bit 2 fail
0003     MBIST_FAIL       R       bits 13:0 fail bit of each macro (below)
0004     MBIST_CYCLES     R       ``clk`` cycles of the last run and,
                                  during a run, the cycles since its
                                  start
0010     BUFFER_STATUS    R       bits 8:0 words in the buffer, bit 16
                                  overflow (sticky), bit 17 drop mode
0011     DROP_COUNT       R       words dropped, saturating
0012     BUFFER_CLEAR     W       bit 0 clears the overflow flag and
                                  DROP_COUNT
=======  ===============  ======  ============================================

The overflow flag and DROP_COUNT show a dropped word one cycle after drop
mode and the word count do.

Registers of a channel (node 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===============  ======  =======================================
Address        Name             Access  Content
=============  ===============  ======  =======================================
0000           CTRL             R/W     bit 0 capture enable
0001           STATUS           R/W1C   bits 3:0 sticky fail bits in edge
                                        order (write 1 to clear); bits 9:8
                                        rise and fall clear running (read only)
0002           CYCLE_COUNT      R       words taken since capture was enabled
0003           FIRST_FAIL       R       cycle count of the first failing word
                                        since STATUS was last written, all
                                        ones if none, and after reset
0004           HIST_CLEAR       W       bit 0 clears the rise bank, bit 1 the
                                        fall bank
1000 + *i*     TABLE_LOW        R/W     table entry *i*, bits 31:0
1100 + *i*     TABLE_HIGH       R/W     table entry *i*, bits 47:32 in 15:0
2000 + 8 *s*   WINDOW           R/W     window *w* of set *s*, *w* below
+ *w*                                   ``NUM_WINDOWS``
3000 + *b*     HIST_RISE        R       rise bank bin *b*
3100 + *b*     HIST_FALL        R       fall bank bin *b*
=============  ===============  ======  =======================================

Capture is enabled by CTRL bit 0 and held off while ``mbist_mode`` is high.
In MBIST mode a channel also refuses every ring access to its table and
histogram banks.
Enabling capture (0 to 1) sets CYCLE_COUNT to 0. A word is taken when capture
is enabled at the edge it moves from the port register to the delay register;
the cycle count of a word is the number of words taken before it. A write to
STATUS also sets FIRST_FAIL to all ones. Every other address is unmapped.
At both levels, bits that the tables do not list read as 0, a read of a
write-only register returns 0 with OK, and a write to a read-only register
ends in ERROR.

MBIST fail vector
~~~~~~~~~~~~~~~~~

=======  =========================================
Bit      Macro
=======  =========================================
3n       channel *n* rise histogram
3n + 1   channel *n* fall histogram
3n + 2   channel *n* expected-edge table
12       return buffer, low half
13       return buffer, high half
=======  =========================================

A channel's ``bist_fail`` bits 0, 1 and 2 are its rise histogram, fall
histogram and table.

Where requests meet
-------------------

============================================  =================================================
Case                                          Outcome
============================================  =================================================
Updates of one bin in consecutive cycles,     Every update counts. The bank forwards the newest
or two cycles apart                           value from its write history, so the bin ends at
                                              its old value plus the number of updates.
Port A read and port B write of one address   Never issued: the read is suppressed and the value
at one edge                                   is forwarded.
Histogram read or clear while capture is      Refused: FETCH returns ERROR and nothing changes.
enabled                                       Updates of words taken before capture was
                                              disabled finish within eight cycles, before any
                                              later ring access reaches the core.
Histogram read while a clear of its bank      The read waits for the clear to finish and
runs                                          returns 0. FETCH returns BUSY meanwhile.
                                              A clear of the other bank does not delay it.
HIST_CLEAR while a clear runs                 The clear starts again from bin 0.
CTRL write of 1 while a clear of either bank  The write waits until both banks' clears have
runs                                          finished and then enables capture, so no update
                                              meets a clear. FETCH returns BUSY meanwhile.
Table read or write while capture is enabled  Refused: FETCH returns ERROR, the table is
                                              unchanged and no pipeline read is lost.
Table read or write, histogram read or        Refused: FETCH returns ERROR and nothing changes.
HIST_CLEAR while ``mbist_mode`` is high       The macros are on their BIST pins in MBIST mode.
Window write while capture runs               Allowed. The window changes at one edge: words
                                              graded before it use the old bounds, later words
                                              the new. Which word is the first is not defined.
CTRL write while words flow                   Which word is the first taken or the last taken
                                              is not defined.
READ or WRITE to a busy node                  REJECTED; the earlier access goes on.
READ or WRITE to a node whose core domain     REJECTED.
is in reset
FETCH during an access                        BUSY.
MBIST_CTRL START while ``mbist_mode`` is low  ERROR; nothing starts.
or a run is busy
Transition inside two windows of one edge     It belongs to the earlier word.
Merged word with the buffer full              Dropped and counted; drop mode starts (see the
                                              return buffer).
============================================  =================================================

MBIST
-----

``mbist_mode`` is a static mode pin: it may change only while ``rst_n`` is
low, from the fourth ``clk`` edge after its fall, when the registers in front
of the SRAM pins have been cleared. A run is started by a WRITE of 1 to MBIST_CTRL while ``mbist_mode`` is
high.
``mbist_mode`` connects every macro's BIST port and holds capture off. The
sequencer first clears every collar's fail bit and then runs March C-
(up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)) with a solid
and then a checkerboard background on port A of all 14 macros at once, then
the same on port B of the eight two-port macros. A checkerboard bit is the
XOR of the bit number's and the address's lowest bits. ``mbist_done`` rises
when every read has been compared, at most 20,000 cycles after the start
(MBIST_CYCLES), and stays high until the next start or reset.
MBIST_FAIL shows each macro's fail bit as soon as its collar has seen the
fault.

``mbist_fail`` rises on the first failing compare of a run: it is high from
the fourth rising edge of ``clk`` after the edge at which a collar compares
the failing read, the same for all 14 macros, and stays high until the next
start or reset. For a read latched by the macro at edge *r*, that is edge
*r* + 6. A clean run keeps ``mbist_fail`` low throughout, also when it
follows a failing run. The fail bit of MBIST_STATUS follows ``mbist_fail``
one cycle ahead of the port. A test program may therefore stop at
``mbist_fail`` without waiting for ``mbist_done``.

The bits of MBIST_FAIL, for channel *n* from 0 to 3:

=========  ========================================================
Bit        Macro
=========  ========================================================
3 *n*      rise bank of channel *n* (``u_ch<n>.u_hist_rise``)
3 *n* + 1  fall bank of channel *n* (``u_ch<n>.u_hist_fall``)
3 *n* + 2  table of channel *n* (``u_ch<n>.u_table``)
12         low half of the return buffer (``u_buffer.u_ram_low``)
13         high half of the return buffer (``u_buffer.u_ram_high``)
=========  ========================================================

MBIST command (``bist_cmd``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ======================================================
Bits   Content
=====  ======================================================
0      valid
1      write (1) or read (0)
2      port B (two-port macros only)
10:3   address
11     checkerboard background
12     inverted data
13     compare the read data
14     clear the fail bits
=====  ======================================================

The command is registered at the partition's north edge and again in each
collar, which drives the macro's BIST pins from registers.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
a two-flop synchronizer in each domain of each level. Both clocks must run
during a reset. Each must stay low for at least 400 ns (ten ``ring_clk``
cycles), which covers the synchronizers on both sides, the longest handshake
and the deepest pipeline.

In each partition the registers that drive the SRAM pins, and those that
open their clocks, take ``rst_n`` at a ``clk`` edge instead. Its fall is
sampled by a two-flop synchronizer, and they clear at the third ``clk`` edge
after the fall (the fourth if the fall comes within the first edge's setup
time), so a reset never changes a macro pin between edges. Through ``rst_n``
every word of the partitions' SRAMs keeps its value, apart from the MBIST
case in the table below. The return buffer's words are discarded by the
reset and never read afterwards. Until those registers clear, the work
already past them finishes:

- a word's histogram update counts when ``rst_n`` falls after the word's
  fifth ``clk`` edge (the edge that takes it into the port register is the
  first), and is lost when it falls before;
- a running clear, or one that the core had started, writes zeros to at
  most four more bins, from where it was;
- a ring write to the table that the core had started is made in full or not
  at all, and a CTRL write it had started may set the capture bit until the
  reset clears it.

An access aborted by the reset still ends in ERROR.

=====================  ==========================================================
Reset                  Effect
=====================  ==========================================================
``rst_n`` alone        Clears every core-domain register of both levels: the
                       pipelines, capture enable, window registers, histogram
                       pipeline and clear engine, return path, top registers and
                       MBIST state. SRAM contents are kept, except that
                       a reset during an MBIST run can leave undefined the
                       word that a BIST write was storing at that edge.
                       ``fail``,
                       ``rec_valid``, ``ret_valid``, ``mbist_done`` and
                       ``mbist_fail`` are low. The ring keeps running: frames
                       pass, READ and WRITE are REJECTED while the core is in
                       reset, and an access in progress is aborted, so FETCH
                       returns ERROR.
``ring_rst_n`` alone   Clears every ring-domain register: ``ring_out`` is 0, any
                       frame in progress is lost and FETCH returns ERROR until
                       the next access. The core domain keeps running; an access
                       that had reached it completes once, in full.
both                   Both of the above.
=====================  ==========================================================

No port accepts a transfer while the logic behind it is in reset. After
``rst_n`` rises, sample words are taken from the third ``clk`` edge on
(capture is disabled after reset in any case), and a READ or WRITE is
accepted when its status byte leaves the node four or more ``ring_clk``
edges after the rise, since the release passes a synchronizer in each
domain. At the third edge it may still be REJECTED. After ``ring_rst_n`` rises, the bytes at the first two
``ring_clk`` edges are ignored and a frame that starts at the third edge or
later is handled.

In ``test_mode`` the synchronized resets are held released and every clock
gate is enabled, so that scan controls every flop.

Decorah-TMU-2P (``decorah_tmu_2p``)
-----------------------------------

The derivative has exactly the ports of ``decorah_tmu``, with the same
timing, pin order and edges, and the same ring protocol, registers, modes
and resets. Everything in this note holds for it except what this section
lists.

Return stream and buffer
~~~~~~~~~~~~~~~~~~~~~~~~

The buffer takes one write and one read in every cycle. The decision list
of the return buffer holds as written, except that the oldest buffered word
is read in every cycle in which the buffer is not empty and the output stage
has room, whether or not a word is written. Drop mode ends at the edge that
leaves the buffer holding 224 words or fewer, in place of 128. The gap word
then takes the first free place and replaces the word that arrives in that
cycle. A stall that ends while capture continues therefore no longer stops
the stream: words leave at the full rate while new ones are written.

With all four channels capturing at the full rate:

=========================================  ===================================
Case                                       Outcome
=========================================  ===================================
``ret_ready`` low for 256 cycles, then     No word is lost; the buffer holds
high while capture goes on                 255 words and stays there while
                                           capture goes on.
``ret_ready`` low for *S* = 257 to 300     *S* - 224 words lost (33 and 76),
cycles, then high                          one gap word; the buffer holds 224
                                           words afterwards.
``ret_ready`` low for 40 cycles during     No word is lost.
continuous capture
=========================================  ===================================

Registers
~~~~~~~~~

=======  ============  ======  ===========================================
Address  Name          Access  Content
=======  ============  ======  ===========================================
0000     ID            R       544D0002
0003     MBIST_FAIL    R       bits 15:0 fail bit of each macro (below)
=======  ============  ======  ===========================================

Every other register of node 0 is the base's.

MBIST
~~~~~

MBIST tests 16 macros. The four buffer macros are two-port macros, so port A
of all 16 is run first and then port B of the twelve two-port macros. The
run length, the command format and the behaviour of ``mbist_fail`` and
``mbist_done`` are those of the base.

=========  ========================================================
Bit        Macro
=========  ========================================================
3 *n*      rise bank of channel *n* (``u_ch<n>.u_hist_rise``)
3 *n* + 1  fall bank of channel *n* (``u_ch<n>.u_hist_fall``)
3 *n* + 2  table of channel *n* (``u_ch<n>.u_table``)
12 + *k*   lane *k* of the return buffer, bits 32 *k* + 31 to 32 *k*
           of a return word (``u_buffer.u_lane<k>``), *k* from 0 to 3
=========  ========================================================

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================  =================================================
Case                                           Outcome
=============================================  =================================================
Buffer write and read of one address at one    Never issued: the pointers are equal only when
edge                                           the buffer is empty (no read) or full (no
                                               write).
Read at edge *e* + 1 of the word written at    The new word is read (occupancy 1).
edge *e*
Merged word with the buffer full               Dropped and counted; drop mode starts and ends at
                                               224 words or fewer.
=============================================  =================================================

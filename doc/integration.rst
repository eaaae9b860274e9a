Integration notes
=================

Decorah-TMU is delivered as one hard block, ``decorah_tmu``. It holds four
hardened copies of the partition ``tmu_channel`` (``u_ch0`` to ``u_ch3``)
along its south edge, runs from one supply and takes two clocks. The chip
reaches its registers over a byte ring on the north edge. The ports, word
formats and registers are defined in the interface note.

The block is release 2.2.1. Each level is built once and signed off twice,
as the 133 MHz part with ``clk`` at 7.5 ns and as the 166 MHz grade at
6.0 ns (design specification, section "166 MHz speed grade"). Release 2.2.1
also holds the two-port derivative, a second block, described at the end of
these notes.

Measured figures are from the release run rel10, which rebuilt every level
from a clean checkout with an empty build and ran the whole sign-off of all
six configurations, the project's own scripts, the release bars and the
hand-off of both tops. The release bars of the base top at 6.0 ns and of the
derivative were still running when these notes were written; both tops'
hand-off packages passed their cases. Each table gives the run beside its
figures.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/``, and the
manifest names the release, the sign-off runs and their verdicts. Nothing
in that folder is committed, and the manifest is the list to check a delivery
against. ``make handoff HANDOFF_TOP=decorah_tmu_2p`` writes the same views of
the partition and the derivative's top into ``build/handoff_2p/``, named
after ``decorah_tmu_2p``.

==============  ==============================================================
View            Content
==============  ==============================================================
GDS             the top with the four partitions merged into it, one layout
DEF             the signed-off layout of each level
LEF             abstract of each level
Liberty         each level at the slow (1.08 V, 125 C), typical (1.20 V,
                25 C) and fast (1.32 V, -40 C) corners, each corner written
                in a timing session of its own
netlist         final Verilog of each level, with the scan chains and their
                lockup latches
SPEF            each level at the slow and the fast extraction corner
SDC             one self-contained file per level and mode (func, shift,
                mbist), written from the timing session
budgets         the partition port budgets note
pin order       each level's pins read back from the final DEF, with edge,
                index, port, position in um and layer
flat timing     setup and hold reports across both levels for func, shift
                and mbist at the slow and fast corners
sign-off        the sign-off command's report of each level at both grades
picture         the layout picture of each level
manifest        size, checksum, commit and run of every file
==============  ==============================================================

The top's netlist instantiates ``tmu_channel`` four times, so the
partition's netlist, Liberty and SPEF are needed with the top's for timing
and simulation. The Liberty views include each level's own clock tree and
leave the source latency at 0, so the chip's tree adds its own latency in
front of them.

=====================  ================  ================  ================  ================  =====
Sign-off               ``tmu_channel``   ``decorah_tmu``   ``tmu_channel``   ``decorah_tmu``   Run
                       7.5 ns            7.5 ns            6.0 ns            6.0 ns
=====================  ================  ================  ================  ================  =====
verdict                SIGNOFF PASS,     SIGNOFF PASS,     SIGNOFF PASS,     SIGNOFF PASS,     rel10
                       29 checks         31 checks         29 checks         30 checks
release bars           pass              pass              pass              running           rel10
DRC, LVS, antennas     clean             clean             clean             clean             rel10
=====================  ================  ================  ================  ================  =====

All four passes, and the three release bars, come from one
run on commit 82e3ba0 (``make release RUN=rel10``), so the
block is signed off as release 2.2.1 at both grades. The whole runs recorded
their figures, so their record check was not applicable; a release bar
compares with that record, one check more (30, 32 and 30). The DRC of
every run holds, beside the kit's deck, the project's deck for the space
beside wide lines on Metal1 to Metal5 and TopMetal2 (the kit's M1.e, M1.f,
Mn.e, Mn.f and TM2.bR), which marks nothing at any level.

Outline and pins
----------------

The outline is a 3:1 rectangle whose size is given in the design
specification (RTL freeze), and the LEF carries it. The partitions stand in
a row along the south edge above a band of top rows that holds a buffer and
an antenna diode for every south channel port. The spine between partitions
1 and 2 holds the top's logic and the return buffer (see the design
specification, Floorplan).

Every signal pin is on Metal2, on the south or the north edge. The east and
west edges carry only the ends of the supply straps. Signals inside are
routed on Metal1 to Metal5, and the grid uses TopMetal1 and TopMetal2. The
top's LEF obstructs every layer from Metal1 to TopMetal2 over the whole
outline, so no chip wire may cross the block.

South edge
~~~~~~~~~~

The south edge follows the order fixed with the front-end and sequencer
teams. Within every bus the most significant bit is the westernmost pin.

===========  ===================================================  =====  ========
Group        Ports, west to east                                  Pins   Pitch
===========  ===================================================  =====  ========
channel 0    ``ch0_sample[127:0]``, ``ch0_vector[15:0]``,         148    5.76 um
             ``ch0_fail[3:0]``
channel 1    the same for channel 1                               148    5.76 um
return       ``ret_data[127:0]``, ``ret_valid``, ``ret_ready``    130    1.92 um
channel 2    the same for channel 2                               148    5.76 um
channel 3    the same for channel 3                               148    5.76 um
===========  ===================================================  =====  ========

Each channel pin lies directly below the partition's own pin for that bit,
so a channel group spans the width of its partition. The return stream pins
are centred under the spine, where the output stage stands.

North edge
~~~~~~~~~~

==============  ============================================================
Group           Ports, west to east
==============  ============================================================
channel 0 scan  ``ch0_scan_in[5:0]``, ``ch0_scan_out[5:0]``, above
                partition 0's own scan pins
channel 1 scan  the same for channel 1
centre, west    ``rst_n``, ``ring_rst_n``, ``ring_in[8:0]``,
                ``ring_out[8:0]``, ``scan_en``, ``test_mode``
centre          ``clk``, ``ring_clk``, at the middle of the edge
centre, east    ``scan_in[5:0]``, ``scan_out[5:0]``, ``mbist_mode``,
                ``mbist_done``, ``mbist_fail``
channel 2 scan  the same for channel 2
channel 3 scan  the same for channel 3
==============  ============================================================

The centre group of 39 pins is placed at a 4.8 um pitch. The north edge has
87 pins and the south edge 722. The positions of every pin are in the
hand-off's pin order.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, for the logic and for both
the periphery and the array of every SRAM. Its supply pins are TopMetal2
straps that run east to west across the whole die. Each strap is 4.8 um
wide, below the 5.0 um above which the kit asks 5.0 um of space over a long
run (TM2.bR). ``VDD`` and ``VSS`` straps are 3.0 um apart, and a pair
repeats every 20 um from the band of top rows at the south edge up to the
north edge
(71 ``VDD`` and 70 ``VSS`` straps in the LEF). TopMetal2 is the kit's top
routing layer and the LEF obstructs it over the block, so the straps can
only be reached where they end on the east and west edges. The chip's grid
connects to them there, on TopMetal2.

Below TopMetal2 the top has TopMetal1 straps over its own rows, and each
partition's supply pins are TopMetal1 straps that the top's TopMetal2
straps cross with vias. The specification's limit of 3% static drop per
rail is shared, 1.5% to each level. The drop in the chip's own grid up to
the straps is not part of these figures.

==========================  ============  ============  ======  =====
Level                       Drop, 7.5 ns  Drop, 6.0 ns  Share   Run
==========================  ============  ============  ======  =====
``tmu_channel``             0.082%        0.103%        1.5%    rel10
``decorah_tmu``             0.058%        0.072%        1.5%    rel10
both levels together        0.141%        0.175%        3%      rel10
==========================  ============  ============  ======  =====

On the testbench's workload the block draws 62.9 mW at 7.5 ns and 76.5 mW
at 6.0 ns, the partitions included, and one partition alone 14.2 and
17.3 mW (run rel10).

Clocks and resets
-----------------

=============  =======  =======  ==========================================
Clock          Period   Rate     Use
=============  =======  =======  ==========================================
``clk``        7.5 ns   133 MHz  core of both levels, MBIST at speed
               6.0 ns   166 MHz  the same, in the 166 MHz grade
``ring_clk``   40 ns    25 MHz   ring nodes, asynchronous to ``clk`` in
                                 func and mbist
=============  =======  =======  ==========================================

The two clocks need no phase relation in normal operation. In scan shift
both pins must carry the same 25 MHz tester clock, so the chip has to switch
the tester clock onto both pins in test.

The port delays below count from the mean clock arrival at the block's
registers, not from the clock pin (partition port budgets note, first
section). The Liberty views carry the insertion delay between the two.

``mbist_mode`` may change only while ``rst_n`` is low, from the fourth
``clk`` edge after its fall. ``test_mode`` is
static for a whole scan session. In func both are low, and every mode's
case analysis is in its SDC.

Both resets are asserted asynchronously and released through two-flop
synchronizers in each domain of each level. In the partitions the registers
that drive the SRAM pins take ``rst_n`` at a ``clk`` edge, so that a reset
never changes a macro pin between edges. Either reset must stay low for at
least 400 ns with both clocks running.

=================  ========  ===================================================
Reset alone        Minimum   What the chip sees
=================  ========  ===================================================
``rst_n``          400 ns    Every core register of both levels is cleared,
                             with capture off, while the SRAM contents are kept.
                             ``ch<n>_fail``, ``ret_valid``, ``mbist_done`` and
                             ``mbist_fail`` are low. The ring keeps passing
                             frames but rejects READ and WRITE, and an access
                             in progress ends in ERROR.
``ring_rst_n``     400 ns    Every ring register is cleared and ``ring_out`` is
                             0. A frame in progress is lost. The core keeps
                             running, and an access that has reached it
                             completes once.
=================  ========  ===================================================

When the block may be used after each release is given in the interface
note, section Resets. In scan shift both resets must be held high, because
the synchronizer flops are cleared straight from the pins and are part of
the chains.

Port timing
-----------

The block is timed with the specification's external delays, counted from
the mean clock arrival at its registers, with 0.225 ns setup and 0.05 ns
hold uncertainty and 5% on-chip variation. Every minimum
delay is 0. Every input is taken as driven by ``sg13g2_buf_4``, and every
output drives 10 fF, an abutting block's input and a short wire.

=============================  ============  ===============  ==================================
Ports                          Clock         External delay   Left inside the block
=============================  ============  ===============  ==================================
``ch<n>_sample``               ``clk``       input 2.7 ns     about 4.4 ns to the port register
``ch<n>_vector``               ``clk``       input 3.75 ns
``ret_ready``                  ``clk``       input 3.75 ns    to six flops of the output stage
``ch<n>_fail``                 ``clk``       output 3.75 ns   launched from a register at the
                                                              pins
``ret_data``, ``ret_valid``    ``clk``       output 3.4 ns    launched from registers at the
                                                              pins
``ring_in``, ``ring_out``      ``ring_clk``  16 ns each way   16 ns between the pin and the
                                                              node's register
=============================  ============  ===============  ==================================

The specification gives no figure for ``mbist_done``, ``mbist_fail``, the
scan ports and the resets. Their budgets are in the partition port budgets
note, section Summary, and the hand-off SDC carries them.

``ret_ready`` drives the output stage's head pointer, word count and
``ret_valid`` straight from the pin, so the receiver may drop it for single
cycles at the full rate. A
transfer is a ``clk`` edge at which ``ret_valid`` and ``ret_ready`` are both
high (see the interface note, Return stream and buffer).

Every port path met timing in func, shift and mbist at the slow and fast
corners, both in the top's sign-off and in flat timing across both levels.

==============================================  ==========  =====
Result                                          Value       Run
==============================================  ==========  =====
worst setup slack, top, slow corner             +1.322 ns   rel10
worst hold slack, top, both corners             +0.102 ns   rel10
worst setup slack, partition, slow corner       +1.698 ns   rel10
worst hold slack, partition, both corners       +0.115 ns   rel10
worst setup slack, flat across both levels      +0.682 ns   rel10
worst hold slack, flat across both levels       +0.018 ns   rel10
==============================================  ==========  =====

Scan
----

Every flop of both levels is a scan flop. The block has 30 chains, six of
the top and six in each partition, and all of them shift at once from the
top's pins. Chain *k* of a level runs from ``scan_in[k]`` to
``scan_out[k]`` (``ch<n>_scan_in[k]`` to ``ch<n>_scan_out[k]`` for
partition *n*).

============================  ========  ======================  =====
Chains                        Count     Flops per chain         Run
============================  ========  ======================  =====
top (``scan_in``)             6         226 to 227              rel10
each channel (``ch<n>_...``)  6 x 4     513                     rel10
============================  ========  ======================  =====

Each chain opens and closes with ``clk`` flops. Where a chain also holds
``ring_clk`` flops, they sit as one group in its middle between two lockup
latches (``sg13g2_dllrq_1``). The first latch is clocked by ``clk`` and the
second by ``ring_clk``. Each is transparent while its clock is low, which
keeps its bit stable across the other clock's rising edge when the two
trees are skewed. The latches add no shift cycle, and a synchronizer's
first stage never ends a chain. Placement decides which chains cross
between the clocks, so the order below changes with the layout. It is read
from the chain reports (``build/<level>/scan_chains.txt``), whose lengths
match run rel10.

===========  ==========  ==========================================  =========
Level        Chain       Order from scan in                          Flops
===========  ==========  ==========================================  =========
top          0           40 ``clk``, latch, 146 ``ring_clk``,        226
                         latch, 40 ``clk``
top          1 to 4      ``clk`` only                                226 each
top          5           ``clk`` only                                227
channel      0 to 2      ``clk`` only                                513 each
channel      3           245 ``clk``, latch, 22 ``ring_clk``,        513
                         latch, 246 ``clk``
channel      4           212, latch, 88, latch, 213                  513
channel      5           223, latch, 67, latch, 223                  513
===========  ==========  ==========================================  =========

To shift:

#. Hold ``rst_n`` and ``ring_rst_n`` high and ``mbist_mode`` low, and set
   ``test_mode`` and ``scan_en`` high. ``test_mode`` holds the synchronized
   resets released and opens every clock gate.
#. Drive the same 25 MHz clock on ``clk`` and ``ring_clk``, in phase.
#. Shift 513 cycles to load or unload every chain at once. Shorter chains
   need leading padding bits.

The shift SDC gives the tester 10 ns, a quarter of the period, at each scan
pin. A netlist simulation shifts every chain, 6 in the partition and all 30
from the top's pins, and checks that data arrives after exactly the listed
number of shifts and that every cell holds its bit, with ``ring_clk`` in
phase and 4 ns early and late. It passed in run rel10.

MBIST
-----

The sequencer at the top runs March C- on all 14 SRAMs, with a solid and
then a checkerboard background on port A of every macro and then on port B
of the eight two-port macros. It is started and read over the ring at node
0, whose registers are listed in the interface note (Registers of the top,
node 0). A frame is nine bytes on ``ring_in``, with bit 8 set on the first
byte only, and its answer appears on ``ring_out`` after it has passed all
five nodes (see the interface note, Ring).

#. Hold ``rst_n`` low for at least 400 ns with ``clk`` at 133 MHz and
   ``ring_clk`` at 25 MHz running, and set ``mbist_mode`` high and
   ``scan_en`` and ``test_mode`` low. ``ring_rst_n`` is high, or released
   with ``rst_n``.
#. Release ``rst_n`` and wait until the ring accepts accesses (interface
   note, Resets).
#. Optionally READ ``ID`` and FETCH its answer, which carries 544D0001 when
   the ring works.
#. WRITE 1 to ``MBIST_CTRL``. The status byte must be 01 (ACCEPTED), and a
   02 (REJECTED) means the frame has to be sent again.
#. FETCH until the status is 10 (OK). ERROR (12) here means that
   ``mbist_mode`` was low or a run was busy, and nothing has started.
   After a ring reset, READ ``MBIST_STATUS`` instead: its busy bit shows a
   run that did start.
#. Wait for ``mbist_done`` to rise, or READ ``MBIST_STATUS`` until bit 1 is
   set. ``mbist_fail`` and ``MBIST_STATUS`` bit 2 give the result.
   ``mbist_fail`` rises four cycles after the first failing
   compare, well before ``mbist_done``, so a program that only needs to know
   that a fault exists may stop there. ``MBIST_STATUS`` then reads busy and
   failed (05) until the run ends.
#. READ ``MBIST_FAIL`` for the failing macros (interface note, MBIST, with
   the macro of each bit) and ``MBIST_CYCLES`` for the length of the run.
#. To return to func, take ``rst_n`` low, set ``mbist_mode`` low from the
   fourth ``clk`` edge after the fall, and release ``rst_n``. The run has written every word of every SRAM, so the
   expected-edge tables must be loaded again and both histogram banks
   cleared after this return to func and before capture. In MBIST mode the
   channels refuse these accesses with ERROR.

The frames to node 0, in hexadecimal from byte 0 to the status byte:

======================  ==================================  ==============================
Access                  Frame sent                          FETCH answer when done
======================  ==================================  ==============================
READ ``ID``             ``20 00 00 00 00 00 00 20 00``      ``30 00 00 54 4D 00 01 28 10``
WRITE ``MBIST_CTRL``    ``10 00 01 00 00 00 01 10 00``      ``30 00 00 00 00 00 00 30 10``
READ ``MBIST_STATUS``   ``20 00 02 00 00 00 00 22 00``      done and passed
                                                            ``30 00 00 00 00 00 02 32 10``,
                                                            done and failed
                                                            ``30 00 00 00 00 00 06 36 10``,
                                                            running and failed     
                                                            ``30 00 00 00 00 00 05 35 10``
READ ``MBIST_FAIL``     ``20 00 03 00 00 00 00 23 00``
READ ``MBIST_CYCLES``   ``20 00 04 00 00 00 00 24 00``
FETCH                   ``30 00 00 00 00 00 00 30 00``
======================  ==================================  ==============================

A FETCH answers OK or ERROR once its first byte reaches the node nine or
more ``ring_clk`` cycles after the accepted status byte (interface note,
Status), so a FETCH sent straight after the WRITE may answer 11 (BUSY). A
second START after ``mbist_done`` begins a new run and clears every
collar's fail bit first.

==============================================  =============  =====
Figure                                          Value          Run
==============================================  =============  =====
run length from the accepted start (testbench)  10,257 cycles  rel10
``MBIST_CYCLES`` after the run                  10,248 cycles  rel10
same at 133 MHz                                 about 77 us    rel10
same at 166 MHz                                 about 62 us    rel10
==============================================  =============  =====

The run passes on the RTL, the synthesized and the final netlist, with
MBIST_FAIL at 0000. A stuck bit forced in any one of the 14 macros' models
sets that macro's MBIST_FAIL bit alone, in every macro in turn, at both
grades on the final netlist (run rel10, which lists each macro's lines).
The specification's limit is 20,000 cycles.

166 MHz grade
-------------

The main line builds one layout of each level for both grades. The core clock
is 6.0 ns from synthesis on, and the 133 MHz part is signed off a second time
on the same layouts at 7.5 ns (design specification, section "166 MHz speed
grade"). The figures here are from the release run rel10.

The partition's timing views are written once, from the 6.0 ns layout, and
serve both grades, because their delays do not depend on the clock period.
The slow view gives ``clk`` a minimum period of 5.760 ns (run rel10).

``ret_ready`` reaches only six flops of the output stage (the head pointer,
the word count and ``ret_valid``), and ``ret_data`` leaves through a 4:1
select after the stage's registers. The external delays are those of the
port timing table above.

==============================================  ==========  =====
Result at 6.0 ns                                Value       Run
==============================================  ==========  =====
worst setup slack, top, slow corner             +0.151 ns   rel10
worst hold slack, top, fast corner              +0.102 ns   rel10
worst setup slack, partition, slow corner       +0.198 ns   rel10
worst hold slack, partition, fast corner        +0.115 ns   rel10
``ret_ready``, setup                            +0.233 ns   rel10
``ret_data``, setup                             +0.330 ns   rel10
worst setup slack, flat across both levels      +0.137 ns   rel10
worst hold slack, flat across both levels       +0.018 ns   rel10
==============================================  ==========  =====

Moving to Decorah-TMU-2P
------------------------

Decorah-TMU-2P is a second hard block, ``decorah_tmu_2p``, built on the same
four ``tmu_channel`` partitions as the base. Only the return buffer
changes: four two-port 256x32 SRAMs take a word in and give one out in every
cycle, so the return stream keeps the full rate once words are buffered and
the base's listed miss (design review R1) does not apply. One build serves
the 133 MHz part and the 166 MHz grade, as for the base. The interface note,
section Decorah-TMU-2P, is the reference for its registers and buffer rules.
Its top gave SIGNOFF PASS with 31 checks at both grades in the whole runs of
run rel10, from the same build as the base, and its hand-off package was
written from that build and passed its cases. What an integrator changes is listed here.

Outline and spine
~~~~~~~~~~~~~~~~~

The block is wider and taller, because the four macros lie on their sides in
a wider spine between partitions 1 and 2. It stays a 3:1 rectangle, and the
LEF carries the outline.

==========================  ========================  ========================
Item                        ``decorah_tmu``           ``decorah_tmu_2p``
==========================  ========================  ========================
die                         4,286.88 x 1,428.84 um    4,559.04 x 1,519.56 um
die area                    6,125,270 um2             6,927,735 um2
spine                       562.08 um                 834.24 um
partitions 2 and 3          from x = 2,424.48 um      from x = 2,696.64 um
==========================  ========================  ========================

Partitions 0 and 1 stand where they stand in the base. Partitions 2 and 3
move 272.16 um east, and the north edge moves 90.72 um north.

Pins
~~~~

The ports are those of the base: the same names, widths, order, edges,
layer (Metal2) and pitches, 722 pins on the south edge and 87 on the north
edge. Only the positions move with the outline:

===========================================  ==========================
Pins                                         Shift from the base
===========================================  ==========================
channel 0 and channel 1 groups               none
return stream group (``ret_*``)              135.84 um east
channel 2 and channel 3 groups               272.16 um east
north edge pins                              135.84 um east, on the new
                                             north edge
===========================================  ==========================

Each channel pin still lies directly below its partition's pin, and the
hand-off's pin order gives every position.

Registers and MBIST
~~~~~~~~~~~~~~~~~~~

``ID`` reads 544D0002 (the base reads 544D0001), so a FETCH after READ
``ID`` answers ``30 00 00 54 4D 00 02 2B 10``. Every other register of node
0 and of the channel nodes is the base's, except ``MBIST_FAIL``.

MBIST tests 16 macros in the same run length. ``MBIST_FAIL`` is 16 bits
wide: bits 0 to 11 are the partitions' macros as in the base, and bits 12
to 15 are the buffer's lanes 0 to 3 (``u_buffer.u_lane0`` to ``u_lane3``),
lane *k* holding bits 32 *k* + 31 to 32 *k* of a return word. Bits 12 and
13 therefore no longer name the base's two single-port macros. The frames
that start and read a run are the base's.

Return stream and drop mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transfer rule and the port timing of the return stream are unchanged.
The buffer still takes 256 cycles of backpressure without loss, and after a
stall it drains at the full rate while capture goes on. A word that meets a
full buffer starts drop mode as in the base, but drop mode now ends when
the buffer holds 224 words or fewer (the base: 128). With all four channels
capturing at the full rate and ``ret_ready`` low for *S* cycles:

==============  ===========  ========================  ===================
Stall, cycles   Words lost   Buffer afterwards         Base, same stall
==============  ===========  ========================  ===================
256             0            255 words                 0 lost, then losses
                                                       while capture goes on
257             33           224 words
300             76           224 words
==============  ===========  ========================  ===================

Each loss is counted in ``DROP_COUNT``, sets the overflow flag and is marked
by one gap word, as in the base. A pattern no longer has to pause capture
after a receiver stall to let the buffer drain.

Same-edge collision rule
~~~~~~~~~~~~~~~~~~~~~~~~

The two-port macro has no conflict handling and its timing views give no
arc between its two clocks. The block therefore clocks both ports of each
macro from one tree buffer, and never accesses one address from both ports
at the same edge: the buffer's pointers are equal only when it is empty or
full, when one of the two accesses is not made. Reading in one cycle the
word written in the cycle before is the normal case and is allowed. Nothing
is asked of the integrator; the rule matters only to anyone who changes the
buffer or drives the macros' BIST ports.

Power and IR drop
~~~~~~~~~~~~~~~~~

The supply pins are TopMetal2 straps across the die as in the base, at the
same width and pitch, over the taller outline.

======================================  ==========  ==========  =====
Figure                                  7.5 ns      6.0 ns      Run
======================================  ==========  ==========  =====
power on the testbench's workload       64.8 mW     78.9 mW     rel10
same, base top                          62.9 mW     76.5 mW     rel10
static drop at the top                  0.133%      0.165%      rel10
with a partition's drop, of 3% shared   0.215%      0.268%      rel10
======================================  ==========  ==========  =====

Of the derivative's power, 56.7 and 69.2 mW are in the macros (the four
partitions and the buffer's SRAMs).

Open for the derivative
~~~~~~~~~~~~~~~~~~~~~~~

- The mutant that leaves ``taken_5`` out of a partition's pipeline clock
  enable survives the bench and the clock gating check. It differs only
  after a one-word capture run, which the interface cannot produce (design
  review, mutant survivors).
- The SRAM timing rests on the kit's Liberty views, and the SRAMs are black
  boxes to DRC and LVS, as in the base.

Known limitations
-----------------

- The return buffer cannot take a word in and give one out in the same
  cycle, because two single-port 64-bit SRAMs move one 128-bit word a cycle.
  Once words are buffered the stream cannot run at the full rate in and out.
  This is a listed miss of the design (design review, case R1). When a
  256-cycle stall ends and capture goes on for 4,096 cycles, the testbench
  measures 2,071 dropped words, and 387 when a 40-cycle stall falls inside
  900 cycles of capture (run rel10). Each is counted in ``DROP_COUNT``, sets the overflow flag and is
  marked in the stream by a gap word. The buffer takes 256 cycles of
  backpressure without loss (run rel10), and it drains at one word a cycle
  once capture pauses, so the pattern should pause capture after the
  receiver has stalled. The two-port derivative removes this limitation.
- A run whose ``mbist_mode`` falls stops without ``mbist_done``, and
  ``mbist_fail`` then holds whatever the run had found until the next start
  or reset.
- The SRAM timing rests on the kit's Liberty views, and the SRAMs are black
  boxes to DRC and LVS (run pd15).
- Only the scan shift has been simulated. No capture or test patterns have
  been generated.

Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and worked concrete cases through it. A second round of cases came later
from another reading of the plan and the requirements, and the changes that
followed from both rounds were worked through again the same way. The table
keeps each case that held, its severity, what was done and the test or run
that covers it. Test names are the testbench's runs (``+test=NAME``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - Two single-port 64-bit macros move one 128-bit word a cycle. At the
       full rate a stall of three cycles leaves words buffered, and from then
       on two words arrive for each write and read pair, so words drop.
     - high
     - No fix exists with the named memories. The design passes the full rate
       while nothing is buffered, absorbs 256 stalled cycles without loss,
       drains at one word a cycle once capture pauses, and drops, counts and
       marks any word that finds no room. Kept as a listed miss.
     - ``backpressure`` (no loss, ``backpressure_cycles``); ``stall_drop``
       (exact drop count, gap words, flag)
   * - R2
     - A registered ``ret_ready`` cannot stop the output register in time: it
       either skips a word or holds every word two cycles.
     - high
     - ``ret_ready`` drives the output register's load enable from the pin;
       only the room passed upstream is registered.
     - ``ready_drops``; top setup timing on ``ret_ready``
   * - R3
     - The table was read one cycle early, so word *k* was graded against
       word *k* + 1's timing set.
     - high
     - Superseded by case 5 below, which moves the read one more cycle.
     - ``timing_sets``
   * - R4
     - An edge two strobes after an expectation at strobe 62 lands in the next
       word, giving a missing edge and a wrong error in the next cycle.
     - high
     - Each expected edge searches 32 strobes either side across the word
       boundary, and the error uses the cycle count. A transition in two
       windows belongs to the earlier word.
     - ``boundary``
   * - R5
     - The status byte left the node before the check byte and the core's
       answer, so an aborted or corrupt WRITE was answered OK.
     - medium
     - Status byte last, meaning accepted or not; FETCH returns the outcome.
     - ``ring`` (bad check byte, core reset during a WRITE, then FETCH)
   * - R6
     - A reset of one domain during a handshake could make the other side see
       a stale toggle and write 0 to address 0, or return OK with cleared
       data.
     - high
     - Replaced by the fix for case 2 below.
     - ``resets``
   * - R7
     - No rows for the top's port buffers: the partitions sat flush with the
       core edge.
     - high
     - A band of top rows about 15 um high under the partitions holds a
       buffer and an antenna diode for each south port.
     - top sign-off electrical check; the floorplan check in CI
   * - R8
     - The first outline used cell area after the clock tree and repair, so
       it would start near 47% instead of 52%.
     - medium
     - Outline sized from synthesized cell area plus macros at 52%, and
       recomputed after the first synthesis.
     - the floorplan check in CI (utilization at the floorplan)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 1
     - After a drop the host places every later record in the wrong cycle:
       the stream shows no gap, and all 32 record bits are in use.
     - high
     - A gap word, marked by a code that no record carries (HR not found with
       a nonzero error), is stored before the first word after a drop and
       holds the number of words dropped.
     - ``stall_drop`` (gap word position and count)
   * - 2
     - A ring reset alone clears the held address, data and core-side flops
       asynchronously while the running core decodes them, so a wrong
       register or half-written data can result; a core reset does the same
       to the ring side.
     - high
     - Four-phase handshake. The held address, data and operation have no
       reset. Each side resets only its own flops and learns of the other
       domain's reset through a synchronizer. A new access starts only when
       request and synchronized acknowledge are both low, so no stale
       acknowledge completes it, and an access that reached the core
       completes once.
     - ``resets`` (each reset alone in each cycle of a write handshake)
   * - 3
     - Alternating writes and reads loses about half of 100 new words after a
       12-cycle stall although 246 entries are free.
     - high
     - Writes take the SRAMs first; reads take the cycles without an
       arriving word.
     - ``backpressure`` (two short stalls and a 256-cycle stall, no loss)
   * - 4
     - A ring write to the table while capture runs either steals a pipeline
       read or never finds a free cycle, and a 48-bit entry needs two writes.
     - medium
     - Table reads and writes are refused (ERROR) while capture is enabled.
     - ``ring`` (table write refused, then accepted with capture off)
   * - 5
     - The encoder needs word *k*'s expected times between edges 3 and 4,
       but the table addressed at edge 3 delivers them at edge 4.
     - high
     - The table is addressed at edge 2 straight from the vector port
       register and its data captured at edge 3. Latency is unchanged.
     - ``timing_sets``

Changes reviewed after the rounds
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - C1
     - With write priority and a gap word written in the first free slot, a
       full buffer under continuous capture writes one gap word after every
       read, so the stream carries only gap words.
     - high
     - Drop mode: once full, arriving words are dropped until the buffer has
       drained to 128 words, then one gap word covers the whole run.
     - ``stall_drop``
   * - C2
     - An output register and two skid entries, judged from registered room,
       cannot take a read every cycle: the two-cycle read path needs four
       places, so the buffer drains at two words in three cycles.
     - medium
     - Three skid entries.
     - ``backpressure`` (drain rate)

Changes after release
---------------------

Release 1.1 is an ECO on the routed top of release 1.0.1 (see the
specification, ECO 1). Its case was worked through the patched RTL in the
same way. After release 1.1 the change was folded into the RTL and the bench,
and the checks below run on the top built from that RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - E1
     - A production test program that stops on ``mbist_fail`` before
       ``mbist_done`` sees nothing in release 1.0.1, because ``mbist_fail``
       rises only with ``mbist_done``, about 10,000 cycles after the start
       whatever the fault.
     - medium
     - ECO 1: ``mbist_fail`` rises four cycles after the first failing
       compare, the same for all 14 macros, and stays high until the next
       start or reset. The buffer collars' bits are delayed by two registers
       to match the channels' path, and the fail bits of an earlier run are
       masked until the run's first read.
     - ``mbist_stuck`` (the rise at the model's first faulty read plus six
       edges for each of the 14 macros, a clean run after a failing one,
       ``ring_rst_n`` across the rise, ``rst_n`` in mid-run after the rise);
       ``mbist`` (low through every clean run); the top configuration's
       faults ``mbist_fail_at_done`` and ``mbist_stale_fail`` (the ECO
       configuration's ``eco1_fail_at_done`` and ``eco1_stale_fail`` in
       release 1.1)

166 MHz grade
-------------

The plan for the 166 MHz grade was reviewed by one reader against the
requirements, the grade's limits, the released design's documents and records
and the kit's slow Liberty, hunting faults against the budgets at 6.0 ns. The
plan and the top's grade limits were corrected before the work began. The
cases' figures are from the timing of the released layouts at 6.0 ns (run
gr01) and from the bench run with ``clk`` at 6.0 ns (run gr02). The closure
of G1 to G4 is from the layouts built for 6.0 ns (run gr04), which the release
run rel06 will confirm. The specification, section "166 MHz speed grade",
describes the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - G1
     - The fall bank's write data fails at 6.0 ns by 0.409 ns from
       ``newer_match`` (the rise bank by 0.110 ns). Taking the bin compare a
       cycle earlier changes nothing, since the match signals are registers
       already. The path holds the 32-bit select, the saturating incrementer
       and 2.1 ns of wire and weak drivers to ``B_DIN``, and the read data's
       own path to the same pin fails by 0.401 ns, which no change of the
       forwarding reaches.
     - high
     - The forwarded counts are kept already incremented in registers, so the
       match registers drive only the last select before the write data and
       every adder starts at a register. The increment with forwarding still
       completes in one cycle. The flow removes the soft placement blockages
       that its macro placement put over the band between the banks, so the
       increment logic stands beside the port B pins. A fence region was tried
       first and dropped, because global routing overflowed.
     - closed (gr04): write data at 6.0 ns +0.137 ns in the fall bank (the
       partition's worst) and +0.192 ns in the rise bank, hold +0.091 ns;
       ``histogram`` (hits on one bin in consecutive cycles and one cycle
       apart) on the RTL at both periods; the netlists follow in rel06
   * - G2
     - ``ret_ready`` at the specification's 3.75 ns leaves 2.25 ns for the
       load of the output register's 129 flops and five more, and fails by
       1.207 ns (133 endpoints, 1.183 ns in flat timing). A first draft of the
       grade limits scaled the sequencer's budgets with the period (3.0, 3.0,
       3.0 and 2.72 ns), under which a design that fails here would have
       passed.
     - high
     - The grade keeps every port budget at the specification's absolute
       figure. The output stage holds four entries written at the tail
       whatever ``ret_ready`` does and shows the head entry through a select
       driven by the registered head pointer, so ``ret_ready`` reaches six
       flops. No register is clocked apart.
     - closed (gr04): the top's sign-off timing at 6.0 ns with the 3.75 ns
       budget, ``ret_ready`` +0.357 ns, top +0.292 ns; flat timing at
       6.0 ns +0.072 ns; ``ready_drops`` and ``backpressure`` on the RTL at
       both periods; the netlists follow in rel06
   * - G3
     - The first flat estimate at 6.0 ns named no path. The flat worst is the
       top's ``ret_ready`` path, not a partition boundary, whose paths keep
       at least +0.237 ns (south ports) and +0.793 ns (resets).
     - low
     - The specification names the path. It closes with the fix of G2.
     - closed (gr04): flat timing at 6.0 ns passes, setup +0.072 ns on
       ``ret_data[102]`` and hold +0.075 ns; the boundary keeps +0.398 ns
       (south ports) and +1.130 ns (resets)
   * - G4
     - The SRAM enables need setup (0.42 to 0.69 ns at ``*_MEN`` and
       ``*_WEN``, 0.09 to 0.37 ns at ``A_REN``, more for slower edges), so an
       earlier SRAM clock costs their paths in full. The histogram's
       ``A_MEN`` through the collision compare closes by 1.06 ns at 6.0 ns,
       with 0.61 ns of setup at its 0.28 ns edge. Hold at the write data
       (1.02 to 1.06 ns at the slow corner) bounds the offset from below, as
       the read data does.
     - medium
     - The offset of each macro class is derived against read data, address,
       data, mask, enables, BIST pins and hold at both corners. The flow aims
       each class at its own offset (banks 0.45 ns, table 0.55 ns, return
       buffer 0.8 ns) and stops when one leaves its window.
     - the specification's offset derivation; closed (gr04): sign-off setup
       and hold at the SRAM pins pass at 6.0 ns, every macro lies inside the
       window of its built layout by 0.137 ns or more, and the flow's window
       check passed at both levels
   * - G5
     - The constraints gave the top's scan ports a quarter of the core
       period, 1.5 ns at 6.0 ns, where the top's common sign-off
       configuration asks at least 1.875 ns, which its SDC check enforces.
     - low
     - Scan port budgets follow each mode's clock: 10 ns at the top and 20 ns
       in a partition in shift, and the 133 MHz part's 1.875 and 3.75 ns in
       func and mbist at either grade.
     - closed: the SDC and constraint checks of both levels pass at 6.0 ns;
       the scan ports keep +0.329 ns in a partition and +1.630 ns at the top
   * - G6
     - The bench with ``clk`` at 6.0 ns fails 3 of its 12 runs, all of which
       pass at 7.5 ns. ``ring`` (8 errors, "ch0 STATUS 00000000: the HR flags
       that followed the write were cleared") counts 16 core cycles for every
       3 ring cycles, true only for 7.5 ns against 40 ns. ``histogram`` (1
       error, "restart check timing: status read too late") bounds the
       restart by 256 core periods. ``resets`` (1 error, "node 2 ACCEPTED a
       READ at the third ring edge after rst_n rose, 8.3 ns after the rise
       with 1 clk edge between") came from the bench: its release fell
       exactly on a clk edge, which the design's synchronizer took as its
       first and the bench did not count. Other figures at 6.0 ns:
       21.333 Gb/s, latencies 7 and 10, MBIST 10,257 cycles.
     - high
     - The bench is made independent of the period with every check kept:
       reset edges keep clear of both clocks' edges, the STATUS and restart
       timings follow both periods, and the ring phase is a setting. The RTL
       needed no change (run gr02).
     - the whole bench at 7.5 and 6.0 ns on the RTL through the sign-off
       command, 143 error sites against 134 (gr02); ``make bench-sweep``,
       180 runs at both periods and six ring phases (gr02); the netlists at
       7.5 ns in the whole sign-off (gr03); at 6.0 ns, open, for the closure

Two-port derivative
-------------------

The design of Decorah-TMU-2P was reviewed against the requirements, its
two limits files, the released design's
specification and interface note, and the kit's views of the two-port 256x32
macro, hunting faults in ordinary operation, at limits and mode changes, and
against the budgets. The design and the limits were fixed before the work
began. The specification, section "Decorah-TMU-2P derivative", describes the
fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - D1
     - A die-area ceiling of 6.9 mm2, drafted before any floorplan, fits
       neither arrangement of the four macros. Turned macros with the base's
       200 um centre column, 20 um halos and collar rows need a spine of
       about 990 um (7.4 mm2). Upright macros in a 770 um spine leave 67 um
       of lanes, and over a macro only Metal5 carries signals east-west, so
       the 256 north-south nets of the cut-through word and the captured
       read data, with room, clock, scan and reset, would take over 95% of
       the tracks past the lowest macro.
     - high
     - No die-area goal until a floorplan trial has sized at least two
       arrangements from macros, halos, collar rows and a count of the
       north-south nets, judged at placement and global route. The smallest
       3:1 outline that routes is frozen in the specification.
     - floorplan trial, run dp01; the outline's derivation in the
       specification. Closed: the die-area goal of 6,927,800 um2 passes at
       both grades at 6,927,735 um2 in the release run rel07, and global
       route ends without overflow
   * - D2
     - With two ports the buffer holds 255 words after a 256-cycle stall and
       stays there while capture continues, so a 257-cycle stall, or any
       later single-cycle drop of ``ret_ready``, meets a full buffer. The
       base's drop mode then drops until 128 words remain: 129 words lost
       for one word of overrun.
     - medium
     - Drop mode ends at 224 words or fewer. A stall of *S* cycles from 257
       on loses *S* - 224 words. Ending at the first free place was measured
       and rejected: under continuous capture a receiver at half rate then
       got 1,788 gap words and 260 data words in 4,096 cycles.
     - ``stall_drop``: the stall-and-resume run of 256 cycles
       (``bench_stall_dropped_words``, 0) and stalls of 257 and 300 cycles
       against 33 and 76 words. Closed: the run passes on the RTL and the
       netlists at both grades in run rel07, with 0 words dropped
   * - D3
     - Neither Liberty corner of the two-port macro has an arc between
       ``A_CLK`` and ``B_CLK``, and the macro has no conflict handling.
     - medium
     - Both clock pins of a macro on one clock net; one address never
       accessed from both ports at one edge; reading at edge *e* + 1 what
       edge *e* wrote is allowed.
     - the model's assertion on a same-edge access to one address, on in
       every run, exercised at occupancy 0, 1, 255 and 256 with
       ``ret_ready`` toggling every cycle; the model's own test, which shows
       the assertion failing once; the clock tree report of both pins.
       Closed: in run rel07 the assertion fired in no bench run of any
       configuration, on the RTL or the netlists, and every ``backpressure``
       run reached all four occupancies with 0 collisions. It fired only in
       two of the partition's mutant runs (20 and 21, a collar's port B
       command inverted and a histogram write address bit held), which it
       caught. Both clock pins of each lane share one net in the final DEF
   * - D4
     - The plan's outline figures left out the core margins: the base's
       spine is 562 um, not 582, and a 770 um spine gives 6.73 mm2, not
       6.68.
     - low
     - The outline is derived from the macros, halos, channels and margins
       in the specification.
     - the outline's derivation in the specification. Closed: the
       derivation's outline, 4,559.04 x 1,519.56 um, is the one built and
       signed off in run rel07
   * - D5
     - Found at the first full pass, not by the review. The select in front
       of the output stage's four entries (1,211 cells) was free of the
       output stage's region, and the placer packed it into the column
       between the inner macros, where the through word, the captured read
       data and the select's outputs all cross south. Global route left 5
       gcell edges one track over on Metal2 there (run dp02).
     - low
     - The select joins the output stage's region below the macros at the
       floorplan. Global route ends with no overflow and the tightest area
       at 83% (run dp03).
     - global route of every derivative build; run dp03

Channel repairs of release 2.2
------------------------------

Three defects of the channel partition were found after release 2.1, each
with a failing case on the released design, and repaired in one change of
the RTL (rows P1 to P3). One reader who had no part in the change then
worked cases through the repaired RTL and the documents (rows P4 to P10).
Each test named below failed on release 2.1's design where it is a repair's
test.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - P1
     - In MBIST mode the channel refused table and histogram accesses only
       while capture was enabled, which MBIST mode holds off. A table write,
       a bin read or HIST_CLEAR after a run was answered OK, but the macros
       were on their BIST pins: the write and the clear never happened, and
       a read returned the BIST's last read word.
     - high
     - Table reads and writes, histogram reads and HIST_CLEAR are refused
       with ERROR while ``mbist_mode`` is high, and change nothing. The
       integration note loads the tables after the return to func.
     - ``mbist`` (also ``+test=mbist_access``)
   * - P2
     - A CTRL write of 1 sent right after HIST_CLEAR started capture while
       the clear ran. Port B belongs to the clear engine then, so updates
       in that time were lost: in the bench's case on release 2.1's design
       a bin read 175 where 242 updates were due.
     - high
     - A CTRL write of 1 waits until both banks' clears have finished, with
       FETCH BUSY meanwhile.
     - ``histogram`` (also ``+test=clear_capture``)
   * - P3
     - The registers that drive the SRAM pins were cleared straight from the
       asynchronous core reset. A fall of ``rst_n`` inside a macro's setup
       or hold window of a write (about 0.5 to 1.2 ns of each cycle) could
       store a wrong word in a bin, in bin 0, in bins that a clear's address
       passed, or a mixed table entry.
     - high
     - In each partition those registers, and the gates and enables in front
       of them, take a reset asserted at a ``clk`` edge
       (``reset_edge_sync``), or hold data without a reset. The stage
       registers that the asynchronous clear still reaches feed them only
       enable bits, which the same clear has already turned off.
     - ``resets`` (also ``+test=reset_edges``) with the SRAM models' pin
       check, on the RTL and the netlists
   * - P4
     - The pipeline clock gating check still expected the gates to open as
       soon as ``rst_n`` fell, so it failed on the repaired RTL.
     - medium
     - The check follows the specification's new reset row.
     - ``make clock-gating`` and its mutant case
   * - P5
     - ``mbist_mode`` drives the table's functional enable straight from
       the pin. A change in the first edges of a reset could meet a table
       write that the edge-taken reset had not yet stopped.
     - low
     - ``mbist_mode`` may change only from the fourth ``clk`` edge after
       ``rst_n`` falls (interface and integration notes).
     - the rule; the bench applies ``mbist_mode`` at ``clk`` edges, and no
       run changes it in those first edges
   * - P6
     - The edge-taken reset was first the OR of the sampled pin and the
       synchronized reset. When the two synchronizers took a release one
       edge apart and ``rst_n`` fell again in that cycle, it fell between
       edges (2.0 ns after an edge in a simulation of that form).
     - low
     - It is the sampled pin alone, a flop output.
     - by construction; a zero-delay run cannot split the two synchronizers
   * - P7
     - The held ring address, data and operation in ``chan_regs`` were
       clocked at every edge of a reset, while the ring side could still be
       taking a frame.
     - low
     - They have no reset and load only when an access starts.
     - ``resets``, ``ring``
   * - P8
     - Scan stitching did not take the new synchronizer's first flop as a
       first stage, so it stood six places before its second and also drove
       another flop's scan input.
     - low
     - A flop whose data comes straight from a port that also clears flops
       is a first stage.
     - the chain report of every partition build; scan shift check
   * - P9
     - No bench run waited on a clear with CTRL, and none reset the core at
       a table write.
     - medium
     - The runs of P2 and P3.
     - ``histogram``, ``resets``
   * - P10
     - Document statements that the repaired RTL made false: the reset's
       release and fourth-edge case, the return buffer's contents through a
       reset, a clear or CTRL write that the core had just started.
     - low
     - Corrected in the specification and the interface note.
     - reading

Two cases rest on reasoning alone. A fall of ``rst_n`` within the first
edge's setup time delays the edge-taken reset by one edge, which a
zero-delay run cannot show; it lets at most one more write of work already
past the registers finish. The top's return buffer keeps its asynchronous
reset: its pins can change between edges at a reset, and its words are
discarded by the reset and never read afterwards, which the SRAM models
report as a note.

Mutant survivors
----------------

The figures below are from the release run rel08, in which the sign-off
command drew and ran the mutants of all six configurations. The partition
catches 28 of the 30 mutants drawn over all modules and 20 of the 20 drawn
from control logic at both grades (survivors 9 and 10). The base top
catches 29 of 30 and 19 of 20 at both grades (survivor 19, and control
109), and the derivative's top the same (19, and control 110, the same
mutant as the base's 109 under its own numbering). We worked each
survivor through the RTL and the interface note and found no stimulus that
the interface allows under which a port or a register that the ring reads
can differ, so no run was changed for them. Survivor 10 changes only when
the pipeline clock runs, and the project's pipeline clock gating check,
which watches the gates inside each partition outside the sign-off bench,
catches it.

.. list-table::
   :header-rows: 1
   :widths: 10 14 24 10 42

   * - Level
     - Module
     - What the mutant changes
     - Status
     - Why no port or ring register can differ
   * - ``tmu_channel``
     - ``chan_input``
     - ``capture_port``, the vector word's capture bit in the port
       register, loses its reset (survivor 9).
     - equivalent
     - The capture bit counts only together with the word's taken bit: a
       record is made when both are set. In reset the port register takes
       the vector pins at every edge while every stage behind it is held,
       and after the release capture is disabled, so no word is taken until
       a CTRL write reaches the core, at least one nine-byte frame (nine
       ``ring_clk`` cycles, over 40 ``clk`` cycles) later. By then the port
       register has taken the pins at every edge, as in the design. In
       ``test_mode`` the reset stays released.
   * - ``tmu_channel``
     - ``tmu_channel``
     - ``capture_enable | taken_2 | taken_3 | taken_4 | taken_5`` is held
       at 1 in ``pipeline_enable`` (survivor 10), so the pipeline clock
       never stops.
     - equivalent at the ports, caught by the clock gating check
     - Words that were not taken then move through the pipeline. The fail
       flags, the record, the histogram updates, STATUS and FIRST_FAIL all
       take the word's taken bit, and the first taken word finds the
       previous word's strobes, entry and compare bits as in the design, so
       only the power differs. Applied by hand to all four partitions of the
       base top with ``make test-clock-gating`` and this edit as
       ``CLOCK_GATING_MUTANT``, the check fails in all four while the bench
       passes ("CLOCK GATING FAIL decorah_tmu_tb.dut.u_ch0.u_filter.u_gate
       at clk edge 56 (416.250 ns): expected enable 0 and clock stopped,
       seen enable 1 and clock running", on the RTL of run rel08).
   * - ``decorah_tmu``
     - ``tmu_channel`` (``u_ch0``)
     - ``taken_5`` is left out of ``pipeline_enable``.
     - equivalent
     - The clock of the filter, encoder and grader would stop while only
       the stage 5 word is taken. Taken words form one run per capture
       period, and in a run of two or more words the stage 6 word is also
       taken at that cycle. Capture for a single word would need two CTRL
       writes one ``clk`` cycle apart, but a node takes one access at a time,
       and two accesses are at least one nine-byte frame apart (nine
       ``ring_clk`` cycles, over 40 ``clk`` cycles). A reset clears every taken bit, and
       ``mbist_mode`` changes only in reset. The pipeline clock gating
       check passes it on both tops (run dv04), for the same reason.
   * - ``decorah_tmu``, ``decorah_tmu_2p``
     - ``ring_node`` of a partition (``u_ch0``)
     - ``!acknowledge`` is held at 1 in ``core_load``, so the core side's
       read data and error would load at any done while the node is busy
       (control survivors 109 and 110).
     - equivalent
     - ``chan_regs`` raises ``access_done`` exactly once per access: one
       edge after the decode for a register access, or at the unit's done
       for a table or histogram access and for a CTRL write that waits for
       a clear. The acknowledge rises at that done and falls only after the
       request has dropped, and the next access starts only after that, so
       no done arrives while the acknowledge is high and the registers load
       at the same edge as in the design. A reset clears the whole core
       side.

A reset during an MBIST run makes every ``A_BIST_EN`` fall within one edge
of a BIST access, and the macro models leave a word written at that edge
undefined. The ``mbist`` and ``mbist_stuck`` runs report such an access on
all 14 macros. The interface says that ``rst_n`` keeps SRAM contents, which
holds for every other word. A cut run gives no result, so the word matters
only to a reader who expects the patterns of a cut run.

Faults given outside the draw
-----------------------------

One mutant was given from outside the sign-off command's draw. No mapped
address has bit 15 set, so only an access to an unmapped address with that
bit set can show it.

.. list-table::
   :header-rows: 1
   :widths: 10 14 24 10 42

   * - Level
     - Module
     - What the mutant changes
     - Status
     - Test
   * - ``decorah_tmu``
     - ``ring_node``
     - The held address takes ``frame_fields[46:32]``, so bit 15 reads 0.
     - caught
     - ``ring`` reads, on every node and for each of the 16 address bits, a
       register and the unmapped address one bit away from it. With the
       mutant the run fails on all five nodes ("address bits: node 0 READ
       8000 answered OK, expected ERROR"), and it passes on the design.

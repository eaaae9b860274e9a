Integration notes
=================

Decorah-TMU is handed over as one hard block, ``decorah_tmu``, that holds four
hardened copies of ``tmu_channel``. These notes say what the chip team gets,
how the block is powered, clocked and reset, and what its ports expect. The
ports, formats and registers themselves are in the interface note.

Hand-off views
--------------

``make handoff`` builds every view from the committed sources into
``build/handoff/``. Nothing in that folder is committed.

==================  ===================================================
View                Files
==================  ===================================================
GDS                 ``decorah_tmu.gds``, ``tmu_channel.gds``
LEF                 ``decorah_tmu.lef``, ``tmu_channel.lef``
Liberty             ``decorah_tmu_{slow,typ,fast}.lib`` and the same for
                    ``tmu_channel``, each corner written on its own
netlist             ``decorah_tmu.v`` and ``tmu_channel.v`` (final,
                    with scan)
SPEF                ``decorah_tmu_{slow,fast}.spef`` and the partition's
SDC                 ``decorah_tmu.sdc`` and ``tmu_channel.sdc`` for the
                    three modes (``SIGNOFF_MODE``); they read the
                    sign-off command's clock-arrival helper
pin order           ``decorah_tmu_pins.txt``, ``tmu_channel_pins.txt``
budgets             ``budgets.rst``, the partition budgets note
flat timing         ``flat_timing_{func,shift,mbist}_{slow,fast}_{setup,hold}.rpt``
                    and ``flat_timing_summary.txt``
==================  ===================================================

Physical
--------

The block is a 3:1 rectangle with every wide interface on its south edge, in
the order fixed with the front-end and sequencer teams: channel 0 and 1, the
return stream, then channel 2 and 3, each bus with its most significant bit
to the west. The ring, scan, MBIST control and clocks enter on the north
edge, the clocks at its centre. Signals use Metal1 to Metal5. The supply is
taken from TopMetal2 straps that run across the die. The block leaves the
chip's own grid free above TopMetal2.

The comparator inputs must abut the front end: they have 2.7 ns of input
delay, and the block keeps the rest of the cycle for its own port buffer and
the register at the partition's south pins.

Clocks and resets
-----------------

``clk`` (133 MHz) and ``ring_clk`` (25 MHz) have no phase relation in normal
operation. In scan shift both pins carry the same 25 MHz tester clock in
phase. Both resets are asserted asynchronously and released inside the
block. Each must stay low for at least 400 ns with both clocks running.
``mbist_mode`` and ``test_mode`` are static mode pins and may change only
while ``rst_n`` is low.

Port timing
-----------

=====================================  ========  ==========================
Ports                                  Clock     External delay
=====================================  ========  ==========================
``ch<n>_sample``                       clk       input 2.7 ns
``ch<n>_vector``, ``ret_ready``        clk       input 3.75 ns
``ch<n>_fail``                         clk       output 3.75 ns
``ret_data``, ``ret_valid``            clk       output 3.4 ns
``ring_in``, ``ring_out``              ring_clk  16 ns each way
=====================================  ========  ==========================

``ret_ready`` drives the output register's load enable inside the block, so
the receiver may drop it for single cycles at full rate. A transfer is an
edge at which ``ret_valid`` and ``ret_ready`` are both high.

Test
----

The block has 30 scan chains: six of the top (``scan_in``, ``scan_out``) and
six of each channel (``ch<n>_scan_in``, ``ch<n>_scan_out``), each set
balanced within 10%. ``test_mode`` holds the internal resets released and
enables every clock gate. A chain that passes between the two clock domains
does so through a lockup latch. MBIST is started over the ring with
``mbist_mode`` high and reports on ``mbist_done`` and ``mbist_fail``.

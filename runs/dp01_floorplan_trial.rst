dp01: floorplan trial of the two-port derivative
=================================================

The derivative top ``decorah_tmu_2p`` holds four two-port 256x32 SRAMs
(702.83 x 136.97 um, all 372 signal pins on one long edge, Metal1 to Metal4
blocked) where the base holds two single-port 256x64 ones. They do not fit
the base's 562 um spine, so we sized the spine for two arrangements, built
each from synthesis to global route at 6.0 ns with the base's flow, and
froze the outline from the one chosen. The trial ran on the first version
of the derivative's RTL (5,293 cells and 1,555 registers after synthesis)
and the full pass on a later one (5,277 cells, the same registers), both
with the partitions' released views. Every build ran with ``NUM_CORES=6``
and took under a minute to global route.

Arrangements
------------

* Upright: the SRAMs stacked in two pairs across the middle of the spine,
  lanes 0 and 1 to the south. In each pair the lower macro (MX) faces north
  and the upper one (R0) south, across an 80 um channel that holds both
  macros' capture registers. Every net between the spine's north part (merge
  register, control) and the output stage at the south end must pass the
  macros in the lanes beside them, on Metal2 and Metal4 only.
* Turned: the SRAMs on their sides, lanes 3 and 2 west of a centre column and
  lanes 1 and 0 east of it. The inner macros face the column, the outer ones
  face a channel against the inner macro's back. The column and both
  channels run the whole height of the macros and are open at both ends.

Both keep the base's 20 um keep-out round each SRAM and the output stage
between the band and the SRAMs' south ends. Each read data pin (``A_DOUT``
and ``B_DOUT``, 256 in all) drives one capture register placed in the row
beyond the keep-out on the pin edge before the timing-driven placement.

We counted the nets that join cells on both sides of each SRAM's middle line
inside the spine, on the placed database. The plan's estimate was 256 (the
cut-through word and the captured read data) plus clock, scan and reset. The
placed designs have more, because the collars, the write data and repair
buffers cross too:

==========================  =======  =======  =======  =======
Nets across the middle of   lane 0   lane 1   lane 2   lane 3
==========================  =======  =======  =======  =======
upright, 834 um spine       475      365      291      279
turned, 834 um spine        362      362      362      362
==========================  =======  =======  =======  =======

In the turned arrangement these nets have the column and both channels, 240
um of width where every layer is free, and Metal5 over the macros. Upright
they have the two lanes alone, 66 um each at an 834 um spine.

Figures
-------

Overflow is the global route's last figure, as gcell edges over the
capacity that the layer cuts leave and tracks over it. Setup is the slow
corner and hold the fast corner, both at global route. The read path is the
worst ``A_DOUT`` or ``B_DOUT`` to its capture register, at placement with
ideal clocks (the Liberty alone leaves -0.128 ns there, before the macro's
clock offset) and after the tree with the offset of 0.56 to 0.74 ns.

=======  ========  ===================  ========  =======================  ========  =======  ============  ==========
Layout   Spine um  Die um               Area mm2  Overflow edges / tracks  Setup ns  Hold ns  Read, placed  Read, tree
=======  ========  ===================  ========  =======================  ========  =======  ============  ==========
upright  834.24    4,559.04 x 1,519.56  6.928     1,357 / 3,715 (6 short)  +0.074    -0.045   -0.099        +0.230
upright  868.32    4,593.12 x 1,530.90  7.032     347 / 438                +0.127    -0.046   -0.099        +0.192
upright  890.88    4,615.68 x 1,538.46  7.101     165 / 179                +0.052    +0.095   -0.099        +0.283
upright  901.92    4,626.72 x 1,542.24  7.136     87 / 104                 +0.058    -0.034   -0.099        +0.189
upright  959.04    4,683.84 x 1,561.14  7.312     38 / 38                  -1.153    +0.048   -0.099        +0.265
turned   834.24    4,559.04 x 1,519.56  6.928     26 / 26                  +0.122    +0.032   -0.110        +0.300
turned   879.36    4,604.16 x 1,534.68  7.066     1 / 1                    +0.261    +0.063   -0.110        +0.305
turned   913.44    4,638.24 x 1,546.02  7.171     2 / 2                    +0.218    +0.098   -0.110        +0.417
turned   992.64    4,717.44 x 1,572.48  7.418     1 / 1                    +0.325    +0.076   -0.110        +0.402
=======  ========  ===================  ========  =======================  ========  =======  ============  ==========

The turned builds have a 120, 160, 200 and 200 um column and 60, 60, 60 and
100 um channels, in the order of the table. A 100 um column or a 50 um
channel no longer holds the capture registers of both sides, and detailed
placement stops on overlaps (DPL-0033). The upright miss of -1.153 ns at
959 um is a ``test_mode`` recovery path through a chain of repair buffers,
not the floorplan.

The upright lanes overflow where the south pair stands, as the last
congestion report of the 834 um build shows (vertical overflow in tracks,
100 um bins; the spine runs from x 1862 to 2697)::

  y\x    1800  1900  2000 ...  2600
   500     91    58              67
   400    141   114             184
   300    338   230     1       609
   200    535   382             978

Other classes after the tree, at placement's wire estimates, for the two
834 um builds:

=============================================  =========  =========
Class, worst slack ns                          upright    turned
=============================================  =========  =========
return stream outputs (``ret_data``)           +0.012     +0.313
``ret_ready`` into the output stage            +0.121     +0.218
partition records into the merge register      +1.934     +1.487
write data into ``B_DIN``                      +0.321     +1.581
=============================================  =========  =========

.. image:: images/dp01_spines.png

Choice
------

We chose the turned arrangement with a 120 um column and 60 um channels.

* At the same outline the upright lanes overflowed by 3,715 tracks with six
  edges short of tracks, and upright needed about 960 um of spine (7.31
  mm2) to come within 38 tracks, where the turned spine of 834 um left 26
  edges one track over the cut capacity and none short.
* The read path is the same in both, since each register sits in the row at
  its pin: -0.10 to -0.11 ns at placement with ideal clocks, and +0.30 ns
  or better once the tree gives the macros their offset.
* The return stream's 128 words leave the column and both channels straight
  into the output stage, and the outputs kept +0.313 ns against +0.012 ns
  upright. Upright, all of them and the cut-through word share the lanes
  with the write data, which lost 1.2 ns to the detour.
* The records reach the merge register from the strip in both, with over
  1.4 ns to spare. The turned macros end 571 um below the core's north edge,
  so the merge register and the buffer's control sit between them and the
  strip.

The 834 um turned build was routed in detail and through the ECO as a
check: no violation after detailed routing, and setup +0.064 ns and hold
+0.100 ns (fast corner) after the ECO on the flow's extraction.

Outline
-------

The row of partitions is 4 x 906.24 um with two 39.84 um channels, 3,704.64
um of core width before the spine, and 10.08 um margins on each side. The
turned spine needs four macros' short sides (4 x 136.97 um), the column
(120 um), two channels (2 x 60 um) and the keep-outs at the spine's edges (2
x 20 um), 827.88 um in all (``TOP_SPINE_MIN_UM``). The core is then at
least 4,532.52 um wide and the die 4,552.68 um, so a 3:1 die is at least
1,517.56 um high and its core 1,494.88 um. Rounded up to whole rows (3.78 um)
the core is 396 rows, 1,496.88 um high, and the die 1,519.56 um. Three
times that, less the margins and rounded to the 0.48 um site, gives a core
of 4,538.88 um and a die of 4,559.04 um.

=========  ======================  ==============================================
Figure     um                      From
=========  ======================  ==============================================
die        4,559.04 x 1,519.56     6,927,735 um2, 3.000:1
core       4,538.88 x 1,496.88     6,794,159 um2, 11.34 um margins north and south
spine      834.24                  core width less the row of partitions
strip      223.44                  core height less the band (15.12), the gap
                                   (3.36) and the partition (1,254.96)
=========  ======================  ==============================================

The spine comes out 6.36 um wider than its minimum and the strip 90.72 um
deeper than the base's, both from the 3:1 rule. The outline is 13% larger
than the base's (6,125,270 um2).

First full pass
---------------

With the outline frozen, ``make LEVEL=decorah_tmu_2p views gds`` built the
derivative from synthesis to the merged GDS and its views in about five
minutes, most of it in detailed routing (204 s). The flow's own figures at
6.0 ns, slow corner for setup and fast corner for hold:

===========  =========  ========  ========  =======================  ==========
Stage        Setup ns   Hold ns   Cells     Overflow or markers      Cell um2
===========  =========  ========  ========  =======================  ==========
placed       -0.110     -         8,837     -                        158,927
tree         +0.129     +0.086    9,263     -                        171,339
global       +0.122     +0.032    9,826     26 edges, 26 tracks      175,086
route        -0.098     +0.069    9,826     0 markers, 0 antennas    175,086
ECO, final   +0.064     +0.100    9,887     0 markers, 0 antennas    175,543
===========  =========  ========  ========  =======================  ==========

Placement reads ideal clocks, so its setup figure is the read path before
the macros' clock offset. ``signoff run ... --only slack,electrical`` on
the final layout passed at both grades: +0.297 / +0.089 ns at 6.0 ns and
+1.692 / +0.089 ns at 7.5 ns, with every electrical item passing.

The six chains hold 259 to 260 flops (1,555 in all, two lockup latches).
The clock step printed each macro's offset inside the two-port class's
window, both clock pins of a macro on one buffer::

  SRAM offset: u_buffer.u_lane0.u_macro/A_CLK 0.561 ns, window 0.28 to 1.82 ns, inside
  SRAM offset: u_buffer.u_lane1.u_macro/A_CLK 0.564 ns, window 0.28 to 1.82 ns, inside
  SRAM offset: u_buffer.u_lane2.u_macro/A_CLK 0.739 ns, window 0.28 to 1.82 ns, inside
  SRAM offset: u_buffer.u_lane3.u_macro/A_CLK 0.736 ns, window 0.28 to 1.82 ns, inside

A copy of the build with the window narrowed to 0.80 to 1.82 ns stopped the
clock step (FLW-0948, 16 pins outside). On the final parasitics the top's
registers lie 0.023, 0.019 and 0.002 ns before the partitions' at the slow,
typical and fast corners (``make clock-report``). ``make sram-offsets`` on
that sign-off run at 6.0 ns gave each macro's window from its slacks: 0.278 to 1.821,
0.283 to 1.832, 0.462 to 1.977 and 0.451 to 1.969 ns for lanes 0 to 3,
each offset about 0.29 ns inside it. Read data setup sets 0.24 to 0.28 ns
of each floor, fast-corner hold at the address, BIST address and BIST write
data pins the rest, and ``B_MEN`` setup from ``read_issued`` every ceiling.

What was not checked
--------------------

The trial judged overflow and timing at global route and one detailed route.
No sign-off check ran on the trial builds, and a deeper strip holding some
of the macros was not tried, because the turned spine already routes at the
smallest outline that holds its registers. On the full pass only the slack
and electrical groups of sign-off ran; DRC, LVS, IR drop, flat timing and
the bench on the netlist did not. The floorplan check and the scan shift
simulation do not yet take the derivative as a level.

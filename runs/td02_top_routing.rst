td02: global and detailed route of the top
==========================================

Global route of the first layout with a tree left no edge short of tracks::

  [INFO GRT-9010] 136 gcell edges exceed the adjusted capacity by 206 tracks;
  all have free tracks.
  [INFO GRT-9011] Tightest area (2073.6, 201.6) (2102.4, 230.4) um: 103% of
  what detailed routing can fill

Timing at global route was met (setup 0.713 ns, hold 0.089 ns at the fast
corner), so we routed in detail. One marker stayed after all iterations::

  violation type: Metal Spacing
    srcs: net:_00293_ net:net254
    bbox = (2043.2600, 928.7200) - (2043.4600, 928.9200) on Layer Metal2

The nets leave A_DOUT[56] and A_BM[56] of the high buffer SRAM. The SRAMs lie
on their sides, so their Metal2 pins run across Metal2's direction, 0.51 um
apart, and the exits of one such pair met within 0.20 um. Other seeds and
off-track wires moved the marker to another A_BM and A_DOUT pair, a Metal2
obstruction beside the pin edge gave 2,299 markers, and the router's own
mending left it. Keeping the access vias inside the pins on Metal1 and
Metal2 (DETAILED_ROUTE_ARGS) routed clean. The same rule in global routing's
pin access shut 35 NAND4 pins in (DRT-0073), so it stays in detailed
routing alone. A marker that still shows after the first route is cleared by
the ECO, which routes with the same rule.

The same run showed three repair buffers between the SRAMs' read data and
their capture registers, which the plan forbids, and 48 of the 128 capture
registers over 50 um from their pins. They are now set in the row at their
pin's height beyond the keep-out before the timing-driven placement, and
their nets are kept by dont_touch (top_sram_capture.tcl).

==========================  ================  ====================
Figure                      first route       vias in pins,
                                              registers at pins
==========================  ================  ====================
router markers, route       1                 0 to 1
router markers, after ECO   1                 0
buffers on SRAM read data   3                 0
capture registers > 50 um   48                0 (at most 30.8 um)
setup WNS, final (slow)     0.809 ns          0.751 ns
hold WNS, final (fast)      0.080 ns          0.110 ns
==========================  ================  ====================

Before global routing, 361 antenna diodes went beside the partitions' north
pins and the gates that they drive, and 592 south pins already had the
band's diode. Neither the router nor sign-off sees these antennas, and the
stricter antenna deck was not run on this layout.

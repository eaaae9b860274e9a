pd07: clock tree of buffers alone
=================================

On the RTL of commit 90ac015 the clock tree step stopped::

  SRAM clocks: registers of clk at 1.377 ns on average, SRAMs aimed at 0.877 ns
  [ERROR FLW-0933] No branch of the clk tree has room for the clock of u_hist_fall.u_ram.u_macro.

The tree builder had rooted the clk tree on an inverter (sg13g2_inv_8), and
the script that hangs the SRAMs on the tree followed buffers only, so it
found no branch at all. Had it followed the inverters without their
polarity, an SRAM could have been clocked on the falling edge. Two changes
followed: the tree is built from the buffer list alone (sg13g2_buf_1 to
_16), which also puts a buffer at each clock port, and the script follows
inverters with the clock's polarity and takes only branches that carry it
the right way up.

=======================  =============  ==========================
Figure                   inverter tree  buffer tree
=======================  =============  ==========================
clk tree cells           598            539
SRAM branch found        no             yes, 0.48 to 0.51 ns early
setup WNS (final)        not reached    0.851 ns
hold WNS (final, fast)   not reached    0.127 ns
=======================  =============  ==========================

The final figures are from this run's own reports on the SPEF. Sign-off read
0.695 ns of setup and 0.114 ns of hold on the same layout (pd08), with its
RC 12% above the flow's rules at the slow corner.

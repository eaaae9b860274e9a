pd06: first sign-off of slack, electrical and clocks
====================================================

The first routed partition (pd05) passed setup and hold in all three modes
at both corners (setup 0.773 ns, hold 0.117 ns) and every clock check. The
electrical check failed on one port::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

Placement had given ring_rst_n a buffer, and timing repair after the clock
tree removed it, because the port drives only the two flops of the ring
reset synchronizer. A script now looks at every port after that repair and
again in the ECO, and gives a buffer (sg13g2_buf_2, kept by dont_touch) to
any input that meets more than one cell or a cell that is not a buffer, and
to any output not driven by a buffer. Antenna diodes on a port net do not
count.

In the first try of pd07, whose tree began with an inverter, the script
buffered ring_rst_n, clk and ring_clk. On the buffer tree of pd07 the repair
kept ring_rst_n's own buffer and the script added none.

==================  ========  ========
Sign-off item       pd05      pd07
==================  ========  ========
port_buffers        1 port    pass
setup slack         0.773 ns  0.695 ns
hold slack          0.117 ns  0.114 ns
==================  ========  ========

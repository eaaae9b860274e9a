pd11: SRAM read data registers away from their pins
===================================================

The RTL of commit 7bb313a went through the flow and the whole sign-off,
which gave SIGNOFF OPEN: 22 checks passed and all that failed stood on the
pending list. Setup slack fell from 0.707 ns (pd10) to 0.438 ns, on the
read path of the rise histogram::

  u_hist_rise.u_ram.u_macro/A_DOUT[3]          5.5933    6.5007 ^
  rebuffer925/X (sg13g2_buf_1)   221.68 fF   slew 1.4031   1.0163   7.5169 ^
  u_hist_rise.a_read_data_captured[3]/D                 0.1724   7.6893 ^
  library setup time                                   -0.6161

The capture register stood far from its pin, and repair had put a buffer in
between, against the plan, which has each register at its pin with no cell
between. Counted on the placed design:

- 127 of the 176 SRAM read data nets carried a buffer;
- 110 registers stood over 50 um from their pins, the farthest 285 um.

The synthesized netlist has each read data pin on one register and nothing
else, so this came from placement and its repair. A script now sets every
capture register in the first free place of the nearest four rows beyond
the macro's halo, across from its pin, before the timing-driven placement,
and holds it there (LOCKED). Register and net are under dont_touch, so no
repair can add a cell. A scan chain that ends on such a register left
scan_out[2] without a buffer that repair could add after it, so the port
buffer script now wires its buffers itself.

======================================  ==========  ==========
Figure                                  pd11        pd12
======================================  ==========  ==========
read data nets with a buffer            127         0
registers over 50 um from their pin     110         0
farthest register from its pin          285 um      42 um
setup WNS, placement (slow, estimate)   0.644 ns    0.759 ns
setup WNS, final (slow, flow's RC)      0.603 ns    1.288 ns
hold WNS, final (fast)                  0.126 ns    0.121 ns
cell area                               342,580     339,258 um2
global route overflow                   1 track     2 tracks
======================================  ==========  ==========

The two tracks of overflow in pd12 lie on edges with free tracks, and the
detailed router finished with no violation.

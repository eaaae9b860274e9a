pd04: routed timing read without wires
======================================

The first detailed route finished in 11 s with no violation and no antenna
fault, but its timing report showed hold misses at every SRAM input::

  u_table.u_ram.u_macro/A_DIN[16]   1.66   1.34   -0.32 (VIOLATED)
  clock network delay (propagated)  0.596 (SRAM), 0.939 (register)

The clock latency had fallen from 1.41 ns at global route to 1.00 ns. The
layout tool's extraction hands nothing to the timer by itself, so the report
had timed the design with pin loads alone. Writing the extracted
parasitics as SPEF and reading them back gave:

=================  ==================  ==================
Figure (routed)    extraction alone    SPEF read back
=================  ==================  ==================
register latency   1.004 ns            1.355 ns
table clock        0.596 ns            0.866 ns
setup WNS (slow)   1.540 ns            0.850 ns
hold WNS (slow)    -0.322 ns           0.226 ns
hold WNS (fast)    -0.128 ns           0.072 ns
=================  ==================  ==================

The stage reports, the ECO and the views now write and read the SPEF. The
hold misses were never real; the fast corner's 0.072 ns is what the ECO
starts from.

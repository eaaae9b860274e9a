pd08: first whole sign-off of the partition
===========================================

The layout of pd07 went through the whole sign-off (about 8 minutes with
8 jobs). Placement, grid, antenna, routing, LVS, slack, clocks, electrical,
constraints and the SDC passed. Three faults were ours:

- DRC found three markers of M1.e along the bottom edge of the table SRAM::

    fail rule/M1.e: 3 of '5.16. M1.e Min. space of Metal1 lines if, at least
    one line is wider than 0.15 um and the parallel run is more than 1.0 um
    is 0.22 um' at (406.08, 710.81), (501.36, 710.81), (579.48, 710.81)

  Router wires ran along the SRAM's pin edge, partly inside its outline,
  0.18 um from the macro's own wide Metal1. The router does not apply the
  wide-line spacing to a macro's obstruction. A Metal1 blockage 0.5 um wide
  round each SRAM now keeps wires off; the SRAM pins are on Metal2, so pin
  access is unchanged. After it, no wire or via of the partition has Metal1
  within 0.22 um of an SRAM (there were 44 such shapes).

- The final netlist could not be read by the netlist checks (rtl, equiv,
  structure, crossings, gatesim, power, ir)::

    ERROR: Cannot add cell `\scan_lockup_0' because a signal with the same
    name was already created

  The scan script named each lockup latch and its output net alike, and the
  tie cell and its net alike. The nets are now scan_lockup_out_N and
  scan_lockup_high_N. The same fault made the parasitics check miss 13
  nets.

- The bench did not build, because the top's return buffer SRAM
  (RM_IHPSG13_1P_256x64_c2_bm_bist) had no model entry in the partition's
  configuration. It was added.

========================  ===============  ==========================
Check                     pd08             pd10 (after the fixes)
========================  ===============  ==========================
drc                       3 markers M1.e   pass
rtl, equiv, crossings     no netlist read  pass
parasitics                13 nets          pass
setup / hold slack        0.695 / 0.114    0.707 / 0.118 ns
========================  ===============  ==========================

Density was not checked (the configuration asks for none), and the SRAMs
are black boxes to DRC and LVS.

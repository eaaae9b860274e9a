td05: first whole sign-off of the top
=====================================

The layout of commit 51c8fd5 (clock balance in the ECO, merged GDS) went
through the whole sign-off in 20 minutes, after the partition's own whole
run had ended. Every layout and timing check passed with all its items:
placement, macros, grid, routing, antenna, DRC (11 minutes), LVS with the
partitions and the buffer SRAMs as black boxes, corners, slack, clocks,
electrical, SDC, constraints and exceptions, as did lock, design, size,
bench and coverage::

  figures: ... die_area_um2=6.1253e+06 cell_area_um2=1.5037e+05
  wire_length_um=1.0332e+06 period_ns=7.5 setup_slack_ns=0.44809
  hold_slack_ns=0.096126

What failed:

- rtl, structure, crossings, equiv, power, ir and the final-netlist build of
  gatesim could not read the netlist::

    ERROR: Cannot add cell `\clk_branch_0' because a signal with the same
    name was already created

  The trunk buffers and delay cells drove nets of their own names (50 of
  them). They are now named NAME_net (commit 794574f).
- parasitics: 38 nets, all of them trunk and delay nets (clk_branch_0,
  clk_delay_0 and more), had no or partial parasitics, most likely from the
  same names.
- gatesim on the synthesized netlist: every bench run fails from cycle 1
  with "fail flags high while rst_n is low". The fail flags come from the
  partitions and pass only the band buffers at the top; this is not a
  layout fault and was not diagnosed here.
- mutants: the workload run without a mutant fails on the RTL as Yosys reads
  it (a READ of node 0 answered ERROR where OK was expected).
- levels: the partition's own whole run says FAIL, on its bench.
- record: the run was made without --record.

The stricter antenna deck of the closing notes, run on this GDS outside
sign-off, found no marker in 7 minutes. On a copy whose sg13g2_antennanp
cells were emptied (band, edge and the partitions' own diodes alike) it found
898, on Metal2 to TopMetal2, so the deck does see these nets.

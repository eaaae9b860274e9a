td06: second whole sign-off of the top
======================================

The layout of commit 3090ab7, with the trunk and delay nets renamed and the
top's own ECO, went through the whole sign-off with --record in 20 minutes
(DRC 12 of them), once the partition's whole run had ended::

  figures: ... die_area_um2=6.1253e+06 cell_area_um2=1.506e+05
  wire_length_um=1.041e+06 period_ns=7.5 setup_slack_ns=0.70252
  hold_slack_ns=0.10342

The netlist checks now read the final netlist: equiv, rtl and structure
passed with every item, and the 38 nets without parasitics are gone, so they
came from the shared names. One new failure showed in crossings::

  fail reset/rst_n: ring_rst_n reaches u_ch0.ring_rst_n, which is no
  flip-flop, ...

Both raw resets go to the partitions' pins as well as to the top's own
synchronizers, and the partitions synchronize them inside, where this
level's check does not look. They now have an entry of scheme other with
that reason, ahead of the reset entry. A crossings run alone then passed,
with the four crossings into the top's synchronizers still verified::

  other/rst_n pass 8 crossings
  reset/rst_n pass 4 crossings

========================  ==================  ==================
Check                     td05                td06
========================  ==================  ==================
layout, timing, decks     pass                pass
equiv, rtl, structure     netlist unreadable  pass
parasitics                38 nets missing     pass
crossings                 netlist unreadable  pass (after the
                                              entry above)
gatesim, power, ir        fail                fail
mutants                   error               error
levels                    partition FAIL      partition FAIL
record                    no --record         pass
setup, hold (ns)          0.448, 0.096        0.703, 0.103
========================  ==================  ==================

What still fails is listed in signoff/pending: every gate simulation of the
top fails from its first cycle with the partitions' fail flags high while
rst_n is low, on the synthesized netlist too, and the workload then fails a
ring READ, as it does on the RTL as Yosys reads it, which leaves mutants,
power and IR drop without a run. The partition's own whole run fails on its
bench, so levels stays open. None of these is a layout fault, and none was
diagnosed here.

A third whole run on the same layout, with the crossing entry and the new
pending rows, ended OPEN: 25 checks passed, and mutants, gatesim, power, ir
and levels stayed open on their rows. Its clock figures at the slow corner:
clock_latency_ns 2.582, clock_skew_ns 0.194, port_skew_ns 0.107,
clock_slew_ps 54.5, with no router or DRC marker.

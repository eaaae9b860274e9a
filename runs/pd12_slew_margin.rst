pd12: slew at sign-off's wire capacitance
=========================================

With the capture registers at their pins (pd11), the whole sign-off of
commit 2c655a1 passed slack (setup 0.891 ns, hold 0.107 ns), power (14 mW
on the workload) and IR drop (0.065% on VDD, 0.094% on VSS), but failed the
slew limit on three pins of one net in every mode at the slow corner::

  fail slew/func/slow_1p08V_125C: 3 pins over; worst remap5129/A 2.726 ns
  (at most 2.507), u_hist_rise.newer_value[4]$_DFF_PP0_/D 2.699 ns

The net (_00750_) runs 650 um from a nand2_1 at (255, 663) to an and2 at
the west end of the bank band (13, 1078), with 0.25 pF of wire. The ECO's
repair had met the limit on the flow's extraction, but sign-off reads the
slow corner with the rules' capacitance times 1.12. Slew and load are now
repaired with 20% in hand (SLEW_MARGIN and CAP_MARGIN, in the flow's repair
and the ECO).

=====================  ===========  ============================
Figure                 pd12         pd13
=====================  ===========  ============================
slew pins over limit   3            0 (electrical passes)
setup slack, sign-off  0.891 ns     1.320 ns
hold slack, sign-off   0.107 ns     0.088 ns
cell area              339,258      339,772 um2
=====================  ===========  ============================

The hold margin fell by 19 ps with the new repairs; the ECO aims at 0.1 ns
at the flow's fast corner, which sign-off reads 10 to 15 ps lower.

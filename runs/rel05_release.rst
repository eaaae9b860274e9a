rel05: release 1.1, one uninterrupted run from a clean checkout
===============================================================

Release 1.1 is release 1.0.1 with ECO 1 on the routed top (specification,
ECO 1; run record eco1). We cloned commit 4c9be81 into a fresh folder with an
empty build folder and ran ``make release RUN=rel05 NUM_CORES=8
SIGNOFF_CORES=12`` once (78 min). Nothing was fixed or repeated in between,
and every step passed.

A first try on commit a1c5792 stopped at its third step:
in a clean build the ECO's synthesis asked for the patched sources before
``eco1-src`` had written them. That try was stopped, the rule was fixed in
4c9be81 and the run was started again from a new clone and an empty build.

Steps
-----

==============================  =======  ======  ==============================================
Step                            Outcome  Time s  Last line
==============================  =======  ======  ==============================================
build tmu_channel               pass         88  synthesis to GDS, views and picture
build decorah_tmu (1.0.1)       pass         91  synthesis to merged GDS, views and picture
build decorah_tmu_eco1          pass         57  patched copy, synthesis, ECO stage, GDS, views
signoff tmu_channel             pass        521  SIGNOFF PASS tmu_channel: 30 passed
signoff decorah_tmu             pass        830  SIGNOFF PASS decorah_tmu: 31 passed
signoff decorah_tmu-eco1        pass        772  SIGNOFF PASS decorah_tmu-eco1: 33 passed
own scripts of 1.0.1            pass         29  scan shift, reset, floorplan, flat timing, IR,
                                                 equivalence
own scripts on the ECO          pass         23  scan shift, reset, flat timing, IR share
tests of the own checks         pass         62  28, 7, 5, 13 and 6 cases as expected
release bars tmu_channel        pass        375  SIGNOFF PASS (--release)
release bars decorah_tmu        pass        830  SIGNOFF PASS (--release)
release bars decorah_tmu-eco1   pass        781  SIGNOFF PASS (--release)
hand-off                        pass         75  HANDOFF PASS, 39 files with the manifest
hand-off tests                  pass        142  19 cases as expected
worst paths                     pass          2  as in rel04 for 1.0.1, the same for the ECO
==============================  =======  ======  ==============================================

``make signoff`` took 2,474 s. The verdict lines::

  SIGNOFF PASS tmu_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS decorah_tmu: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS decorah_tmu-eco1: 33 passed; not applicable: rebuilt

Both levels' final DEFs are byte-identical to rel04's (sha256 61f116f3...
for the partition and 1236b4b8... for the top), and the ECO's is that of the
session's own build (f9a3226a...). The three README pictures came out
unchanged, so the tree stayed clean and the manifest records it so::

  run       rel05
  release   1.1
  top       decorah_tmu_eco1 (build/decorah_tmu_eco1, sign-off build/signoff/decorah_tmu_eco1_full)
  commit    4c9be81ad1c9d4072ffee5defe1c67246e5fcd2e
  tree      clean
  sign-off  tmu_channel PASS, decorah_tmu-eco1 PASS

Figures
-------

Every figure of the partition and of the 1.0.1 top equals rel04's. The ECO's
equal those of its whole run eco1.

===================================  ============  ============  ============
Figure                               tmu_channel   decorah_tmu   release 1.1
                                                   1.0.1         top (ECO 1)
===================================  ============  ============  ============
setup slack, slow corner, ns         +1.091        +0.703        +0.702
hold slack, fast corner, ns          +0.123        +0.103        +0.103
flat timing setup / hold, ns         .             +0.649/0.051  +0.649/0.052
power, workload, mW                  14.4          65.1          65.1
static IR drop                       0.078%        0.090%        0.090%
clock skew at registers, ns          0.263         0.194         0.194
synthesized cells                    14,802        4,949         4,982
mutants caught, all                  28 of 30      29 of 30      29 of 30
mutants caught, control              19 of 20      18 of 20      19 of 20
cells added, removed                 .             .             24, 7
cells moved, resized                 .             .             0, 0
nets routed again                    .             .             72
DRC and router markers               0             0             0
===================================  ============  ============  ============

Every ECO target held (goals, 17 items). The record check of the ECO
compared its figures with those that run eco1 wrote, and passed.

``mbist_fail`` on the final netlist
-----------------------------------

The gatesim check ran the ECO's final netlist with the four partitions'
final netlists, from three random start states and from all ones, with the
project's SRAM models. Each ``mbist_stuck`` run printed 17 rise lines, one
for each forced macro and for the runs after a clean run and across the
resets, and every one gave the same distances. From the start state seed 1::

  MBIST fail rise in decorah_tmu_tb.dut.u_u_ch2.u_hist_fall.u_ram.u_macro: faulty read at edge 547,
    414 after the start, compare at 549, mbist_fail rose at 553; compare to port 4, read to port 6
  MBIST fail rise in decorah_tmu_tb.dut.u_u_buffer.u_ram_high.u_macro: faulty read at edge 12382,
    1171 after the start, compare at 12384, mbist_fail rose at 12388; compare to port 4, read to port 6

The run cut by ``rst_n`` after the rise ends without a done, and the bench
still reports the warnings of the macro models for BIST accesses within one
edge of ``A_BIST_EN`` falling (design review, note below the mutant table).

Not checked
-----------

What the run record eco1 lists stays unchecked here too: the team's
equivalence tool on the ECO's netlists, the collar compare edge seen from
inside, and memory faults other than one stuck bit a macro. The ECO's two
new registers are on no scan chain.

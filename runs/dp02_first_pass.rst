dp02: first full pass of the two-port derivative at both grades
================================================================

After ``make signoff`` of the base (run dv03), one
``SIGNOFF_RECORD=1 make signoff-2p NUM_CORES=8 SIGNOFF_CORES=14`` on commit
19e23d4, with the base's partition runs of that build, built
``decorah_tmu_2p`` from synthesis to GDS (132 s), ran the sign-off command on
``decorah_tmu_2p`` and ``decorah_tmu_2p_166mhz`` from that one layout, and
ran the derivative's own scripts. Both configurations gave SIGNOFF PASS and
every own script passed::

  build_decorah_tmu_2p           pass    132 s  doc picture: doc/images/decorah_tmu_2p.png, 47100 bytes
  signoff_decorah_tmu_2p         pass   1678 s  SIGNOFF PASS decorah_tmu_2p: 31 passed; not applicable: frozen, rebuilt, record
  signoff_decorah_tmu_2p_166mhz  pass   1910 s  SIGNOFF PASS decorah_tmu_2p_166mhz: 31 passed; not applicable: frozen, rebuilt, record
  scan_shift_decorah_tmu_2p      pass      7 s  SCAN SHIFT decorah_tmu_2p: PASS
  floorplan_decorah_tmu_2p       pass      0 s  FLOORPLAN CHECKS decorah_tmu_2p: PASS
  flat_timing_2p                 pass     21 s  FLAT TIMING PASS
  flat_timing_2p_166mhz          pass     23 s  FLAT TIMING PASS
  ir_share_2p                    pass      0 s  IR SHARE: PASS, 0.187% for both levels against 3.0%
  ir_share_2p_166mhz             pass      1 s  IR SHARE: PASS, 0.230% for both levels against 3.0%
  equiv_top_2p                   pass      2 s  check: decorah_tmu_2p exit 0 in 591 ms
  test_checks_2p                 pass      3 s  2 passed, 0 failed (cases of decorah_tmu_2p)
  SIGN-OFF STEPS 2P: all passed

``record`` is not applicable because the run wrote its 23 figures of each
configuration into ``runs/signoff.csv`` as the first baseline (commit
c895884). ``frozen`` and ``rebuilt`` are not applicable as at the base's top.

Figures
-------

==================================  ========================  ========================
Figure                              ``decorah_tmu_2p``        ``decorah_tmu_2p_166mhz``
==================================  ========================  ========================
checks passed                       31                        31
setup slack, slow corner            +1.317 ns                 +0.251 ns
hold slack, fast corner             +0.091 ns                 +0.091 ns
flat timing, setup / hold           +0.773 / +0.091 ns        +0.146 / +0.091 ns
power, workload                     65.63 mW (57.51 in        79.91 mW (70.11 in
                                    the macros)               the macros)
static IR drop                      0.110% (1.32 mV)          0.135% (1.62 mV)
IR share with the partition         0.187% of 3%              0.230% of 3%
return stream                       17.067 Gb/s               21.333 Gb/s
words dropped, 256-cycle stall      0                         0
words dropped after the stall       0                         0
latencies (fail, return)            7 and 10 cycles           7 and 10 cycles
MBIST                               10,257 cycles             10,257 cycles
mutants (all, control)              29 of 30, 19 of 20        29 of 30, 19 of 20
coverage, lines / branches          805 of 805, 286 of 288    805 of 805, 286 of 288
faults caught                       18 of 18                  16 of 16
synthesized cells                   5,269                     5,269
die                                 6,927,735 um2             6,927,735 um2
clock skew                          0.175 ns                  0.175 ns
==================================  ========================  ========================

The base's ``decorah_tmu`` at the same grades (run dv03) has +1.911 and
+0.449 ns of setup, +0.081 ns of hold, 63.70 and 77.51 mW. At 7.5 ns the
macros (the four partitions and the buffer's SRAMs together) draw 57.51 mW
against the base's 57.59, and the top's own cells about 2 mW more. The stuck-bit runs inject one stuck bit into
each of the 16 macros at both grades; the 7.5 ns configuration also runs the
two MBIST_FAIL faults of the base (the flag raised only at done, and a flag
left from an earlier run).

Failing items, sorted by class
------------------------------

Neither configuration failed a check, and no endpoint of either mode has
negative slack, so there is nothing to sort as failing. The closest
margins, by ``make path-classes LEVEL=decorah_tmu_2p PATHS_CLK_NS=6.0
PATHS_SLACK_MAX=0.6`` on the 6.0 ns run's final database and parasitics
(worst slack of each class, ns):

==========================  ======  ======  =================================================
Class                       setup   hold    Worst path
==========================  ======  ======  =================================================
``ret_ready``               0.251   0.175   ``ret_ready`` to the output stage's word register
SRAM read                   0.328           ``u_lane3`` ``A_DOUT[17]`` to its capture register
south band                  0.414   0.129   ``ch1_vector[1]`` to ``u_ch1``; ``ch3_sample[125]``
other ports                 0.474   0.124   ``ret_data[45]``; ``ring_in[4]``
into the SRAMs                      0.091   drop count to ``u_lane1`` ``B_DIN[0]``
north strip                         0.253   ``u_ch1`` ``rec_data[8]`` to the merge register
==========================  ======  ======  =================================================

At 6.0 ns flat timing's worst setup (+0.146 ns) is inside the partitions,
the same path and figure as the base's at that grade, since the partitions
are release 2.0's. The top's own worst path is the ``ret_ready`` input (its
input delay of the specification against six flops beside the pin), as in
the base. The buffer's read path, the derivative's new class, keeps 0.328
ns with the lanes' clock offsets of 0.56 to 0.74 ns.

Open items of this pass
-----------------------

* Global route: 5 gcell edges one track over on Metal2, none short of
  tracks, the tightest area at (2260.8, 345.6) to (2289.6, 374.4) um, south
  of the macros in the spine. After the lanes moved 0.04 um west for rule
  M2.b the count fell from 26 (run dp01) to 5. Detailed routing and the
  sign-off command's routing check report no violation.
* Mutants: 19 (all) and 116 (control) survive at both grades, both the
  partition's ``taken_5`` in ``pipeline_enable``, which only changes when
  its clock gate opens (design review, mutant survivors). They are the
  base's 19 and 115 under the derivative's numbering. The sign-off command
  counted 116 as a survivor in both runs; its set-aside proof logs were not
  read here.
* Branches: ``rtl/return_buffer_2p.sv`` line 143 (then) and
  ``rtl/top_regs.sv`` line 91 (else) are not reached by the bench. Both are
  the saturation of a 32-bit drop count, which needs 2^32 dropped words.
* The specification has no die-area goal for the derivative yet; the
  outline above, 6,927,735 um2, is frozen in the specification.

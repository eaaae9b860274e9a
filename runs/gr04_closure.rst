gr04: closure of the 166 MHz grade
==================================

Both levels are now built with ``clk`` at 6.0 ns from synthesis on, and the
133 MHz part is judged on the same layouts. This record follows the builds
that closed the grade, each judged with ``signoff run ... --only timing`` on
the sign-off command's own extraction, from the first 6.0 ns build to the one
released. The RTL is commit b696b28, the flow 1e678de, the scripts 7dd1c8c
and 6ebde7d. Every build ran with ``NUM_CORES=8``; each level's flow takes
about a minute.

Builds and what each gained
---------------------------

=====  ====================================  ===========================  ==========================  ========================
Build  Change                                Partition setup / hold ns    Top setup / hold ns         Global route overflow
=====  ====================================  ===========================  ==========================  ========================
gr01   released layouts timed at 6.0 ns      -0.409 / +0.123              -1.207 / +0.108             1 track (partition)
1      flow at 6.0 ns, G1 and G2 RTL,        -0.327 / +0.116              -0.009 / +0.107             2 edges, 2 tracks
       SRAM offsets by class
2      fence region over the histogram       not routed                   (not rebuilt)               688 edges, 1,042 tracks
       band
3      band's soft blockages removed         -0.005 / +0.109              (not rebuilt)               19 edges, 19 tracks
4      ECO setup aims 0.1 / 0.05 ns          +0.137 / +0.091              +0.292 / +0.107             partition 1 edge, 1
                                                                                                      track; top 49 edges,
                                                                                                      64 tracks
5      partition outline frozen at the       -0.034 / +0.105              +0.277 / +0.110             partition 2 edges, 2
       133 MHz part's                                                                                 tracks
6      partition ECO setup aim 0.25 ns       +0.208 / +0.097              (a short in routing)        partition 1 edge, 1
                                                                                                      track; top 143 edges,
                                                                                                      241 tracks
7      top: output select in the output      +0.204 / +0.096              +0.122 / +0.119             partition 1 edge, 1
       stage's region, SRAM buffers fed                                                               track; top 3 edges,
       again after repair; partition halo                                                             3 tracks
       blockages kept
8      scan: first stages before their       +0.147 / +0.118              +0.302 / +0.099             partition 3 edges, 3
       second stages                                                                                  tracks; top 2 edges,
                                                                                                      2 tracks
9      top: partitions' trunk delayed to     (as 8)                       +0.424 / +0.067             top 1 edge, 1 track
       meet the top's registers
10     top: register side's delay cells      (as 8)                       +0.449 / +0.081             top 1 edge, 1 track
       removed instead
=====  ====================================  ===========================  ==========================  ========================

Build 4 at 7.5 ns gives +1.637 / +0.091 ns in the partition and +1.693 /
+0.107 ns at the top. Detailed routing ends with no violation at both
levels in every build that reached it.

Build 1. With the RTL fixes the top's ``ret_ready`` class went from -1.206
ns to passing, and the only miss left at the top was ``u_output.head[0]`` to
``ret_data[123]`` (-0.009 ns), the head pointer's fanout to the 128-bit
select. In the partition the fall bank's forwarding path passed, but the
rise bank's read data missed by 0.327 ns into ``B_DIN[8]``. The path
report showed why::

  u_hist_rise.a_read_data_captured[17]/Q   (438, 1081) um  0.629 ns, 67 fF
  rebuffer1180  inv_1                      (740, 1036) um  0.756 ns
  rebuffer1181  inv_1                      (646,  703) um  0.816 ns
  _12748_       nand4_1                    (604,  684) um  0.968 ns
  ...
  _12823_       inv_1                      (203,  669) um  1.126 ns into 226 fF
  rebuffer2512  buf_1                      (200, 1077) um  0.553 ns
  B_DIN[8]                                 (161, 1110) um  slack -0.327 ns

The increment logic stood south of the table, about 400 um from the band
between the histogram macros where both banks' pins and capture registers
are. The band was 17% filled: the flow's macro placement puts soft
placement blockages of zero density over narrow channels between macros,
and two of them (10 to 743 um by 1,010 to 1,090 um) covered the whole band.

Build 2 held the banks, their collars and the logic that feeds only them
(858 named cells and 1,314 logic cells, 62% of the band's rows) in a fence
region over the band. The band is open only to the east, so 599 nets had to
leave through that opening, and global routing overflowed on 688 gcell
edges by 1,042 tracks. The region was dropped before detailed routing.

Build 3 removed the two blockages after the power grid
(``flow/hist_band.tcl``) and left the placer free. The partition's worst
path became the fall bank's read data to ``B_DIN[20]`` at -0.005 ns. The
flow's extraction had put it at +0.070 ns, so the ECO's setup aim of 0.05 ns
did not touch it.

Build 4 raised the ECO's setup aim to 0.1 ns in the partition and 0.05 ns at
the top, whose miss had the same cause (the flow saw +0.007 ns). Both levels
then passed every timing check at 6.0 and 7.5 ns.

Build 4's partition outline had grown to 910.08 x 1,258.74 um, because the
floorplan derived it from the synthesized area, which the grade's synthesis
raised by 2% (15,289 against 14,802 cells). That misses the die-area goal
(1,137,300 um2) and the grade's rule of the 133 MHz part's outlines. Build 5
freezes the core at 886.08 x 1,232.28 um (``CORE_OUTLINE_UM``), which gives
the 133 MHz part's die of 906.24 x 1,254.96 um at 52.36% utilization at the
floorplan, and the top's die of 4,286.88 x 1,428.84 um follows from it. Every
pin of both levels then has the name, layer and location of release 1.1's
final DEFs (240 and 811 pins compared, none differs).

In build 5 one partition path missed by 0.034 ns at 6.0 ns: a ring register
read, ``u_regs.address[11]`` to ``access_read_data[1]``, through an
``nand2_1`` and an ``inv_1`` that drive 93 and 133 fF with 0.87 and 0.93 ns
edges. The flow's extraction put it at +0.169 ns, 0.20 ns above sign-off's.
Build 6 raised the partition's ECO setup aim to 0.25 ns, and the partition
passed at 6.0 ns with +0.208 ns.

With build 6's partition views the top's global route overflowed by 241
tracks on 143 gcell edges at the output stage, and detailed routing left a
Metal2 short beside the high buffer macro's address pins. The select that
shows the head entry on ``ret_data`` has no ``u_output`` names after
synthesis, so it was outside the output stage's region: 120 of the 128 cells
that drive ``ret_data`` were not in its group. Build 7 adds the logic that
drives ``ret_data`` and ``ret_valid``, back to the registers, to the region
(464 cells). The same build showed that hooking an SRAM buffer onto the
register side and the repair after it move the top's registers, so the high
half came out 1.50 ns early and the post-CTS window check stopped the flow;
the SRAM buffers are now fed again after repair. The first version of the
band script had also removed the banks' halo blockages, which the floorplan
check caught; build 7 keeps them.

The first whole release run on build 7 (commit 6209f59) stopped at the
partition's crossing check::

  reset/rst_n ring_rst_n to u_ring_reset.stage1: stage 1 of 2 (u_ring_reset.stage1)
  must feed one flip-flop of its own clock and nothing else, and feeds
  scan_lockup_9, u_ring_reset.stage2

The scan chain had put a lockup latch after the first stage. Build 8 places
every synchronizer first stage directly before the flop its Q drives. Every
other check of that run passed at 7.5 ns on both levels (the top failed only
its check of the partition's verdict), among them DRC, LVS, gatesim and the
mutants: 28 of 30 and 18 of 20 in the partition, 29 of 30 and 18 of 20 at the
top. The control mutant that survives at both levels and did not before is
``&a_read_data_captured[31:1]`` stuck at 0 in ``read_plus_two`` (design
review, mutant survivors).

The second whole release run, on build 8 (commit 3dd7b30), gave SIGNOFF PASS
on ``tmu_channel``, ``decorah_tmu`` and ``tmu_channel_166mhz``. Two steps
failed. Flat timing at 6.0 ns missed by 0.007 ns on ``u_output.head[0]`` to
``ret_data[123]``, and the top's record check at 6.0 ns found 77.5 mW against
the 65.1 mW recorded. The clock step's own report showed the first cause::

  Clock trunk clk: 11 delay cells, partitions' registers at 2.399 to 2.402 ns, ... top's own at 2.429 ns
  Clock trunk clk after repair: partitions' registers at 2.399 to 2.402 ns, the top's own at 2.785 ns

The SRAM buffers hang on the last delay cells of the register side through
wires of about 0.09 pF, which slowed the whole register side. Flat timing
counts an output delay from the mean of both levels' registers, so the top's
outputs lost what the top's registers lagged. Build 9 balanced the trunk
once more after the SRAMs were fed, and the balance put four delay cells on
the partitions' trunk. Flat setup then passed (+0.146 ns), but flat hold in
shift failed by 0.074 ns on 267 of the partitions' ring to core paths, since
``clk`` then reached the partitions after ``ring_clk`` while both pins carry
the scan clock. Build 10 takes the register side's own delay cells out
instead, newest first, until the means lie within 0.05 ns (four removed; the
partitions at 2.399 to 2.402 ns, the top at 2.403 ns). Flat timing at 6.0 ns
passes with +0.146 / +0.037 ns.

The record had been written by runs of the sign-off command limited to the
recorded figures, and those counted each partition at the top with 14.41 mW
from an older run, where the whole run counts it with its own run at the
grade (17.51 mW at 6.0 ns). The top's configurations now name the
partition's run of their grade, and the figures were recorded again.

Classes at 6.0 ns
-----------------

From ``make path-classes`` on build 4's sign-off timing runs (slow corner,
func; mbist gives the same figures), which now agree with the sign-off
command to 0.1 ps.

===========  ============================================  ==========  =========
Level        Class                                         gr01 ns     Build 4 ns
===========  ============================================  ==========  =========
partition    histogram write data (G1)                     -0.409      +0.137
partition    table entry and input into the encoder        -0.078      +0.183
partition    SRAM read                                     +0.268      +0.236
top          ``ret_ready`` (G2)                            -1.206      +0.357
top          32-bit counters, ``stage_words``              -0.373      +0.708
top          return stream outputs                         +1.124      +0.381
top          SRAM read                                     +0.285      +0.582
flat         worst path across both levels (G3)            -1.183      +0.072
===========  ============================================  ==========  =========

Hold at the fast corner keeps +0.091 ns in the partition (``newer_plus`` to
``B_DIN``) and +0.107 ns at the top. Flat timing at 6.0 ns passes with
+0.072 / +0.075 ns, and at 7.5 ns with +1.130 / +0.075 ns. The counters and
the encoder paths pass as synthesized for 6.0 ns, with no RTL change.

SRAM clock offsets
------------------

The post-CTS step now aims each macro class at its own offset and stops when
a macro lies outside its window less 0.05 ns. Build 4 printed::

  SRAM offset: u_hist_fall  0.465 ns, window 0.19 to 1.38 ns, inside
  SRAM offset: u_hist_rise  0.437 ns, window 0.19 to 1.38 ns, inside
  SRAM offset: u_table      0.554 ns, window 0.24 to 3.50 ns, inside
  SRAM offset: u_ram_high   1.184 ns, window 0.16 to 1.51 ns, inside
  SRAM offset: u_ram_low    0.910 ns, window 0.16 to 1.51 ns, inside

The top's buffers were aimed at 0.8 ns; its own registers came out later
after repair, so the built offsets are larger. The check was seen to fail
once: the partition's clock tree stage, run on a copy of the build with the
banks' window set to 0.50 to 1.38 ns, stopped with both banks OUTSIDE (0.456
and 0.410 ns).

Views
-----

The partition's timing view was written from build 4 once with ``clk`` at
6.0 ns and once at 7.5 ns (slow corner). The two files differ in one table
value, 0.43777 against 0.43778 ns, so one set of views serves both grades.

Not done here
-------------

These runs used the sign-off command's timing checks only. The whole
sign-off of all four configurations, the release bars and the hand-off are
in the release record rel06.

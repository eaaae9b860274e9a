gr01: the 133 MHz layouts timed at 6.0 ns
==========================================

Before any change for the 166 MHz grade we timed the layouts of both levels
with the core clock at 6.0 ns in func and mbist. The partition is the
released layout (final DEF 61f116f3, byte for byte rel05's). The top is the
one rebuilt from the RTL with ECO 1 folded in (commit 4743ec4), timed with
the constraints committed with this record. Both are
judged by the grade's configurations ``tmu_channel_166mhz`` and
``decorah_tmu_166mhz``, each with its own output folder::

  signoff run signoff/tmu_channel_166mhz.toml --only parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions --out build/signoff/tmu_channel_166mhz_timing
  signoff run signoff/decorah_tmu_166mhz.toml --only (the same) --out build/signoff/decorah_tmu_166mhz_timing

Every check but ``slack`` passed at both levels, the SDC check included, so
the scan port budgets now agree with the configurations at 6.0 ns (design
review G5). The sign-off lines::

  tmu_channel_166mhz  setup/func/slow_1p08V_125C: -0.40874 ns, u_hist_fall.newer_match$_DFF_PP0_/Q to
                      u_hist_fall.u_ram.u_macro/B_DIN[13]; 15 of 6626 endpoints miss, by 1.307 ns in all
  decorah_tmu_166mhz  setup/func/slow_1p08V_125C: -1.2067 ns, ret_ready to u_output.ret_data[111]$_DFFE_PP0P_/D;
                      171 of 3728 endpoints miss, by 118.9 ns in all
                      min_period/func/slow_1p08V_125C: -0.15797 ns, u_ch0/clk; 4 of 4 endpoints miss

mbist gives the same figures as func. Hold passed in every mode and corner:
+0.123 ns in the partition and +0.108 ns at the top, both at the fast
corner.

Classes
-------

``make path-classes LEVEL=... PATHS_CLK_NS=6.0 PATHS_SLACK_MAX=3.0
PATHS_RUN=build/signoff/<level>_166mhz_timing`` times the sign-off run's
netlist and parasitics again in the layout tool and lists every endpoint
below 3 ns of slack with the start of its worst path; ``scripts/path_classes.py``
sorts them into the classes below. Its worst figures agree with the sign-off
command's within a picosecond on the failing paths, and its failing counts
add up to the command's 15 and 171. On output ports the session gives up to
0.11 ns less than the command (the partition's ``scan_out[4]``: +0.223 ns
against the command's +0.329 ns at 6.0 ns); the cause was not looked for, and
the budgets note quotes the command's figures where it has them. Flat timing is ``make flat-timing`` with ``SIGNOFF_CLK_NS=6.0``
on the same two runs (``build/flat_timing_166mhz``).

Setup is at the slow corner in func (mbist is the same), hold at the fast
corner in every mode and at the slow corner in func. The 7.5 ns column is the
same session at 7.5 ns.

A first pass used the north strip and reset splits that scale the 7.5 ns
ones with the period (3.2 ns of strip outside the partition, reset bounds of
2.8 ns at the top and 3.2 ns in the partition). The strip as built takes up to
3.9 ns at the top, and flat timing then kept only +0.093 ns on the resets, so
the budgets note now keeps the top's 4.0 ns of strip at 6.0 ns and splits the
reset bound 3.5 ns to 2.5 ns. The figures below are from the runs repeated
with those constraints (same output folders); only the strip, port and reset
figures changed.

===========================================  ==========  ==========  =======  ==========================================
Class                                        7.5 ns      6.0 ns      failing  worst path at 6.0 ns
===========================================  ==========  ==========  =======  ==========================================
partition, SRAM read                         +1.768      +0.268      0        fall bank ``A_DOUT[0]`` to
                                                                              ``a_read_data_captured[0]``
partition, into the SRAMs                    +2.421      +0.921      0        rise bank ``clear_running`` to ``B_ADDR[4]``
partition, fall bank increment and           +1.091      -0.409      6        ``newer_match`` to ``B_DIN[13]``
forwarding into the write data
partition, rise bank, the same               +1.390      -0.111      2        ``newer_match`` to ``B_DIN[15]``
partition, fall bank read data to            +1.398      -0.102      1        ``a_read_data_captured[8]`` to
``newer_value``                                                               ``newer_value[31]``
partition, table and input to the encoder    +1.422      -0.078      6        ``u_table.entry[36]`` to
                                                                              ``u_encoder.position_4[25]``
partition, south band ports                  +1.886      +0.386      0        ``vector[0]`` to ``u_input.timing_set[0]``
partition, north strip ports                 +1.905      +0.406      0        ``rec_data[14]`` out, 4.0 ns outside
top, SRAM read                               +1.785      +0.285      0        ``u_ram_low`` ``A_DOUT[18]`` to
                                                                              ``capture_low[18]``
top, into the SRAMs                          +2.581      +1.049      0        ``u_merge.lane_valid[0]`` to ``A_MEN``
top, ``ret_ready``                           +0.293      -1.206      133      ``ret_ready`` to ``u_output.ret_data[111]``
top, 32-bit counters                         +1.127      -0.373      38       ``u_mbist.cycles`` (3), ``u_regs.drop_count``
                                                                              (31), ``u_buffer.dropped_count_plus`` (3),
                                                                              ``u_output.stage_words[0]`` to
                                                                              ``u_buffer.drop_mode`` (1, -0.316)
top, other ports                             +1.417      +1.124      0        ``ret_data[117]`` out at 6.0 ns, the
                                                                              ``rst_n`` bound at 7.5 ns
top, south band                              +1.706      +0.206      0        ``ch1_vector[0]`` to ``u_ch1/vector[0]``
top, north strip                             +2.437      +0.937      0        ``u_mbist.bist_cmd[7]`` to ``u_ch0/bist_cmd[7]``
top, the partition's own minimum period      .           -0.158      4        ``u_ch0/clk`` to ``u_ch3/clk``: the timing
                                                                              view states 6.158 ns
flat, across both levels                     +0.317 (1)  -1.183      231      the top's ``ret_ready`` path; boundary
                                                                              paths: south +0.237, bist +0.994, records
                                                                              +1.081, resets +0.793
hold, fast corner, partition                 +0.123      +0.123      0        ``u_ring.access_write_data[17]`` to
                                                                              ``scan_lockup_7``
hold, fast corner, top                       +0.108      +0.108      0        ``u_output.skid_data[281]`` to
                                                                              ``skid_data[35]`` (scan input)
hold, fast corner, flat                      +0.088 (1)  +0.088      0
hold, fast corner, into the SRAMs            .           +0.132,     0        table ``A_BIST_ADDR[1]``; buffer
                                                         +0.112               ``A_DIN[54]``
hold, slow corner, into the SRAMs            .           +0.397,     0        fall bank ``B_BIST_DIN[30]``; buffer
                                                         +0.389               ``A_DIN[54]``
===========================================  ==========  ==========  =======  ==========================================

(1) from the flat timing of run gr03 on the same layouts (release 1.1 had
+0.649 and +0.052 ns). The partition's 15 failing endpoints are the eight
bank write data bits (six of the fall bank, two of the rise bank), the fall
bank's ``newer_value[31]`` and the six encoder endpoints. Hold does not depend on
the period, so its columns agree.

Causes
------

The fall and rise banks' write data is the path that the plan expected:
``newer_match`` fans out to the 32-bit select of the forwarded count, and
the saturating incrementer and about 310 um of wire follow before the write
data pins. Each bank's worst bit agrees with the plan's estimate to 0.01 ns
(-0.409 against about -0.41 for the fall bank, -0.111 against about -0.11
for the rise bank, and -0.199 for the fall bank's next bit against about
-0.20). The same increment also misses into ``newer_value`` by 0.102 ns,
from the captured read data.

Three short classes are not in the plan. The table entry and the input
delay line reach the encoder's position registers with 0.078 ns too little,
through the encoder's 128-strobe span select. At the top the 32-bit
counters (MBIST cycle count, the drop count register and the buffer's drop
count) miss by up to 0.373 ns through their carry chains, and the output
stage's word count reaches the buffer's drop mode 0.316 ns late. Each is a
plain register-to-register path that synthesis mapped for 7.5 ns.

``ret_ready`` misses by 1.206 ns, 0.41 ns more than the plan's estimate of
about -0.80 ns. The plan's figure came from release 1.0.1's layout, where the
path had +0.703 ns at 7.5 ns; the top rebuilt from the folded RTL has
+0.293 ns at 7.5 ns on the same path. Its logic after the port runs through
thirteen cells, among them a ``nand4_1`` with a 0.39 ns delay and a chain of
repair buffers to about 130 enables, 2.59 ns from the pin to the register.
Flat timing misses by the same path (-1.183 ns), as the design review
expected (G3).
The partition boundary keeps +0.237 ns on the south side, close to the
plan's +0.25 ns.

The SRAM read paths close at 6.0 ns with +0.268 ns in the partition and
+0.285 ns at the top, with the SRAM clocks 0.5 ns ahead of the registers as
built for 133 MHz. The paths into the SRAMs keep +0.92 ns and more at setup
and +0.11 ns and more at hold, so the present offset is inside its window.
The specification's section on the grade derives the window for each macro
class.

The top's minimum period check fails on the partition's timing view, which
states 6.158 ns for ``clk``: it is the partition's own worst internal path,
and it closes with the partition's fixes.

What was not run
----------------

Only the timing checks ran at 6.0 ns. The bench at 6.0 ns is recorded in
the grade's bench record (gr02), the whole sign-off at 133 MHz in gr03. The
class table at 7.5 ns is the same session, not the 133 MHz sign-off run.

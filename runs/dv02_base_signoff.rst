dv02: the base's whole sign-off after the bench change
========================================================

One ``make signoff NUM_CORES=8 SIGNOFF_CORES=9`` on commit fceec2e, after
the bench gained the saturation case and the derivative's checks, rebuilt
both base levels (every stage's inputs were unchanged, so nothing was laid
out again) and gave SIGNOFF PASS on all four base configurations. Every own
script passed, among them the bench sweep of both tops and the new
equivalence of the base's RTL to release 2.0 (``make base-equiv``, with its
test on one changed constant at each level). The hand-off was not run.

======================  ======  ===============  ==========  ===========  ==============
Configuration           Checks  Setup / hold ns  Power mW    IR drop      Mutants (all,
                                                                          control)
======================  ======  ===============  ==========  ===========  ==============
tmu_channel             30      +1.647 / +0.118  14.36       0.077%       28, 19 of 20
decorah_tmu             32      +1.911 / +0.081  63.70       0.071%       29, 19 of 20
tmu_channel_166mhz      30      +0.147 / +0.118  17.51       0.096%       28, 19 of 20
decorah_tmu_166mhz      31      +0.449 / +0.081  77.51       0.089%       29, 18 of 20
======================  ======  ===============  ==========  ===========  ==============

Mutants are out of 30 drawn over all modules and 20 drawn from control
logic. The layout figures equal run rel06's. The partition's control
figure is back at release 1.1's 19 of 20, since the saturation case catches
mutant 104. At the top, control mutant 115 was set aside at 7.5 ns and
stayed a survivor at 6.0 ns in this same session (run dv01 gives the
cause), and mutant 116 (``port_b_read`` held at 1 in ``u_ch2``'s fall
collar) survived at both grades. The commit after this run (68ad006) adds
the models' count of BIST accesses, which catches 116; the whole runs were
not repeated on it, and CI runs the bench, coverage and mutants of both
tops on the final commit.

Stuck bits at 6.0 ns
--------------------

Release 2.0's record did not copy the per-macro lines of the stuck-bit
runs. These are from this run's gate-level simulation of
``decorah_tmu_166mhz`` on the routed netlist (``mbist_stuck``, seed 1; the
runs from all ones and seeds 2 and 3 print the same lines). Each run forces
one stuck bit, starts MBIST over the ring and reads MBIST_FAIL::

  stuck bit 13 at 77 of u_ch2.u_hist_fall.u_ram.u_macro held at 1, MBIST_FAIL bit 7 (u_ch2.u_hist_fall)
      10258 cycles, mbist_fail 1; MBIST_FAIL 0080, expected 0080
  stuck bit 63 at 200 of u_buffer.u_ram_high.u_macro held at 0, MBIST_FAIL bit 13 (u_buffer.u_ram_high)
      10257 cycles, mbist_fail 1; MBIST_FAIL 2000, expected 2000
  stuck bit 0 at 128 of u_buffer.u_ram_low.u_macro held at 1, MBIST_FAIL bit 12 (u_buffer.u_ram_low)
      10257 cycles, mbist_fail 1; MBIST_FAIL 1000, expected 1000
  stuck bit 31 at 255 of u_ch1.u_hist_rise.u_ram.u_macro held at 0, MBIST_FAIL bit 3 (u_ch1.u_hist_rise)
      10258 cycles, mbist_fail 1; MBIST_FAIL 0008, expected 0008
  stuck bit 47 at 64 of u_ch3.u_table.u_ram.u_macro held at 0, MBIST_FAIL bit 11 (u_ch3.u_table)
      10257 cycles, mbist_fail 1; MBIST_FAIL 0800, expected 0800
  stuck bit 40 at 3 of u_ch0.u_table.u_ram.u_macro held at 1, MBIST_FAIL bit 2 (u_ch0.u_table)
      10257 cycles, mbist_fail 1; MBIST_FAIL 0004, expected 0004
  stuck bit 0 at 0 of u_ch0.u_hist_rise.u_ram.u_macro held at 1, MBIST_FAIL bit 0 (u_ch0.u_hist_rise)
      10258 cycles, mbist_fail 1; MBIST_FAIL 0001, expected 0001
  stuck bit 17 at 129 of u_ch0.u_hist_fall.u_ram.u_macro held at 0, MBIST_FAIL bit 1 (u_ch0.u_hist_fall)
      10257 cycles, mbist_fail 1; MBIST_FAIL 0002, expected 0002
  stuck bit 30 at 254 of u_ch1.u_hist_fall.u_ram.u_macro held at 1, MBIST_FAIL bit 4 (u_ch1.u_hist_fall)
      10257 cycles, mbist_fail 1; MBIST_FAIL 0010, expected 0010
  stuck bit 0 at 255 of u_ch1.u_table.u_ram.u_macro held at 0, MBIST_FAIL bit 5 (u_ch1.u_table)
      10258 cycles, mbist_fail 1; MBIST_FAIL 0020, expected 0020
  stuck bit 6 at 90 of u_ch2.u_hist_rise.u_ram.u_macro held at 0, MBIST_FAIL bit 6 (u_ch2.u_hist_rise)
      10257 cycles, mbist_fail 1; MBIST_FAIL 0040, expected 0040
  stuck bit 24 at 1 of u_ch2.u_table.u_ram.u_macro held at 1, MBIST_FAIL bit 8 (u_ch2.u_table)
      10257 cycles, mbist_fail 1; MBIST_FAIL 0100, expected 0100
  stuck bit 21 at 170 of u_ch3.u_hist_rise.u_ram.u_macro held at 1, MBIST_FAIL bit 9 (u_ch3.u_hist_rise)
      10258 cycles, mbist_fail 1; MBIST_FAIL 0200, expected 0200
  stuck bit 9 at 31 of u_ch3.u_hist_fall.u_ram.u_macro held at 0, MBIST_FAIL bit 10 (u_ch3.u_hist_fall)
      10257 cycles, mbist_fail 1; MBIST_FAIL 0400, expected 0400

A clean run follows (``MBIST_FAIL 0000``, 10,257 cycles), then a failing
run with ``ring_rst_n`` across the rise, and runs cut by ``rst_n``. Every
run flags only the macro whose model holds the stuck bit, in 10,257 or
10,258 cycles.

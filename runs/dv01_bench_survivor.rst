dv01: the saturation survivor, and a control figure that moved
================================================================

Release 2.0 left one control mutant open at both levels: the saturation test
of ``read_plus_two`` in the histogram banks held at 0
(``&a_read_data_captured[31:1]``, ``rtl/hist_bank.sv`` line 122). The bench
never brought a bin within two of all ones. This record covers the case that
now reaches it, the mutant figures with it, and why the top's control figure
at the 166 MHz grade came out 90% in run rel06 and 85% in a later
``make signoff`` with every other figure equal.

Saturation case
---------------

The histogram run ends with ``histogram_saturation``. On every channel, in
both banks, four bins are preloaded through the two-port macro model (the
fault package's preload setting, applied at the model's next ``A_CLK`` edge,
so the bench does not reach into the design) to 0xFFFFFFFE, 0xFFFFFFFE,
0xFFFFFFFD and 0xFFFFFFFE. They are then hit alone, in consecutive cycles and
one cycle apart, so that the read path, ``newer_plus`` and ``older_plus`` all
meet saturation, and all 32 bins are read over the ring and must read
0xFFFFFFFF. The bench also checks that all 32 preloads were applied.

With the mutant applied by hand to a copy of the RTL, the histogram run
fails (Verilator, ``+test=histogram +period_ns=7.5``)::

  BENCH FAIL 24 errors, first at cycle 30963: saturated bin: node 1 READ 3080
  returned 00000005, expected ffffffff

The same case also fails with the saturation test held at 0 in
``read_plus_one`` (returned 00000006), ``newer_plus_one`` (00000003) and
``older_plus_one`` (00000000). The clean tree passes. In the simulator the
preload first read back as X, because a size cast of a queue element gave X
there; the model now copies the address and word into typed variables first,
and the run passes in both simulators.

Mutant figures
--------------

==========================================  ===============  ===============
Run                                         all              control
==========================================  ===============  ===============
rel06, ``tmu_channel`` (both grades)        28 of 30         18 of 20
rel06, ``decorah_tmu``                      29 of 30         17 of 20
rel06, ``decorah_tmu_166mhz``               29 of 30         18 of 20
with the case, ``decorah_tmu``, two         29 of 30         18 of 20
threads, bench alone
dv02, ``tmu_channel`` (both grades)         28 of 30         19 of 20
dv02, ``decorah_tmu``                       29 of 30         19 of 20
dv02, ``decorah_tmu_166mhz``                29 of 30         18 of 20
==========================================  ===============  ===============

The bench run with the case (``--only design,bench,coverage,mutants``, two
threads) draws the target as control mutant 104 and catches it in the
histogram run. Line coverage is 806 of 806 and branch coverage 288 of 290.
Run dv02 is this session's whole ``make signoff`` of the base on the same
bench.

Survivors left after the case, each worked through in the design review:

* 19 (all): ``taken_5`` held at 0 in ``u_ch0``'s ``pipeline_enable``,
  equivalent as listed in the design review.
* 115 (control): ``taken_5`` held at 1 in ``u_ch1``'s ``pipeline_enable``.
  See below.
* 116 (control, when drawn): ``port_b_read`` held at 1 in a two-port collar,
  so ``B_BIST_REN`` is also high on port B's BIST writes. It changes no
  compared read in March C-. Since commit 68ad006 the models count each
  port's BIST writes and reads, and every complete MBIST run must show
  March C-'s 2,560 of each on every port with no step that does both. With
  the mutant applied by hand the mbist run then fails ("port B: 2560 BIST
  writes, 5120 reads, 2560 steps that write and read; expected 2560, 2560
  and 0"). The derivative's like survivor, ``port_a_write`` held at 1 in
  lane 3's collar, fails the same way on port A.

The control figure that moved
-----------------------------

The mutant is 115. Its change only keeps the pipeline's clock gate open, so
no output can differ (design review). The sign-off command sets such a
mutant aside when an analysis proves that it changes only a RAM's idle
pins, and otherwise counts it as a survivor. That analysis is a proof under
a CPU limit of 49 s. In rel06 it ran for:

=============================  ===============================  ==============
Run                            Set-aside proof of mutant 115    Verdict
=============================  ===============================  ==============
``decorah_tmu_full``           stopped at frame 13 after 40.7   survivor (85%)
                               s of the solver's own time
``decorah_tmu_release``        proved in 30.66 s                set aside (90%)
``decorah_tmu_166mhz_full``    proved in 39.33 s                set aside (90%)
``decorah_tmu_166mhz_release`` proved in 31.42 s                set aside (90%)
=============================  ===============================  ==============

Where the proof finished, the draw took mutant 117 in its place, which the
bench catches (the workload run hangs). Every other set-aside proof of
those runs took 20 s or less. The same proof thus needs 31 to 39 s of CPU
time on this machine, and more when every core is busy, so the verdict of
115 depends on the load during the run. The later ``make signoff`` on
43bdb98 gave 85% at the 166 MHz grade; its per-mutant list was not kept
here, but 115 is the only drawn mutant whose verdict can move this way. The
bench run above, on a loaded machine, kept it as a survivor again. The
design and the draw are unchanged; the figure passes its bar (70%) either
way.

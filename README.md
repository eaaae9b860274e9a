# Decorah-TMU

Decorah-TMU is the four-channel multi-strobe edge capture unit of a tester
pin-electronics ASIC, in IHP SG13G2 at 133 MHz. Each channel takes a 128-bit
comparator word per cycle (64 strobes on each of the high and low
comparators), removes single-strobe bubbles, finds the first rising and
falling transition of each comparator near its expected time, grades the
errors against tolerance windows, raises fail flags to the pattern sequencer
and counts the errors in two histogram SRAMs. The top merges the four
channels' edge records into one 128-bit return stream behind a 256-word
buffer, runs the memory BIST of all 14 SRAMs and holds node 0 of a register
ring on its own 25 MHz clock. The design is built as four hardened
`tmu_channel` partitions inside the top `decorah_tmu`.

![Routed top level](doc/images/decorah_tmu.png)

## Targets and results

The main line holds release 1.1's function with ECO 1 folded into the RTL
and the bench, and prepares the 166 MHz speed grade (release 2.0, with
`clk` at 6.0 ns). Its layouts are signed off as the 133 MHz part. Figures
are from run gr03 on commit c060620 ([runs/gr03_signoff.rst](runs/gr03_signoff.rst)):
one `make signoff`, which rebuilt both levels to GDS, ran the sign-off
command on both and every own script. The 6.0 ns column is the same layouts
timed at the grade's 6.0 ns (run gr01) and the bench run at 6.0 ns (gr02,
[runs/gr02_bench_period.rst](runs/gr02_bench_period.rst));
the grade is not closed yet. The SRAM figures rest on the kit's Liberty views.

| Target | Specification | Partition `tmu_channel` | Top `decorah_tmu` | 166 MHz grade, same layouts at 6.0 ns (not closed) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** (30 checks) | **SIGNOFF PASS** (32 checks) | timing checks only: slack fails at both levels (gr01) |
| Core clock, slow corner 1.08 V 125 C, 5% OCV | 7.5 ns (grade 6.0 ns), setup uncertainty 0.225 ns | setup slack +1.091 ns, TNS 0 | +0.293 ns, TNS 0; flat across both levels +0.317 ns | partition -0.409 ns (15 endpoints), top -1.207 ns (171), flat -1.183 ns |
| Hold, slow and fast corners | uncertainty 0.05 ns | +0.123 ns | +0.108 ns; flat +0.088 ns | +0.123 ns, +0.108 ns; flat +0.088 ns |
| Ring clock and scan shift | 25 MHz, ring 16 ns each way | met in all modes | met in all modes | met in all modes |
| Sample word to fail flag | at most 8 cycles | 7 (bench `latency`) | | 7 |
| Sample word to return word | at most 12 cycles | | 10 (bench `latency`) | 10 |
| Return stream | 17 Gb/s (grade 21.25 Gb/s) | | 17.07 Gb/s (bench `workload`) | 21.33 Gb/s |
| Backpressure | 256 cycles | | 256 cycles, no loss (bench `backpressure`) | 256 cycles, no loss |
| MBIST over the ring, final netlist | under 20,000 cycles, every macro passes | | 10,257 cycles, MBIST_FAIL 0000 | 10,257 cycles (RTL) |
| `mbist_fail` after the first failing compare | a fixed number of cycles (ECO 1) | | 6 edges after the faulty read for each of the 14 macros, low in clean runs and across resets (bench `mbist_stuck`, `mbist`); the two deliberate faults are caught | the same (RTL) |
| Bench at any core period | every check kept | | 12 runs pass at 7.5 and 6.0 ns, 134 checks kept and 9 stimulus self-checks added; `make bench-sweep` 180 runs at six ring phases (gr02) | |
| Utilization at the floorplan | 52% | 51.5% (floorplan check) | | |
| Die area (outline goal) | at most 1,137,300 and 6,125,300 um2 | 1,137,295 um2 | 6,125,266 um2 | the same outlines |
| Static IR drop per rail | 3%, shared 1.5% per level | 0.078% | 0.063% | not measured at 6.0 ns |
| Scan chains | 6 per level, within 10% | 512 to 513 flops | 226 to 227 flops, ECO 1's two registers included | |
| Cells (estimate) | 15,000 per partition, about 5,000 top (specification, Size) | 14,802 synthesized | 4,982 synthesized | |
| Routing layers | partition M1 to M5, grid M5 and TopMetal1; top adds TopMetal2 | as specified | as specified | |
| DRC, LVS, antennas | clean | clean | clean | |
| Mutants caught (all, control) | | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 | |
| Power, workload | | 14.4 mW | 65.0 mW | |
| Clock skew at registers | | 0.263 ns | 0.169 ns | |

## Status

Closed in this step:

- ECO 1 is part of `rtl/` and `tb/`. The top is built from that RTL; its two
  added registers are scan flops on a chain, and the bench's two deliberate
  `mbist_fail` faults are faults of the top's sign-off configuration. The
  partition's layout is byte-identical to release 1.1's.
- The bench runs at any core period. The `resets` failure at 6.0 ns was the
  bench's own (a reset release exactly on a `clk` edge); every check is kept
  (134 checks, and 9 new checks of the bench's own stimulus), all 12 runs
  pass at 7.5 and 6.0 ns through the sign-off command, and `make bench-sweep`
  passes 180 runs at both periods and six ring phases (gr02). One bound, the
  histogram restart's, now counts from a later ring edge; it is listed in
  gr02 with the reason it cannot hide a design fault.
- The grade's configurations `tmu_channel_166mhz` and `decorah_tmu_166mhz`
  judge the same build at 6.0 ns, and CI runs their lock, design and bench
  checks. The scan port budgets follow the 40 ns shift clock, so the grade's
  SDC checks pass (design review G5).
- The 6.0 ns timing of both layouts is recorded by path class
  ([runs/gr01_timing_6ns.rst](runs/gr01_timing_6ns.rst)), and
  the specification's section on the grade holds the targets, the SRAM
  clock offset window of each macro class, the clock tree plan and the
  planned fixes; the design review has rows G1 to G6.

Open:

- The 166 MHz grade is not closed: at 6.0 ns the partition misses by
  0.409 ns (the histogram banks' forwarded write data, and the table and
  input paths into the encoder) and the top by 1.207 ns (`ret_ready` to the
  output register, and three 32-bit counters); design review G1 to G4 stay
  open for the closure.
- The rebuilt top keeps +0.293 ns of setup slack at 7.5 ns, against
  +0.702 ns in release 1.1's ECO layout: its `ret_ready` path came out
  0.41 ns longer in the new synthesis and placement (gr01).
- The return buffer cannot sustain the full rate in and out once words are
  buffered: two single-port 64-bit SRAMs move one 128-bit word a cycle. This
  is a listed miss of the design (design review R1); after a stall with
  capture continuing the bench measures 387 dropped words, each counted and
  marked by a gap word.
- The partition's global route ends one track over on one gcell edge, in the
  fall bank's east halo; five attempts did not remove it (run pd16), and
  detailed routing is clean.
- The MBIST stuck-bit test forces one stuck bit a macro; other memory fault
  kinds are not injected into the SRAM models.
- The bench's histogram restart check cannot pass with `clk` at 4.375 ns or
  less, and the bench's 12 runs can exceed the sign-off command's 40 s on a
  loaded machine (gr02).
- Mutant survivors: one of 30 at the top and two of 30 in the partition,
  and one of the 20 control mutants at each level, the same as in release
  1.1; each is worked through in the design review.
- `signoff/pending` is empty.

## Releases

| Release | Commit | Tag | What it is |
|---|---|---|---|
| 1.0 | 868560c | `v1.0` | first signed-off release |
| 1.0.1 | 8731d3b | `v1.0.1` | 1.0 with the MBIST stuck-bit run |
| 1.1 | 4c9be81 | `v1.1` | 1.0.1 with ECO 1 on the routed top |

A release is rebuilt from its own checkout with `make release RUN=name`
(1.1's `make eco1` builds its ECO top alone). The specification's locked
limits gained the two grade limits files after release 1.1, so a checkout
of 1.1 or earlier fails `signoff lock` until those two files are copied into
its `signoff/` from the main line; its own configurations do not read them.
Release 1.1's documents are at commit edcabc0.

## Use

The test command, which CI runs (`.ci/run`):

    make ci

It runs four jobs side by side on 16 threads: the bench with coverage and
mutants of each level through the sign-off command, the grade's lock,
design and bench checks of both levels at 6.0 ns, and the layout steps (the
partition through global placement with its checks, equivalence of that
netlist and of the top's synthesized netlist with the RTL, the early
sign-off of both levels, and the project's floorplan and scan checks). Each
job logs to its own file in `build/ci/`, and CI prints the end of each log
with the job's verdict.

Other targets:

| target | what it does |
|---|---|
| `make place LEVEL=tmu_channel` (or `decorah_tmu`) | synthesis to detailed placement; later stages `cts`, `grt`, `route`, `eco`, `final`, `gds`, `views` |
| `make signoff` | rebuilds both levels from the committed files to GDS, runs the sign-off command on both (133 MHz) and the project's own scripts |
| `make release RUN=name RELEASE=x.y` | `make signoff`, the release bars of both levels, the hand-off with its tests and the worst paths |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, flat timing reports), in `build/handoff/` |
| `signoff run signoff/decorah_tmu_166mhz.toml --only ... --out ...` | the same layouts judged at the 166 MHz grade (also `tmu_channel_166mhz`) |
| `make path-classes LEVEL=... PATHS_CLK_NS=6.0 PATHS_RUN=...` | every endpoint of a sign-off run below a slack bound, sorted by path class |
| `make bench-sweep` | the bench at 7.5 and 6.0 ns and six ring phases each |
| `make scan-shift LEVEL=...`, `make reset-x`, `make flat-timing`, `make check-floorplan LEVEL=...` | the project's own checks (`SIGNOFF_CLK_NS=6.0 make flat-timing` times at 6.0 ns) |

`build/` holds every result and is never committed; a stage is redone when
the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
the team's synthesis, layout, simulation and equivalence tools, and
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and KLayout with the IHP
SG13G2 kit. Which tool runs each step, and their versions, are in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the design specification (pipeline, memories, clocks, floorplan, budgets, ECO 1, the 166 MHz grade)
- [doc/interface.rst](doc/interface.rst): ports, formats, ring protocol, registers, collisions and resets
- [doc/budgets.rst](doc/budgets.rst): the partition's port budgets at 7.5 and 6.0 ns
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): integration notes (release 1.1)
- [runs/](runs/): the run table and a record of each run that decided something

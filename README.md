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

Release 2.0 is the 166 MHz speed grade: one build of each level, signed off
as the 133 MHz part and as the 166 MHz grade. Every figure below is from the
release run rel06 on commit 31b9696, tagged `v2.0`
([runs/rel06_release.rst](runs/rel06_release.rst)): one `make release`, which
rebuilt both levels from a clean clone, gave SIGNOFF PASS on all four
configurations and again with `--release`, and passed every own script and
the hand-off. The SRAM figures rest on the kit's Liberty views.

### 133 MHz (clk 7.5 ns)

| Target | Specification | Partition `tmu_channel` | Top `decorah_tmu` |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (30 checks) | **SIGNOFF PASS** (32 checks) |
| Setup, slow corner, 5% OCV | 7.5 ns, uncertainty 0.225 ns | +1.647 ns | +1.911 ns; flat timing passes |
| Hold, slow and fast | uncertainty 0.05 ns | +0.118 ns | +0.081 ns |
| Latencies | at most 8 and 12 cycles | 7 | 10 |
| Return stream | 17 Gb/s | | 17.07 Gb/s |
| Backpressure | 256 cycles | | 256 cycles, no loss |
| MBIST | under 20,000 cycles | | 10,257 cycles |
| Die area | at most 1,137,300 and 6,125,300 um2 | 1,137,295 um2 | 6,125,266 um2 |
| Static IR drop | 1.5% per level, 3% total | 0.077% | 0.071% (share 0.148%) |
| Power, workload | | 14.36 mW | 63.7 mW |
| Mutants caught (all, control) | release 1.1: 28 and 29 of 30, 19 of 20 | 28 of 30, 18 of 20 | 29 of 30, 17 of 20 |

### 166 MHz grade (clk 6.0 ns)

| Target | Specification | Partition `tmu_channel_166mhz` | Top `decorah_tmu_166mhz` |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (30 checks) | **SIGNOFF PASS** (31 checks) |
| Setup, slow corner, 5% OCV | 6.0 ns, uncertainty 0.225 ns | +0.147 ns | +0.449 ns; flat +0.146 ns |
| Hold, slow and fast | uncertainty 0.05 ns | +0.118 ns | +0.081 ns; flat +0.037 ns |
| Latencies | 7 and 10 exactly | 7 | 10 |
| Return stream | at least 21.25 Gb/s | | 21.33 Gb/s |
| MBIST | under 20,000 cycles | | 10,257 cycles |
| Outlines, pins | those of release 1.1 | equal (240 pins) | equal (811 pins) |
| Static IR drop | 1.5% per level, 3% total | 0.096% (1.15 mV) | 0.089% (1.07 mV); share 0.185% |
| Power, workload | about 18 and 81 mW planned | 17.5 mW | 77.5 mW |

## Status

Closed: the 166 MHz grade (design review G1 to G6; run gr04 has each closure
build, [runs/gr04_closure.rst](runs/gr04_closure.rst)).

Open:

- Control mutants: 18 of 20 in the partition and 17 of 20 at the top,
  against 19 of 20 in release 1.1. The one new survivor, the saturation
  test of `read_plus_two` in the histogram banks, cannot be reached by the
  locked bench and is open for its next change (design review).
- The return buffer cannot sustain the full rate in and out once words are
  buffered (design review R1, a listed miss): 387 words dropped after a
  stall with capture continuing, each counted and marked.
- The partition's global route ends 3 tracks over on 3 gcell edges at the
  west edge beside the macros; detailed routing is clean.
- The MBIST stuck-bit test forces one stuck bit a macro; no other fault kind.
- The bench's histogram restart check cannot pass at 4.375 ns or less.
- `signoff/pending` is empty.

## Releases

| Release | Commit | Tag | What it is |
|---|---|---|---|
| 1.0 | 868560c | `v1.0` | first signed-off release |
| 1.0.1 | 8731d3b | `v1.0.1` | 1.0 with the MBIST stuck-bit run |
| 1.1 | 4c9be81 | `v1.1` | 1.0.1 with ECO 1 on the routed top |
| 2.0 | 31b9696 | `v2.0` | the 166 MHz grade, the same layouts also the 133 MHz part (run rel06) |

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

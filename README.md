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

Release 2.2.1 also holds the two-port derivative **Decorah-TMU-2P** (top
`decorah_tmu_2p`): the return buffer in four two-port 256x32 SRAMs, so that
it takes one write and one read every cycle, on the same partitions, ports
and protocol.

![Routed top level](doc/images/decorah_tmu.png)

## Targets and results

Release 2.2.1 holds both tops at two grades: one build of each level, signed
off as the 133 MHz part and as the 166 MHz grade. It is release 2.2 with the
tops' TopMetal2 supply straps at 4.8 um, inside the kit's rule TM2.bR, a deck
of the project's for the space beside wide lines (M1.e, M1.f, M2.e to M5.e,
M2.f to M5.f and TM2.bR) in the sign-off DRC of every level, and a bench
case that reads every ring address bit. Release 2.2 repaired three
defects of the channel partition (design review P1 to P3): table and
histogram accesses in MBIST mode are refused instead of answered OK
unperformed, a CTRL write that starts capture waits for running histogram
clears, and the registers in front of the SRAM pins take the core reset at a
`clk` edge, so that a reset never changes a macro pin between edges. Every
figure below is from the release run rel10 on commit 82e3ba0
([runs/rel10_release.rst](runs/rel10_release.rst)): one `make release`,
which rebuilt all three levels from a clean clone with an empty build
folder, gave SIGNOFF PASS on all six configurations, with the project's
deck for the space beside wide lines in every DRC and no marker from it,
and passed every own script. The release bars (`--release`) passed for the
partition at both grades and the base top at 7.5 ns, and both tops'
hand-off packages were written and passed their cases; the other three
release bars were still running when this landed, so the release is not
yet tagged. The counts of checks are the release bars', or the whole runs'
where no bar has finished (their record check is then not applicable). The SRAM figures rest on the kit's
Liberty views. Mutants are counted of 30 drawn over all modules and 20
drawn from control logic.

### Decorah-TMU, 133 MHz (clk 7.5 ns)

| Target | Specification | Partition `tmu_channel` | Top `decorah_tmu` |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (30 checks) | **SIGNOFF PASS** (32 checks) |
| Setup, slow corner, 5% OCV | 7.5 ns, uncertainty 0.225 ns | +1.698 ns | +1.322 ns; flat +0.682 ns |
| Hold, slow and fast | uncertainty 0.05 ns | +0.115 ns | +0.102 ns; flat +0.018 ns |
| Latencies | at most 8 and 12 cycles | 7 | 10 |
| Return stream | 17 Gb/s | | 17.07 Gb/s |
| Backpressure | 256 cycles | | 256 cycles, no loss, when capture pauses after the stall; 2,071 words dropped in the stall-and-resume run, where capture goes on (R1, a listed miss) |
| MBIST, 14 macros, on the final netlist | under 20,000 cycles, each stuck bit flags its own macro | | 10,257 cycles; 14 of 14 |
| Die area | at most 1,137,300 and 6,125,300 um2 | 1,137,295 um2 | 6,125,266 um2 |
| Static IR drop | 1.5% per level, 3% total | 0.082% | 0.058% (share 0.141%) |
| Power, workload | | 14.17 mW | 62.91 mW |
| Mutants caught (all, control) | sign-off bar 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 29 of 30, 19 of 20 |

### Decorah-TMU, 166 MHz grade (clk 6.0 ns)

| Target | Specification | Partition `tmu_channel_166mhz` | Top `decorah_tmu_166mhz` |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (30 checks) | **SIGNOFF PASS** (30 checks of the whole run; release bars still running) |
| Setup, slow corner, 5% OCV | 6.0 ns, uncertainty 0.225 ns | +0.198 ns | +0.151 ns; flat +0.137 ns |
| Hold, slow and fast | uncertainty 0.05 ns | +0.115 ns | +0.102 ns; flat +0.018 ns |
| Latencies | 7 and 10 exactly | 7 | 10 |
| Return stream | at least 21.25 Gb/s | | 21.33 Gb/s |
| MBIST, 14 macros, on the final netlist | under 20,000 cycles, each stuck bit flags its own macro | | 10,257 cycles; 14 of 14 |
| Outlines, pins | those of release 1.1 | equal (240 pins) | equal (811 pins) |
| Static IR drop | 1.5% per level, 3% total | 0.103% (1.23 mV) | 0.072% (0.87 mV); share 0.175% |
| Power, workload | about 18 and 81 mW planned | 17.27 mW | 76.53 mW |
| Mutants caught (all, control) | sign-off bar 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 29 of 30, 19 of 20 |

### Decorah-TMU-2P, 133 MHz (clk 7.5 ns)

![Routed derivative top](doc/images/decorah_tmu_2p.png)

`decorah_tmu_2p` holds the return buffer in four two-port 256x32 SRAMs
turned on their sides about a 120 um column in a widened spine, on the
release's `tmu_channel` partitions, with the base's ports, protocol,
registers (ID 544D0002, `MBIST_FAIL` 16 bits), modes, clocks and latencies.
Drop mode ends at 224 buffered words. Its outline, 4,559.04 x 1,519.56 um,
is derived and frozen in the specification (Decorah-TMU-2P derivative,
floorplan and outline); the floorplan trial is run dp01
([runs/dp01_floorplan_trial.rst](runs/dp01_floorplan_trial.rst)) and the
closure run dp03 ([runs/dp03_closure.rst](runs/dp03_closure.rst)). The
partition's figures are those of the base's tables.

| Target | Specification | Top `decorah_tmu_2p` |
|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (31 checks of the whole run; release bars still running) |
| Setup, slow corner, 5% OCV | 7.5 ns, uncertainty 0.225 ns | +1.608 ns; flat +1.477 ns |
| Hold, slow and fast | uncertainty 0.05 ns | +0.087 ns; flat +0.087 ns |
| Die area | at most 6,927,800 um2 | 6,927,735 um2 |
| Words dropped, 256-cycle stall and resume | at most 0 | 0 |
| Latencies | at most 8 and 12 cycles | 7, 10 |
| Return stream | 17 Gb/s | 17.07 Gb/s |
| MBIST, 16 macros, on the final netlist | under 20,000 cycles, each stuck bit flags its own macro | 10,257 cycles; 16 of 16 |
| Static IR drop | 1.5% per level, 3% total | 0.133% (1.60 mV); share 0.215% |
| Power, workload | | 64.79 mW |
| Mutants caught (all, control) | sign-off bar 26 of 30, 14 of 20 | 29 of 30, 19 of 20 |
| Global route | no overflow | 0 edges over |

### Decorah-TMU-2P, 166 MHz grade (clk 6.0 ns)

| Target | Specification | Top `decorah_tmu_2p_166mhz` |
|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (31 checks of the whole run; release bars still running) |
| Setup, slow corner, 5% OCV | 6.0 ns, uncertainty 0.225 ns | +0.108 ns; flat +0.113 ns |
| Hold, slow and fast | uncertainty 0.05 ns | +0.087 ns; flat +0.087 ns |
| Die area | at most 6,927,800 um2 | 6,927,735 um2 (the same layout) |
| Words dropped, 256-cycle stall and resume | at most 0 | 0 |
| Latencies | 7 and 10 exactly | 7, 10 |
| Return stream | at least 21.25 Gb/s | 21.33 Gb/s |
| MBIST, 16 macros, on the final netlist | under 20,000 cycles, each stuck bit flags its own macro | 10,257 cycles; 16 of 16 |
| Static IR drop | 1.5% per level, 3% total | 0.165% (1.98 mV); share 0.268% |
| Power, workload | | 78.88 mW |
| Mutants caught (all, control) | sign-off bar 26 of 30, 14 of 20 | 29 of 30, 19 of 20 |

The base top's flat setup at 7.5 ns is a reset path: flat timing holds
`rst_n` from the top's pin to a partition's reset synchronizers to the
top's 3.5 ns share, which the top's own check spends only up to the
partition pin (run rel10's flat timing summary gives it per boundary). The
base's flat hold is the fast corner's `mbist_done` to `scan_out[5]` path.

## Status

Release 2.2.1 is signed off: `make signoff` and `make signoff-2p` gave
SIGNOFF PASS on all six configurations with every own script passing (run
rel10). Three of the six release bars and both tops' hand-off cases have
passed; the base top's bar at 6.0 ns and the derivative's two had not
finished when this landed. Closed in this release: the sign-off DRC of
every level checks the space beside wide lines on Metal1 to Metal5 and
TopMetal2 (M1.e, M1.f, Mn.e, Mn.f, TM2.bR) with the project's deck, which
marks nothing on any of the three layouts, the tops' TopMetal2 straps keep
TM2.bR, and the bench's `ring` run reads a register and its unmapped
neighbour for each of the 16 address bits on every node, which catches a
lost held-address bit (design review, faults given outside the draw).

Open:

- Mutant 19 (`taken_5` left out of a partition's pipeline enable) survives
  the bench and the clock gating check: it differs only after a one-word
  capture run, which the interface cannot produce (run dv04).
- Survivors 9 of the partition (`capture_port` without reset) and control
  109 and 110 of the tops (`!acknowledge` held at 1 in the ring node's
  `core_load`) are equivalent at every port and ring register; the design
  review gives the reasoning (mutant survivors).
- The return buffer of the base cannot sustain the full rate in and out
  once words are buffered (design review R1, a listed miss): 2,071 words
  dropped in the stall-and-resume run (a 256-cycle stall, then at least
  4,096 cycles of capture) and 387 when a 40-cycle stall falls inside 900
  cycles of capture, each counted and marked. The derivative removes it.
- The base top's global route ends 3 tracks over on Metal2 (7 gcell edges
  over the adjusted capacity after repair, all with free tracks); detailed
  routing is clean.
- The MBIST stuck-bit test forces one stuck bit a macro; no other fault kind.
- The bench's histogram restart check cannot pass at 4.375 ns or less.
- On final parasitics the base top's registers lead the partitions' by
  0.102 ns at the slow corner; the clock step balances them within 0.05 ns
  on estimated wires only, and every timing check passes.
- Two cases of the reset repair rest on reasoning alone (design review,
  channel repairs): a fall of `rst_n` within the first edge's setup time,
  which a zero-delay run cannot show, and the top's return buffer, whose
  pins can still change between edges at a reset while its words are
  discarded.
- The kit's M1.e, M1.f, Mn.e, Mn.f and TM2.bR, as its deck writes them and
  KLayout 0.30 runs them, miss two lines that are both wider than the
  rule's width; a wide line beside a narrow one is marked. The project's
  deck `signoff/rules/wide_space.drc`, which the sign-off command's DRC
  runs at every level (`own/wide_space`), checks these rules in full, and
  `make test-drc-rules` holds it to 77 small cases.
- The case tallies of the project's check tests repeat one loop shape in
  four scripts, and the two SRAM model files share an eight-line pin
  record.
- `signoff/pending` is empty.

## Releases

| Release | Commit | Tag | What it is |
|---|---|---|---|
| 1.0 | 868560c | `v1.0` | first signed-off release |
| 1.0.1 | 8731d3b | `v1.0.1` | 1.0 with the MBIST stuck-bit run |
| 1.1 | 4c9be81 | `v1.1` | 1.0.1 with ECO 1 on the routed top |
| 2.0 | 31b9696 | `v2.0` | the 166 MHz grade, the same layouts also the 133 MHz part (run rel06) |
| 2.1 | 871e2eb | `v2.1` | 2.0's base with the bench's new cases, and the two-port derivative Decorah-TMU-2P, six configurations (run rel07) |
| 2.2 | a9d2c80 | `v2.2` | the channel partition's three repairs (MBIST-mode accesses, CTRL during a clear, reset at a macro write), all three levels laid out again, six configurations (run rel08; the tag adds the recorded figures, the documents and two test fixes) |
| 2.2.1 | 82e3ba0 | not yet | 2.2 with the tops' TopMetal2 straps at 4.8 um for the kit's TM2.bR, the project's deck for the space beside wide lines (M1.e, M1.f, Mn.e, Mn.f, TM2.bR) and the ring run's address-bit reads, six configurations (run rel10; the tag waits for the release bars that were still running) |

A release is rebuilt from its own checkout with `make release RUN=name`
(1.1's `make eco1` builds its ECO top alone). The scripts and patches of
ECO 1 are also kept in `eco/release_1_1/`, at the paths they had, outside
the build and CI; they run at commit 4c9be81 (tag `v1.1`). The specification's locked
limits gained the two grade limits files after release 1.1, so a checkout
of 1.1 or earlier fails `signoff lock` until those two files are copied into
its `signoff/` from the main line; its own configurations do not read them.
Release 1.1's documents are at commit edcabc0.

## Use

The test command, which CI runs (`.ci/run`):

    make ci

It runs five jobs side by side on 15 threads: the bench with coverage and
mutants of the partition, of the top and of the derivative's top through
the sign-off command; the lock, design and bench checks of all three levels
at 6.0 ns; and the layout steps (the partition through global placement with
its checks, equivalence of that netlist with the RTL and a test of it on a
mutant, both tops through placement with the equivalence of their
synthesized netlists, the early sign-off of all three levels, the floorplan
checks, the tests of those checks, the SRAM models' own test, the MBIST
record's cases, the pipeline clock gating check with its mutant test and
the wide-line space deck's cases). Each job
logs to its own file in `build/ci/`, and CI prints the end of each log with
the job's verdict.

Other targets:

| target | what it does |
|---|---|
| `make place LEVEL=tmu_channel` (or `decorah_tmu`, `decorah_tmu_2p`) | synthesis to detailed placement; later stages `cts`, `grt`, `route`, `eco`, `final`, `gds`, `views` |
| `make signoff` | rebuilds both base levels from the committed files to GDS, runs the sign-off command on all four base configurations and the project's own scripts, with the base top's equivalence to release 2.1 (`SIGNOFF_RECORD=1` writes the figures into `runs/signoff.csv`) |
| `make signoff-2p` | after `make signoff`: builds the derivative's top, runs the sign-off command on `decorah_tmu_2p` and `decorah_tmu_2p_166mhz` and the derivative's own scripts (`SIGNOFF_RECORD=1` writes the figures into `runs/signoff.csv`) |
| `make base-equiv` | proves the base top's own RTL (the partition boxed) equivalent to release 2.1's; the partition changed in release 2.2 |
| `make release RUN=name RELEASE=x.y` | `make signoff` and `make signoff-2p`, the release bars of all six configurations, both tops' hand-offs with their tests and the worst paths |
| `make handoff` | the hand-off views of the partition and the base top (GDS, DEF, LEF, Liberty, netlist, SPEF, SDC, pin order, flat timing reports, sign-off reports, pictures), in `build/handoff/`; `HANDOFF_TOP=decorah_tmu_2p` writes the derivative's into `build/handoff_2p/` |
| `make mbist-lines MBIST_RUN=build/signoff/... MBIST_MACROS=14` | the clean MBIST run's and each macro's stuck-bit lines from a whole sign-off run's final-netlist simulations, in `build/mbist_lines/` |
| `signoff run signoff/decorah_tmu_166mhz.toml --only ... --out ...` | the same layouts judged at the 166 MHz grade (also `tmu_channel_166mhz`) |
| `make path-classes LEVEL=... PATHS_CLK_NS=6.0 PATHS_RUN=...` | every endpoint of a sign-off run below a slack bound, sorted by path class |
| `make bench-sweep` | the bench at 7.5 and 6.0 ns and six ring phases each |
| `make scan-shift LEVEL=...`, `make reset-x`, `make flat-timing`, `make check-floorplan LEVEL=...` | the project's own checks (`RESET_DESIGN=decorah_tmu_2p make reset-x` simulates the derivative's netlist, `SIGNOFF_CLK_NS=6.0 make flat-timing` times at 6.0 ns) |
| `make test-checks`, `make test-sram-models` | the floorplan checks on bad inputs (`CHECK_TEST_LEVELS` limits the levels), and the SRAM models' own test with the collision rule |
| `make clock-gating` | the pipeline clock of every partition against the gating rule during four bench tests of each top (`CLOCK_GATING_TOP` picks one), in `build/clock_gating/` |
| `make test-clock-gating` | the same check on a copy of the partition whose pipeline clock never stops, which it must fail |
| `make test-drc-rules` | the project's deck for the space beside wide lines on 77 small cases, seven for each of its eleven rules, 33 of which must be marked (`DRC_RULES_DECK` runs them on another copy of the deck) |

`build/` holds every result and is never committed; a stage is redone when
the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
the team's synthesis, layout, simulation and equivalence tools, and
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and KLayout with the IHP
SG13G2 kit. Which tool runs each step, and their versions, are in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the design specification (pipeline, memories, clocks, resets, floorplan, budgets, MBIST, the 166 MHz grade, the Decorah-TMU-2P derivative)
- [doc/interface.rst](doc/interface.rst): ports, formats, ring protocol, registers, collisions and resets, and the derivative's differences
- [doc/budgets.rst](doc/budgets.rst): the partition's port budgets at 7.5 and 6.0 ns
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): integration notes (release 2.2.1, both tops)
- [runs/](runs/): the run table and a record of each run that decided something

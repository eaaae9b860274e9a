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

![Routed top level, release 1.1](doc/images/decorah_tmu_eco1.png)

ECO 1's 24 cells (green) among the released top's cells, 10 um around them,
drawn by `make eco1-picture` from the ECO's final DEF:

![ECO 1 cells](doc/images/decorah_tmu_eco1_cells.png)

## Targets and results

Release 1.1 is commit 4c9be81 (tag `v1.1`). It is release 1.0.1 (commit
8731d3b, tag `v1.0.1`) with one functional ECO on the routed top:
`mbist_fail` now rises four cycles after the first failing compare of an
MBIST run, where it rose with `mbist_done` in 1.0.1 (specification, ECO 1).
The released RTL and bench are unchanged; the ECO's RTL and bench changes
are patches in `eco/eco1/`, and its layout is a script on the 1.0.1 top's
final database, which `make` rebuilds byte for byte. The partitions are
untouched. Figures are from the release run rel05 (see
[runs/rel05_release.rst](runs/rel05_release.rst)): one uninterrupted
`make release` from a clean checkout with an empty build, which rebuilt both
levels and the ECO to GDS, ran the sign-off command on the partition, the
1.0.1 top and the ECO, every own script, the release bars of all three and
the hand-off. The SRAM figures rest on the kit's Liberty views.

| Target | Specification | Partition `tmu_channel` | Top `decorah_tmu` 1.0.1 | Top release 1.1 (`decorah_tmu-eco1`) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** (30 checks, and `--release`) | **SIGNOFF PASS** (31 checks, and `--release`) | **SIGNOFF PASS** (33 checks, and `--release`) |
| Core clock, slow corner 1.08 V 125 C, 5% OCV | 7.5 ns, setup uncertainty 0.225 ns | setup slack +1.091 ns, TNS 0 | +0.703 ns, TNS 0; flat across both levels +0.649 ns | +0.702 ns, TNS 0; flat +0.649 ns |
| Hold, slow and fast corners | uncertainty 0.05 ns | +0.123 ns | +0.103 ns; flat +0.051 ns | +0.103 ns; flat +0.052 ns |
| Ring clock and scan shift | 25 MHz, ring 16 ns each way | met in all modes | met in all modes | met in all modes |
| Modes | func, shift, mbist at slow and fast | all met | all met; flat: all met | all met; flat: all met |
| Sample word to fail flag | at most 8 cycles | 7 (bench `latency`) | | |
| Sample word to return word | at most 12 cycles | | 10 (bench `latency`) | 10 |
| Return stream | 17 Gb/s | | 17.07 Gb/s (bench `workload`) | 17.07 Gb/s |
| Backpressure | 256 cycles | | 256 cycles, no loss (bench `backpressure`) | 256 cycles, no loss |
| MBIST over the ring, final netlist | under 20,000 cycles, every macro passes | | 10,257 cycles (MBIST_CYCLES 10,248), MBIST_FAIL 0000 | the same |
| Stuck bit in one macro's model | only that macro flagged | | each of the 14 macros forced in turn: MBIST_FAIL holds its bit alone | the same |
| `mbist_fail` after the first failing compare | a fixed number of cycles (ECO 1) | | with `mbist_done` only | 4 cycles after the compare, 6 after the faulty read, for each of the 14 macros in every start state; low in clean runs and across resets (bench `mbist_stuck`, `mbist`, on the RTL and both netlists) |
| ECO size and frozen layout | ECO targets (specification, ECO 1) | untouched (final DEF as 1.0.1) | | 24 cells added, 7 removed, none moved or resized, 72 nets routed again; ports, pins, outline, clock tree and placement kept |
| Utilization at the floorplan | 52% | 51.5% (floorplan check) | | |
| Die area (outline goal) | at most 1,137,300 and 6,125,300 um2 | 1,137,295 um2 | 6,125,266 um2 | 6,125,266 um2 |
| Channels between partitions | at most 40 um | | 39.84 um | as 1.0.1 |
| Static IR drop per rail | 3%, shared 1.5% per level | 0.078% | 0.090% | 0.090% |
| Scan chains | 6 per level, within 10% | 512 to 513 flops | 225 to 226 flops | as 1.0.1 (the two new registers are not on a chain) |
| Cells (estimate) | 15,000 per partition, about 5,000 top (specification, Size) | 14,802 synthesized | 4,949 synthesized; 59,839 over all levels | 4,982 synthesized |
| Routing layers | partition M1 to M5, grid M5 and TopMetal1; top adds TopMetal2 | as specified | as specified | as specified |
| DRC, LVS, antennas | clean | clean | clean | clean |
| Power, workload | | 14.4 mW | 65.1 mW | 65.1 mW |
| Clock skew at registers | | 0.263 ns | 0.194 ns | 0.194 ns |

## Status

Release 1.1 is signed off: run rel05 gives SIGNOFF PASS on the partition,
the 1.0.1 top and the ECO, in the whole runs and with the release bars, and
every own script passes (scan shift of all 36 chains of 1.0.1 and the 30
that the ECO's top ports reach, the four-state reset check on both tops,
floorplan and scan targets, flat timing and IR share of both tops,
equivalence and the tests of these checks). Both levels' final DEFs equal
rel04's byte for byte. What stands open:

- The return buffer cannot sustain the full rate in and out once words are
  buffered: two single-port 64-bit SRAMs move one 128-bit word a cycle. This
  is a listed miss of the design (see the design review); after a stall with
  capture continuing the bench measures 387 dropped words, each counted and
  marked by a gap word.
- The partition's global route ends one track over on one gcell edge, in the
  fall bank's east halo; five attempts did not remove it (run pd16), and
  detailed routing is clean.
- The MBIST stuck-bit test forces one stuck bit a macro; other memory fault
  kinds are not injected into the SRAM models.
- The ECO's two new registers are not on a scan chain, and the ECO was not
  checked with the team's equivalence tool (the sign-off command's equiv
  and rtl proofs cover it); see [runs/eco1_mbist_fail.rst](runs/eco1_mbist_fail.rst).

The RTL is frozen at commit cba040e (see the specification, RTL freeze), and
from release 1.0.1 on `rtl/` and `tb/` stay as released; changes go in as
ECO patches.

## Use

The test command, which CI runs (`.ci/run`):

    make ci

It runs four jobs side by side on 16 threads: the bench with coverage and
mutants of each level through the sign-off command, the ECO's lock, design
and bench checks on the patched copy of the RTL and bench, and the layout
steps (the partition through global placement with its checks, equivalence
of that netlist and of the top's synthesized netlist with the RTL, the
early sign-off of both levels, and the project's floorplan and scan
checks). Each job logs to its own file in `build/ci/`, and CI prints the end
of each log with the job's verdict.

Other targets:

| target | what it does |
|---|---|
| `make place LEVEL=tmu_channel` (or `decorah_tmu`) | synthesis to detailed placement; later stages `cts`, `grt`, `route`, `eco`, `final`, `gds`, `views` |
| `make eco1` | the 1.0.1 top, then ECO 1 on its final database (`LEVEL=decorah_tmu_eco1`: the patched copy from `make eco1-src`, its synthesis and the ECO stage) to GDS and views |
| `make signoff` | rebuilds both levels and the ECO from the committed files to GDS, runs the sign-off command on the partition, the 1.0.1 top and the ECO, and the project's own scripts |
| `make release RUN=name` | `make signoff`, the release bars of all three, the hand-off with its tests and the worst paths |
| `make handoff` | the hand-off views of release 1.1, the partition and the ECO's top (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, flat timing reports), in `build/handoff/` |
| `make scan-shift LEVEL=...`, `make reset-x`, `make flat-timing`, `make check-floorplan LEVEL=...` | the project's own checks |
| `make eco1-reset-x`, `make eco1-flat-timing`, `make eco1-ir-share` | the same checks on the ECO's RTL and layout |

`build/` holds every result and is never committed; a stage is redone when
the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
the team's synthesis, layout, simulation and equivalence tools, and
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and KLayout with the IHP
SG13G2 kit. Which tool runs each step, and their versions, are in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the design specification (pipeline, memories, clocks, floorplan, budgets, ECO 1)
- [doc/interface.rst](doc/interface.rst): ports, formats, ring protocol, registers, collisions and resets
- [doc/budgets.rst](doc/budgets.rst): the partition's port budgets
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/](runs/): the run table and a record of each run that decided something

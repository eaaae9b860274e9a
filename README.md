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

Figures are from the whole sign-off runs recorded in [runs/](runs/runs.csv)
(partition pd15s on commit 2e293df, top td07 on commit e8edd80), the
testbench on the RTL, and the project's own scripts. The SRAM figures rest
on the kit's Liberty views.

| Target | Specification | Partition | Top |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV | 7.5 ns, setup uncertainty 0.225 ns | setup slack +1.091 ns, TNS 0 | +0.703 ns, TNS 0; flat across both levels +0.469 ns |
| Hold, fast corner | uncertainty 0.05 ns | +0.123 ns | +0.103 ns; flat +0.079 ns |
| Ring clock | 25 MHz, 16 ns each way | met (all modes) | met |
| Modes | func, shift, mbist at slow and fast | all met | all met |
| Sample word to fail flag | at most 8 cycles | 7 (bench `latency`) | |
| Sample word to return word | at most 12 cycles | | 10 (bench `latency`) |
| Return stream | 17 Gb/s | | 17.07 Gb/s (bench `workload`) |
| Backpressure | 256 cycles without loss | | 256 (bench `backpressure`) |
| MBIST run | under 20,000 cycles, final netlist | | 10,257 cycles on the RTL; open on the netlist |
| Stuck bit flags only its macro | final netlist | partition netlist: pass | RTL: pass; open on the netlist |
| Utilization at the floorplan | 52% | 51.5% (floorplan check) | |
| Channels between partitions | at most 40 um | | 39.84 um |
| Static IR drop | 3% per rail, shared 1.5% per level | 0.074% | open (no netlist activity) |
| Scan | 6 chains per level, within 10% | 512 to 513 flops | 226 each |
| Cells (estimate) | 15,000 per partition, 12,000 top | 14,846 synthesized | 4,949 synthesized |
| DRC, LVS | clean | clean | clean |
| Power (workload) | | 14.2 mW | open |


## Status

The design is **not signed off**. The partition's and the top's layout,
timing, DRC, LVS, equivalence and crossing checks pass, and the testbench
passes all twelve runs on the RTL. What stays open is listed with its
figure and cause in [signoff/pending](signoff/pending):

- The top's netlist simulations (and therefore the MBIST run on the final
  netlist, power and IR drop at the top) and its mutant score: every ring
  access fails in the flattened zero-delay simulation of the top, while the
  RTL passes.
- The return buffer cannot sustain the full rate once words are buffered:
  two single-port 64-bit SRAMs move one 128-bit word a cycle, in or out. This
  is a listed miss of the design (see the design review); the bench measures
  its effect (`words_dropped_after_stall`).
- The top's own logic is about 5,000 cells against the estimate of 12,000.
  Nothing was added to reach the estimate.
- The locked cell limits are twice the requirements' estimates.


## Use

The test command, which CI runs (`.ci/run`):

    make ci

It runs the bench with mutants at both levels through the sign-off command,
the partition through global placement with its checks, equivalence of that
netlist and of the top's synthesized netlist with the RTL, the early
sign-off of both levels, and the project's floorplan and scan checks.

Other targets:

| target | what it does |
|---|---|
| `make place LEVEL=tmu_channel` (or `decorah_tmu`) | synthesis to detailed placement; later stages `cts`, `grt`, `route`, `eco`, `final`, `gds`, `views` |
| `make signoff` | rebuilds both levels from the committed files to GDS, runs the sign-off command on the partition and then the top, and the project's own scripts |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, flat timing reports) in `build/handoff/` |
| `make scan-shift LEVEL=...`, `make reset-x`, `make flat-timing`, `make check-floorplan LEVEL=...` | the project's own checks |

`build/` holds every result and is never committed; a stage is redone when
the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
the team's synthesis, layout, simulation and equivalence tools, and
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and KLayout with the IHP
SG13G2 kit. Which tool runs each step, and their versions, are in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the design specification (pipeline, memories, clocks, floorplan, budgets)
- [doc/interface.rst](doc/interface.rst): ports, formats, ring protocol, registers, collisions and resets
- [doc/budgets.rst](doc/budgets.rst): the partition's port budgets
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/](runs/): the run table and a record of each run that decided something

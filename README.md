# Firn-CAE

Firn-CAE is the DPU's port counter aggregation engine. Eight port partitions
each count the events of one host or network port (an 11-bit counter ID and
a 14-bit byte length, at most one event every two cycles) in 32-bit partials,
and a drain sweep ships the partials as deltas to a merge spine. The spine
sums deltas for the same counter, steers them to the partition that owns the
counter's 120-bit unified total, and closes epochs once every port has landed
them. Software reads totals and status through a 32-bit register port. The
design is built on ASAP7 at 1.41 GHz (709 ps) in two levels: one hardened
partition, `firn_part`, placed eight times, and the top, `firn_top`, which
holds the spine flat around them. It carries 96 SRAMs with test collars,
memory BIST and scan.

<img src="runs/img/firn_top_final.png" alt="firn_top layout" width="180">

The specification is [doc/interface.rst](doc/interface.rst) (ports,
registers and behaviour) and [doc/plan.rst](doc/plan.rst) (structure,
floorplan, clocking and the derivation of sizes and margins). The design
review record is [doc/design_review.rst](doc/design_review.rst), and
[doc/integration.rst](doc/integration.rst) has the notes for chip
integration and the test access note.

## Status

**Release 1.1 is an engineering change on the signed-off release 1.0
(commit 18ed51e).** It fixes three faults that a functional review of 1.0
found (review cases F1 to F3): the partition's `dirty` flag dropped while
its sweep still had rows to clear, a CONTROL write of 3 lost its epoch
request under the BIST run that it started, and the partition's clock
request left out applies and register reads. The 1.0 RTL, benches and
scripts stay as they are, and `make` still builds the 1.0 databases; the
RTL and bench changes are patches in `eco/`, and each level's ECO script
adds a few gates to its routed 1.0 database (8 in the partition, 4 in the
top) with no 1.0 cell moved or removed, and the pins, pin order, clock
trees, grid and outline kept. The plan's Release 1.1 section describes it.

**Release 1.1 is commit 3f0717d** (run r18). One `make signoff` from a
clean checkout of that commit gave SIGNOFF PASS at both ECO configurations,
`firn_part_eco` and `firn_top_eco`, with our own checks passing on the ECO
databases, and `signoff run --release` then passed on both in the same
build. `signoff/pending` is empty. Other draws of DRC windows and mutants
(seeds 2 and 3, runs r16 and r18) found no DRC marker, and every draw is
over its mutant bars; the survivors left have no effect that the interface
defines at the ports. Runs r16 and r17 judged earlier commits, and the
bench gained checks after each.

`make signoff_1_0` still judges release 1.0 with its own configurations;
run r13 last did so (SIGNOFF PASS at both levels, and r14 with `--release`).

What stays open is stated here plainly. The DRC deck samples windows (36 of
the partition's 104, 244 of the top's 1,219; every draw held the windows
with the new cells). The memories have typical-only timing views and
estimated power, so the SRAM slack and all power figures are estimates, and
sign-off adds the specification's memory estimates to the memories' own
Liberty power, which the top's IR drop (1.76% of its 2% share) carries.
Our own proof of the top's ECO netlist ends undecided, so CI proves that
level with sign-off's `equiv` and `rtl` checks (tools/README.rst). The
bench fails its total reads when `test_mbist` is held high from the start,
which the interface declares invalid (run r12). The developer benches of the
partition, the spine and the memory units run under `make unit_benches` on
release 1.1's sources, in CI and in `make signoff`. In release 1.0's tree
two of their scripts do not build and the partition bench fails its `bist`
test, a bench fault that run r18 explains and that release 1.1's benches
fix. Mutant survivors whose effect the interface does not define at the
ports are listed in runs r16 and r18. Release 1.0's hand-off views were read back by the timer and by OpenROAD
(run r14); release 1.1's were not read back (run r18), and no view was used
in a chip-level flow.

`make handoff` writes the hand-off views of release 1.1 from the ECO
databases into one folder under the build folder: the top's GDS, LEF
abstract and timing models at SS, TT and FF, both levels' netlists, SPEF,
mode constraints and pin order, and the partition's port budgets. Its LEF
abstracts and pin orders equal release 1.0's byte for byte. The integration
notes describe the views and hold the test access note.

## Targets

Each figure names the run that gave it and that run's commit. Figures of
release 1.1 come from run r18 (commit 3f0717d) and are those of the ECO
databases; they equal those of runs r16 and r17. Memory paths and memory
power rest on the kit's typical-only macro views and on our power
estimates, so those figures are estimates.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, every mode and corner, partition | 709 ps | setup +42.4 ps at SS, hold +15.2 ps at FF (sign-off) | r18, 3f0717d |
| core clock, every mode and corner, top | 709 ps | setup +30.1 ps at SS, hold +13.7 ps at FF (sign-off, partitions by their views) | r18, 3f0717d |
| flat timing across both levels, every mode | no negative slack | setup +24.0 ps at SS, hold +13.8 ps at FF | r18, 3f0717d |
| functional SRAM paths with collars, setup at SS | at least 35 ps | 35.9 ps, bank 6 read data to its write data (estimate) | r18, 3f0717d |
| epoch time at full rate, uniform IDs | at most 2,000 cycles | 653 cycles | r18, 3f0717d |
| delta latency, lane output to write | at most 13 cycles | 11 cycles, awake and sleeping shard | r18, 3f0717d |
| March test of all 96 macros | at most 20,000 cycles | 5,131 cycles on the RTL and both routed netlists, faults found in every macro position | r18, 3f0717d |
| standard-cell idle power against full load | at most 15% | 11.5% (10.48 of 91.47 mW at TT) | r18, 3f0717d |
| static IR drop, partition share | at most 1% | 0.55% | r18, 3f0717d |
| static IR drop, top share | at most 2% | 1.76%, fed at the bumps, each partition at 87.2 mW | r18, 3f0717d |
| SLVT share of cells | at most 32% | partition 20.8%, top 18.5% | r18, 3f0717d |
| partition utilization, aspect | 62%, 1:1.6 | 62.9% placed; 79.5 x 125.3 um, 1:1.58 | r18, 3f0717d |
| outline | partition at most 10,000 um2, top at most 118,000 um2 | 9,958 um2 and 117,424 um2 | r18, 3f0717d |
| mirrored pairs, channels | four pairs, at most 12 um | left column MY, right R0; 4.3 um channels | r13, cda67f5 (unchanged by the ECO) |
| routing layers | partition M1-M6, top to M7, M8-M9 power | as required (sign-off routing check) | r18, 3f0717d |
| scan chains | at most 800 flops, inside a level | 8 of at most 314 per partition, 80 ports of the top with 16 spine chains of at most 690; the ECO adds no flop | r18, 3f0717d |
| size | about 270,000 cells as placed | 159,295 standard cells as placed (8 x 13,787 + 48,999), taps and fill apart; planned size corrected to about 160,000 in the plan | r18, 3f0717d |
| ECO size, partition and top | a small local change | 8 and 4 cells added, none moved or removed; 22 and 11 nets rerouted | r18, 3f0717d |
| mutants, all and control | at least 85% and 70% | default draw: top 29 of 30 and 19 of 20, partition 29 of 30 and 19 of 20; seeds 2 and 3 at least 27 of 30 and 16 of 20 | r18, 3f0717d |
| coverage, lines and branches | at least 90% | top 99.4% and 99.3%, partition 98.9% and 98.8% | r18, 3f0717d |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at `firn_part_eco` and `firn_top_eco` (make signoff and `--release`), own checks pass | r18, 3f0717d |

## Building

```
make part         # partition: synthesis to GDS, abstract and timing views
make top          # top, after the partition
make ci           # the test command: function checks, flow, ECO, equivalence, early sign-off
make eco          # release 1.1: the patched sources, and the ECO of both levels on the 1.0 databases
make signoff      # release 1.1 from a clean build: the sign-off command on both ECO levels and our own checks
make signoff_1_0  # release 1.0 as signed off: its configurations and our own checks on the 1.0 databases
make own_checks   # flat timing, four-state reset check, scan shift, BIST on the netlists, SLVT share, SRAM slack, idle power
make unit_benches CHECK_SRC=build/eco/src/   # the developer benches on release 1.1's sources
make handoff      # every hand-off view of release 1.1, in build/handoff
```

`BUILD=DIR` puts the results in a folder of your own; the default is
`build/`. A stage is redone when the content of its inputs changes.

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, configured in `signoff/` for each level (`firn_part.toml`,
`firn_top.toml` for release 1.0, `firn_part_eco.toml` and `firn_top_eco.toml`
for release 1.1, the specification's limits in `*.limits.toml`). Only
`SIGNOFF PASS` is signed off. Open items stand in `signoff/pending` with
their figures. The synthesis, layout, simulation and equivalence tools and
how each step calls them are described in [tools/README.rst](tools/README.rst).
The layout flow is in `flow/` (OpenROAD Tcl), the constraints by level and
mode in `constraints/`, the ECO of release 1.1 in `eco/` (the patches and
each level's edits) and `flow/eco/`, the RTL in `rtl/`, the reference model
in `model/` and the testbench in `tb/`. Runs that decided something are recorded in
[runs/](runs/runs.rst).

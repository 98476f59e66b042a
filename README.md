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

**Release 1.0 is commit 18ed51e, signed off at both levels.** Its
`signoff run --release` gave SIGNOFF PASS at `firn_part` (29 checks) and at
`firn_top` (30 checks), recorded in [runs/r14_release.rst](runs/r14_release.rst).

Both levels are laid out and routed at full size, with GDS, and judged by
the sign-off command in every mode (`func`, `shift`, `bist`) at the slow,
typical and fast corners. One `make signoff` from a clean checkout of
commit cda67f5 (run r13) gave SIGNOFF PASS at `firn_part` and SIGNOFF PASS at
`firn_top`, with our own checks passing. `signoff/pending` is empty.

The closure work since r08 is recorded in runs/: the top's DRC classes traced
to two via arrays of the power grids and fixed there (r09), the power
figures of sign-off and of our idle-power check set side by side (r10), the
mutants that the bench now catches (r11), and the March test on the routed
netlists (r12). The RTL was frozen at 4c1cfb6 and changed once after, at
d0224fc, for review cases C2 and C4 (see the review record).

What stays open is listed in the run records and stated here plainly. The
DRC deck samples windows (36 of the partition's 104, 244 of the top's
1,219), and other seeds were not run. The memories have typical-only timing
views and estimated power, so the SRAM slack and all power figures are
estimates, and sign-off adds the specification's memory estimates to the
memories' own Liberty power, which the top's IR drop (1.76% of its 2%
share) carries. The bench fails its total reads when `test_mbist` is held
high from the start, which the interface now declares invalid (run r12).
The hand-off views were read back by our tools but not used in a chip-level
flow.

`make handoff` writes the hand-off views of both levels into one folder
under the build folder: the top's GDS, LEF abstract and timing models at SS,
TT and FF, both levels' netlists, SPEF, mode constraints and pin order, and
the partition's port budgets. The integration notes describe them and hold
the test access note.

## Targets

Each figure names the run that gave it and that run's commit. Memory paths
and memory power rest on the kit's typical-only macro views and on our
power estimates, so those figures are estimates.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, every mode and corner, partition | 709 ps | setup +42.4 ps at SS, hold +15.2 ps at FF (sign-off) | r13, cda67f5 |
| core clock, every mode and corner, top | 709 ps | setup +30.1 ps at SS, hold +13.7 ps at FF (sign-off, partitions by their views) | r13, cda67f5 |
| flat timing across both levels, every mode | no negative slack | setup +24.0 ps at SS, hold +13.8 ps at FF | r13, cda67f5 |
| functional SRAM paths with collars, setup at SS | at least 35 ps | 35.9 ps, bank 6 read data to its write data (estimate) | r13, cda67f5 |
| epoch time at full rate, uniform IDs | at most 2,000 cycles | 653 cycles | r13, cda67f5 |
| delta latency, lane output to write | at most 13 cycles | 11 cycles, awake and sleeping shard | r13, cda67f5 |
| March test of all 96 macros | at most 20,000 cycles | 5,131 cycles on the RTL and both routed netlists, faults found in every macro position | r12, f38a08c; r13, cda67f5 |
| standard-cell idle power against full load | at most 15% | 11.5% (10.48 of 91.45 mW at TT, 99.7% and 98.7% of pins annotated) | r10, f38a08c; r13, cda67f5 |
| static IR drop, partition share | at most 1% | 0.55% (VDD), 0.48% (VSS) | r13, cda67f5 |
| static IR drop, top share | at most 2% | 1.74% (VDD), 1.76% (VSS), fed at the bumps, each partition at 87.2 mW | r13, cda67f5 |
| SLVT share of cells | at most 32% | partition 20.8%, top 18.5% | r13, cda67f5 |
| partition utilization, aspect | 62%, 1:1.6 | 62.8% placed; 79.5 x 125.3 um, 1:1.58 | r13, cda67f5 |
| outline | partition at most 10,000 um2, top at most 118,000 um2 | 9,958 um2 and 117,424 um2 | r13, cda67f5 |
| mirrored pairs, channels | four pairs, at most 12 um | left column MY, right R0; 4.3 um channels | r13, cda67f5 |
| routing layers | partition M1-M6, top to M7, M8-M9 power | as required (sign-off routing check) | r13, cda67f5 |
| scan chains | at most 800 flops, inside a level | 8 of at most 314 per partition, 80 ports of the top with 16 spine chains of at most 690 | r13, cda67f5 |
| size | about 270,000 cells as placed | 159,227 standard cells as placed (8 x 13,779 + 48,995), taps and fill apart; planned size corrected to about 160,000 in the plan | r13, cda67f5 |
| mutants, all and control | at least 85% and 70% | top 30 of 30 and 19 of 20, partition 29 of 30 and 19 of 20 | r13, cda67f5 |
| coverage, lines and branches | at least 90% | top 99.4% and 99.3%, partition 98.9% and 98.8% | r13, cda67f5 |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at `firn_part` and `firn_top`, own checks pass | r13, cda67f5 |

## Building

```
make part          # partition: synthesis to GDS, abstract and timing views
make top           # top, after the partition
make ci            # the test command: function checks, flow, equivalence, early sign-off
make signoff       # every level from a clean build, the sign-off command and our own checks
make own_checks    # flat timing, four-state reset check, scan shift, BIST on the netlists, SLVT share, SRAM slack, idle power
make handoff       # every hand-off view of both levels, in build/handoff
```

`BUILD=DIR` puts the results in a folder of your own; the default is
`build/`. A stage is redone when the content of its inputs changes.

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, configured in `signoff/` for each level (`firn_part.toml`,
`firn_top.toml`, the specification's limits in `*.limits.toml`). Only
`SIGNOFF PASS` is signed off. Open items stand in `signoff/pending` with
their figures. The synthesis, layout, simulation and equivalence tools and
how each step calls them are described in [tools/README.rst](tools/README.rst).
The layout flow is in `flow/` (OpenROAD Tcl), the constraints by level and
mode in `constraints/`, the RTL in `rtl/`, the reference model in `model/`
and the testbench in `tb/`. Runs that decided something are recorded in
[runs/](runs/runs.rst).

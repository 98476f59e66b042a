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

<img src="runs/img/firn_top_spares.png" alt="firn_top layout, spare cells framed in red" width="180">

The specification is [doc/interface.rst](doc/interface.rst) (ports,
registers and behaviour) and [doc/plan.rst](doc/plan.rst) (structure,
floorplan, clocking and the derivation of sizes and margins). The design
review record is [doc/design_review.rst](doc/design_review.rst), and
[doc/integration.rst](doc/integration.rst) has the notes for chip
integration and the test access note.

## Status

**Release 2.0 is a base-layer respin of release 1.1.** Its sources are
release 1.1's, with the fixes of a functional review of release 1.1 (cases
G1 to G6 in the design review) in the RTL or stated in the interface, and
both levels are rebuilt from the RTL by the normal flow with release 1.1's
outline, macro places, power grid, clock structure, pins and pin order. Each
level carries groups of spare cells, gates, a scan flop and a tie cell, so
that the next fix can be made in metal alone (the plan's Spare cells
section). The RTL is frozen at commit ca07550.

**Release 2.0 is signed off** (run r20). One `make signoff` from a clean
checkout of commit c806361 gave SIGNOFF PASS at `firn_part` and at
`firn_top`, with every own check passing, and `signoff run --release` then
passed at both levels. Run r19's one miss, 328 ps of slew against 320 ps on
the test pin of partition 1's root clock gate, is mended by commit 81358fe,
which buffers the test pins of clock gates that stand far from their
scan-enable tree. The seeded DRC and mutant draws (seeds 2 and 3) passed
their bars at both levels. Later commits add a second bench of the
partition, which stalls its drain lanes; it counts for the partition's
mutants and coverage, and not at a release. `signoff/pending` is empty.

Releases 1.0 (commit 18ed51e, runs r13 and r14), 1.1 (commit 3f0717d, run
r18) and 2.0 (commit c806361, run r20) are rebuilt and judged from a
checkout of their commits, with the commands that the plan's Release
section gives: `make signoff`, then `signoff run` with `--release` on
`signoff/firn_part.toml` and `signoff/firn_top.toml` (1.0 and 2.0) or on
`signoff/firn_part_eco.toml` and `signoff/firn_top_eco.toml` (1.1).

What stays open is stated here plainly. The DRC deck samples windows (36 of
the partition's 104, 244 of the top's 1,219), so other seeds draw other
windows. The memories have typical-only timing views and estimated power,
so the SRAM slack and all power figures are estimates, and sign-off adds
the specification's memory estimates to the memories' own Liberty power,
which the top's IR drop carries. The bench fails its total reads when
`test_mbist` is held high from the start, which the interface declares
invalid (run r12). Mutant survivors whose effect the interface does not
define at the ports are listed in the run records. Of the four that run
r19's seeded draws left open, the partition's stall bench catches two and
run r20 explains the other two.
The 2.0 hand-off views were not read back into a chip-level flow.

`make handoff` writes the hand-off views of release 2.0 into one folder
under the build folder: the top's GDS, LEF abstract and timing models at
SS, TT and FF, both levels' netlists, SPEF, mode constraints and pin order,
and the partition's port budgets. The integration notes describe the views
and hold the test access note.

## Targets

Each figure names the run that gave it and that run's commit. Memory paths
and memory power rest on the kit's typical-only macro views and on our
power estimates, so those figures are estimates.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, every mode and corner, partition | 709 ps | setup +43.3 ps at SS, hold +13.5 ps at FF (sign-off) | r20, c806361 |
| core clock, every mode and corner, top | 709 ps | setup +24.0 ps at SS, hold +15.1 ps at FF (sign-off, partitions by their views) | r20, c806361 |
| flat timing across both levels, every mode | no negative slack | setup +19.2 ps at SS, hold +11.1 ps at FF (shift) | r20, c806361 |
| functional SRAM paths with collars, setup at SS | at least 35 ps | 41.4 ps (estimate) | r20, c806361 |
| epoch time at full rate, uniform IDs | at most 2,000 cycles | 653 cycles | r20, c806361 |
| delta latency, lane output to write | at most 13 cycles | 11 cycles, awake and sleeping shard | r20, c806361 |
| March test of all 96 macros | at most 20,000 cycles | 5,131 cycles on the RTL and both routed netlists, faults found in every macro position | r20, c806361 |
| standard-cell idle power against full load | at most 15% | 11.1% (10.19 of 91.63 mW at TT) | r20, c806361 |
| static IR drop, partition share | at most 1% | 0.63% | r20, c806361 |
| static IR drop, top share | at most 2% | 1.76%, fed at the bumps, each partition at 87.2 mW | r20, c806361 |
| SLVT share of cells | at most 32% | partition 24.0%, top 18.5% | r20, c806361 |
| partition utilization, aspect | 62%, 1:1.6 | 61.3% placed and 63.0% final for the functional cells (61.6% and 63.2% with spares); 79.5 x 125.3 um, 1:1.58 | r20, c806361 |
| outline | partition at most 10,000 um2, top at most 118,000 um2 | 9,958 um2 and 117,424 um2, as in release 1.1 | r20, c806361 |
| mirrored pairs, channels | four pairs, at most 12 um | left column MY, right R0; 4.3 um channels | r20, c806361 (floorplan check) |
| routing layers | partition M1-M6, top to M7, M8-M9 power | as required (sign-off routing check) | r20, c806361 |
| scan chains | at most 800 flops, inside a level | 8 of at most 316 per partition, 80 ports of the top with 16 spine chains of at most 693, spare flops included | r20, c806361 |
| spare cells | about 1%, at most 2% of each level's standard-cell area | partition 14 groups, 224 cells, 1.30%; top 34 groups, 544 cells, 0.83%; farthest register 36.6 and 40.9 um from a group | r20, c806361 |
| size | about 270,000 cells as placed | 162,387 standard cells as placed (8 x 14,119 + 49,435, spares included), taps and fill apart; planned size corrected to about 160,000 in the plan | r20, c806361 |
| hand-off abstract | drops in as release 1.1's | LEF abstracts and pin orders of both levels equal release 1.1's byte for byte | r20, c806361 |
| mutants, all and control | at least 85% and 70% | default draw: top 29 of 30 and 19 of 20, partition 29 of 30 and 19 of 20; seeds 2 and 3: top 28 of 30 and at least 16 of 20 (r19), partition with the stall bench 29 of 30 and 20 of 20, 30 of 30 and 20 of 20 (r20, bf0b1f8) | r20, c806361 |
| coverage, lines and branches | at least 90% | top 99.4% and 99.3%, partition 98.9% and 98.8% (99.3% and 99.2% with the stall bench, bf0b1f8) | r20, c806361 |
| sign-off | SIGNOFF PASS at every level | `firn_part` and `firn_top` PASS in make signoff and with `--release` | r20, c806361 |

## Building

```
make part         # partition: synthesis to GDS, abstract and timing views
make top          # top, after the partition
make ci           # the test command: function checks, flow, equivalence, early sign-off
make signoff      # both levels from a clean build: the sign-off command and our own checks
make own_checks   # flat timing, four-state reset check, scan shift, BIST on the netlists, SLVT share, SRAM slack, idle power, developer benches
make unit_benches # the developer benches of the partition, the spine and the memory units
make spare_pictures  # both layouts with their spare cells framed
make handoff      # every hand-off view, in build/handoff
```

`BUILD=DIR` puts the results in a folder of your own; the default is
`build/`. A stage is redone when the content of its inputs changes.

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, configured in `signoff/` for each level (`firn_part.toml`
and `firn_top.toml`, the specification's limits in `*.limits.toml`). Only
`SIGNOFF PASS` is signed off. Open items stand in `signoff/pending` with
their figures. The synthesis, layout, simulation and equivalence tools and
how each step calls them are described in [tools/README.rst](tools/README.rst).
The layout flow is in `flow/` (OpenROAD Tcl), the constraints by level and
mode in `constraints/`, the procedures for a change on a routed level in
`flow/eco/`, the RTL in `rtl/`, the reference model in `model/`, the
testbench in `tb/`, and a second bench of the partition alone, which
stalls its drain lanes, in `tests/part/`. Runs that decided something are
recorded in [runs/](runs/runs.rst).

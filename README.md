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

<img src="runs/img/firn_top_eco_spares.png" alt="firn_top layout of release 2.1, the used spare cells framed in red" width="180">

The specification is [doc/interface.rst](doc/interface.rst) (ports,
registers and behaviour) and [doc/plan.rst](doc/plan.rst) (structure,
floorplan, clocking and the derivation of sizes and margins). The design
review record is [doc/design_review.rst](doc/design_review.rst), and
[doc/integration.rst](doc/integration.rst) has the notes for chip
integration and the test access note.

## Status

**Release 2.1 is a metal-only change of release 2.0's top.** A functional
review of release 2.0 found one fault in the spine (case H1 in the design
review: a CONTROL write held by the memory clear after a core reset lost its
epoch request when a pin-started BIST run began as the clear ended) and two
behaviours that the interface did not state (H2, H3). Release 2.1 fixes H1
on the top's spare cells: two spare flops and six spare gates are wired into
the register port's logic on the routed 2.0 database, and no cell is added,
moved, removed or resized. H2 and H3 are stated in the interface. The 2.0
RTL, bench and scripts stay in the tree, and the change is `eco/rtl.patch`,
`eco/tb.patch` and the top's ECO stage (the plan's Release 2.1 section).
The partition is release 2.0's.

**Release 2.1 is signed off** (run r21). One `make signoff` from a clean
checkout of commit a835f77, on a new machine with an empty build folder,
gave SIGNOFF PASS at `firn_part` (28 passed) and at `firn_top_eco`
(30 passed), with every own check passing, and `signoff run --release`
then passed at `firn_part` (29 passed) and at `firn_top_eco` (31 passed). The change takes 8
spare cells (2 flops, 6 gates) and routes 18 nets (12 again, 6 new); sign-off's
goals of no cell added, removed, moved or resized hold. The seeded DRC and
mutant draws (seeds 2 and 3) passed their bars, and 7 of each draw's 244
windows hold a changed net. The top's LEF abstract and pin order equal
release 2.0's byte for byte. `signoff/pending` is empty.

Releases 1.0 (commit 18ed51e, runs r13 and r14), 1.1 (commit 3f0717d, run
r18), 2.0 (commit c806361, run r20) and 2.1 (commit a835f77, run r21; its sources are those of 5c974cb) are
rebuilt and judged from a checkout of their commits, with the commands that
the plan's Release section gives. In today's tree `make signoff` judges
release 2.1 (`signoff/firn_part.toml` and `signoff/firn_top_eco.toml`), and
`make signoff_2_0` judges release 2.0 (`signoff/firn_part.toml` and
`signoff/firn_top.toml`).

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
The hand-off views of releases 2.0 and 2.1 were not read back into a
chip-level flow. In release 2.1, sign-off's `rtl` check of the changed top
passes with 4 of 32,276 compare points (counters of `u_inflight`, outside
the change) resting on random simulation, not proof; our own proof of the
changed netlist against the patched RTL is complete. The change's test of
H1 covers writes at three edges of the memory clear (the first, a middle
and the last), not every edge. Flat setup at FF fell from +195.0 to +188.6
ps through `epoch_done`, since the register that sign-off's at_mean_arrival
procedure takes as the output budget's reference changed; why that pick moved
was not traced (run r21).

`make handoff` writes the hand-off views of release 2.1 into one folder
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
| core clock, every mode and corner, partition | 709 ps | setup +43.3 ps at SS, hold +13.5 ps at FF (sign-off) | r21, a835f77 |
| core clock, every mode and corner, top | 709 ps | setup +24.0 ps at SS, hold +15.1 ps at FF (sign-off, partitions by their views), as in release 2.0 | r21, a835f77 |
| flat timing across both levels, every mode | no negative slack | setup +19.2 ps at SS, hold +10.3 ps at FF (shift; 11.1 ps on release 2.0) | r21, a835f77 |
| functional SRAM paths with collars, setup at SS | at least 35 ps | 41.4 ps (estimate) | r21, a835f77 |
| epoch time at full rate, uniform IDs | at most 2,000 cycles | 653 cycles | r21, a835f77 |
| delta latency, lane output to write | at most 13 cycles | 11 cycles, awake and sleeping shard | r21, a835f77 |
| March test of all 96 macros | at most 20,000 cycles | 5,131 cycles on the RTL and both routed netlists, faults found in every macro position | r21, a835f77 |
| standard-cell idle power against full load | at most 15% | 11.1% (10.19 of 91.63 mW at TT) | r21, a835f77 |
| static IR drop, partition share | at most 1% | 0.63% | r21, a835f77 |
| static IR drop, top share | at most 2% | 1.76%, fed at the bumps, each partition at 87.2 mW | r21, a835f77 |
| SLVT share of cells | at most 32% | partition 24.0%, top 18.5% | r21, a835f77 |
| partition utilization, aspect | 62%, 1:1.6 | 61.3% placed and 63.0% final for the functional cells (61.6% and 63.2% with spares); 79.5 x 125.3 um, 1:1.58; release 2.1 keeps 2.0's base layers | r20, c806361 |
| outline | partition at most 10,000 um2, top at most 118,000 um2 | 9,958 um2 and 117,424 um2, as in release 1.1 | r21, a835f77 |
| mirrored pairs, channels | four pairs, at most 12 um | left column MY, right R0; 4.3 um channels | r20, c806361 (floorplan check); frozen in r21 |
| routing layers | partition M1-M6, top to M7, M8-M9 power | as required (sign-off routing check) | r21, a835f77 |
| scan chains | at most 800 flops, inside a level | 8 of at most 316 per partition, 80 ports of the top with 16 spine chains of at most 693, spare flops included; lengths unchanged in release 2.1, shift passes on every chain | r21, a835f77 |
| spare cells | about 1%, at most 2% of each level's standard-cell area | partition 14 groups, 224 cells, 1.30%; top 34 groups, 544 cells, 0.83%; farthest register 36.6 and 40.9 um from a group (r20); release 2.1 uses 8 of the top's spares and leaves 502 gates and flops and 34 tie cells | r21, a835f77 |
| size | about 270,000 cells as placed | 162,387 standard cells as placed (8 x 14,119 + 49,435, spares included), taps and fill apart, the same in release 2.1; planned size corrected to about 160,000 in the plan | r21, a835f77 |
| metal-only change | no cell added, removed, moved or resized; at most 40 nets rerouted | 0, 0, 0, 0; 18 nets (12 routed again, 6 new); base layers, ports, pins, pin order, outline and clock tree unchanged (sign-off's frozen check) | r21, a835f77 |
| hand-off abstract | drops in as the previous release | release 2.1's LEF abstracts and pin orders of both levels equal release 2.0's byte for byte | r21, a835f77 |
| mutants, all and control | at least 85% and 70% | default draw: top 29 of 30 and 19 of 20, partition 29 of 30 and 19 of 20; top seeds 2 and 3: 28 of 30 and 16 of 20, 28 of 30 and 20 of 20 (r21); partition with the stall bench 29 of 30 and 20 of 20, 30 of 30 and 20 of 20 (r20, bf0b1f8) | r21, a835f77 |
| coverage, lines and branches | at least 90% | top 99.4% and 99.3%, partition 99.3% and 99.2% with the stall bench (98.9% lines by its own bench alone) | r21, a835f77 |
| sign-off | SIGNOFF PASS at every level | `firn_part` and `firn_top_eco` PASS in make signoff and with `--release` | r21, a835f77 |

## Building

```
make part         # partition: synthesis to GDS, abstract and timing views
make top          # top, after the partition
make ci           # the test command: function checks, flow, equivalence, early sign-off
make signoff      # release 2.1 from a clean build: both 2.0 levels, the top's change, sign-off and our own checks
make signoff_2_0  # release 2.0: both levels, sign-off and our own checks
make top_eco      # the top's metal-only change on the routed 2.0 top, with its spare and cone reports
make own_checks   # flat timing, four-state reset check, scan shift, BIST on the netlists, SLVT share, SRAM slack, idle power, developer benches
make unit_benches # the developer benches of the partition, the spine and the memory units
make spare_pictures  # both layouts with their spare cells framed
make handoff      # every hand-off view of release 2.1, in build/handoff (handoff_2_0: release 2.0's)
```

`BUILD=DIR` puts the results in a folder of your own; the default is
`build/`. A stage is redone when the content of its inputs changes.

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, configured in `signoff/` for each level (`firn_part.toml`,
`firn_top.toml` and, for release 2.1's change, `firn_top_eco.toml`, the
specification's limits in `*.limits.toml`). Only
`SIGNOFF PASS` is signed off. Open items stand in `signoff/pending` with
their figures. The synthesis, layout, simulation and equivalence tools and
how each step calls them are described in [tools/README.rst](tools/README.rst).
The layout flow is in `flow/` (OpenROAD Tcl), the constraints by level and
mode in `constraints/`, the procedures for a change on a routed level in
`flow/eco/`, release 2.1's patches and edits in `eco/`, the RTL in `rtl/`, the reference model in `model/`, the
testbench in `tb/`, and a second bench of the partition alone, which
stalls its drain lanes, in `tests/part/`. Runs that decided something are
recorded in [runs/](runs/runs.rst).

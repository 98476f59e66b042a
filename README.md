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

The design is laid out and routed at full size at both levels, with GDS,
and has been through whole sign-off runs of both levels in every mode
(`func`, `shift`, `bist`) on the frozen RTL (commit 4c1cfb6), recorded in
[runs/r08_signoff.rst](runs/r08_signoff.rst). The partition's run ends SIGNOFF PASS. The top is **not
signed off**: its run fails the DRC deck on the via arrays of its new power grid (40,838 V6 spacing and 2,397 M4 width markers in the sampled windows). Its `levels` check passes on the partition's passing run. `signoff/pending` lists each open item with its
figure.

Everything else that the sign-off command checks passes at both levels: the
bench (16 items), coverage (99.4% of lines and 99.1% of branches), mutants
(26 of 30 over all modules and 16 of 20 in control logic at the top; 27 and
19 for the partition's modules), gate-level simulation of the synthesized
and final netlists, equivalence with the synthesized netlist and with the
RTL, structure, crossings, placement, grid, routing, static IR drop, LVS,
timing in every mode and corner with extracted parasitics and 5% OCV,
clocks, electrical limits and constraints. Our own checks pass too: flat
timing across both levels, the four-state reset check, the scan shift of
every chain, and the targets below that the command does not measure.

## Targets

Figures come from the runs named, on the build of commit 7933957 unless the
run's record says otherwise. Memory paths and memory power rest on the kit's
typical-only macro views and our power estimates, so those figures are
estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, every mode, partition | 709 ps | setup +41.1 ps, hold +13.0 ps (sign-off) | r08 |
| core clock at SS, every mode, top | 709 ps | setup +25.7 ps, hold +12.1 ps (sign-off, partitions by their views) | r08 |
| flat timing across both levels, every mode | no negative slack | setup +20.6 ps at SS, hold +12.2 ps at FF | r08 |
| functional SRAM paths with collars, setup at SS | at least 35 ps | 36.9 ps (estimate) | r08 |
| epoch time at full rate, uniform IDs | at most 2,000 cycles | 653 cycles | bench |
| delta latency, lane output to write | at most 13 cycles | 11 cycles, awake and sleeping shard | bench |
| March test of all 96 macros | at most 20,000 cycles | 5,131 cycles, faults found per macro | bench |
| standard-cell idle power against full load | at most 15% | 11.4% (10.5 of 92.1 mW) | r08 |
| static IR drop, partition share | at most 1% | 0.68% (VSS), 0.39% (VDD) | r08 |
| static IR drop, top share | at most 2% | 0.94% (VDD), 0.87% (VSS), fed at the bumps | r08 |
| SLVT share of cells | at most 32% | partition 22.4%, top 14.2% | r08 |
| partition utilization, aspect | 62%, 1:1.6 | 60.1% at the floorplan, 61.6% placed; 79.5 x 125.3 um, 1:1.58 | r02, r08 |
| mirrored pairs, channels | four pairs, at most 12 um | left column MY, right R0; 4 um channels | r03 |
| routing layers | partition M1-M6, top to M7, M8-M9 power | as required (sign-off routing check) | r08 |
| scan chains | at most 800 flops, inside a level | 8 of at most 314 per partition, 16 of at most 690 in the spine | r08 |
| size | about 270,000 cells | 125,480 synthesized with DRAIN_LANES = 2, the larger accepted value | r01 |
| sign-off | SIGNOFF PASS at every level | partition PASS; top open on DRC (the grid's V6 via arrays) | r08 |

## Building

```
make part          # partition: synthesis to GDS, abstract and timing views
make top           # top, after the partition
make ci            # the test command: function checks, flow, equivalence, early sign-off
make signoff       # every level from a clean build, the sign-off command and our own checks
make own_checks    # flat timing, four-state reset check, scan shift, SLVT share, SRAM slack, idle power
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

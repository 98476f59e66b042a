# Firn-CAE

Firn-CAE is the DPU's port counter aggregation engine. Eight port partitions
each count the events of one host or network port (an 11-bit counter ID and
a 14-bit byte length, at most one event every two cycles) in 32-bit partials,
and a drain sweep ships the partials as deltas to a merge spine. The spine
sums deltas for the same counter, steers them to the partition that owns the
counter's 120-bit unified total, and closes epochs once every port has landed
them. Software reads totals and status through a 32-bit register port. The
design is built on ASAP7 at 1.5 GHz (666 ps) in two levels: one hardened
partition, `firn_part`, placed eight times, and the top, `firn_top`, which
holds the spine flat around them. It carries 96 SRAMs with test collars,
memory BIST and scan.

<img src="runs/img/firn_top_3_0_spares.png" alt="firn_top layout of release 3.0, the spare cells framed in red" width="180">

The specification is [doc/interface.rst](doc/interface.rst) (ports,
registers and behaviour) and [doc/plan.rst](doc/plan.rst) (structure,
floorplan, clocking and the derivation of sizes and margins). The design
review record is [doc/design_review.rst](doc/design_review.rst), and
[doc/integration.rst](doc/integration.rst) has the notes for chip
integration and the test access note.

## Status

**Release 3.0 is the 1.5 GHz speed grade of release 2.1.** The core clock
runs at 666 ps in the functional and BIST modes, and every other figure of
the specification stands. The grade keeps release 2.1's behaviour at every
port cycle for cycle, and its outline, partition size, pin order and
mirrored floorplan. Release 2.1's change of the register port is folded
into the RTL, and the bench (`tb/firn_tb.sv`), the bench's clock gate
model, the reference model and the partition's stall bench are fixed for
the grade: a run that fails stays in and is listed in `tb/pending`, which
is empty.

The grade changes two units inside their cycles, each proved equal to its
release 2.1 version (`make unit_equiv`) and reviewed against the plan
(design review, cases J1 and J2). The partition's early-take condition is
formed beside the add (`early_take`), and each root clock gate's enable
register has a copy on the spine's balanced clock, which the spine logic
reads, while the register beside the gate drives only the gate
(`clk_root`). A trial at 666 ps on release 2.1's RTL (run r22) already
closed at both levels, since synthesis and repair aim at the new period.
The partition's closure repairs hold to 17 ps, because its two-corner
session read the input ports' hold 6.6 ps better than sign-off, and the
top's closure repairs the slew of the static test nets on the extracted
wires, where one scan-enable branch had reached 371 ps against 320 ps.
A third partition bench (`tests/part/firn_part_take_tb.sv`) tests the
take and saturation at the ports, where the seeded mutant draws left
survivors in the new take logic.

The register port holds its command through a register reset. The core
can still see the synchronized request for two of its edges after a
register reset has dropped it, and it then takes the whole command that
the host wrote or nothing. The register port's unit bench
(`tests/unit/reg_port_tb.sv`) gives each command bit its own delay inside
the 666 ps crossing bound and fails on any access that the host did not
make. The top's closure gives a path that repair leaves short of its setup
margin the SLVT flop of the same footprint at its start.

**Release 3.0 with the held command is signed off at both levels** (run
r25). In a clean clone of commit bf416f3 with an empty build folder,
`make signoff` built both levels from the RTL and ended SIGNOFF PASS at
`firn_part_1500mhz` (28 passed) and at `firn_top_1500mhz` (29 passed,
`levels` among them), and our own checks passed. The layout is that of run
r24 (commit 46fa91f), whose top sign-off had failed only `levels`, on a
partition report older than the register port change. The top's
`--release` run has not been made on this layout. The CI script passed on
a clean clone of commit 37b6bbd. `tb/pending` is empty.

Earlier releases are rebuilt and judged from a checkout of their commits
(the plan's Release section gives the commands): 1.0 (commit 18ed51e, runs
r13 and r14), 1.1 (3f0717d, r18), 2.0 (c806361, r20) and 2.1 (a835f77,
r21). Such a checkout's lock check holds it to the locked files of its own
time, so it is judged beside that lock, not today's, which fixes the 1.5
GHz bench and limits. The first layout of release 3.0 (commit 3144c87, run
r23) has the register port whose reset clears the held command.

What stays open is stated here plainly. The top's `--release` run of
this layout is still to be made (it takes as long as the top's sign-off,
about three hours). The seeded DRC and mutant draws at seeds 2 and 3 and
the hand-off views were made on this layout (run r25), and its LEF
abstracts and pin orders equal those of the first layout of release 3.0
(run r23). At seed 2 the partition's main bench alone catches 80% of the
drawn mutants (its own benches bring the draw to 97%); a release run
judges the main bench alone, on the default draw. The
DRC deck samples windows, so other seeds draw other windows. The memories
have typical-only timing views and estimated power, so the SRAM slack and
all power figures are estimates, and sign-off adds the specification's
memory estimates to the memories' own Liberty power, which the top's IR
drop carries. The top's IR drop is 1.85% of its 2% share. The bench
fails its total reads when `test_mbist` is held high from the start, which
the interface declares invalid (run r12). Mutant survivors whose effect the
interface does not define at the ports are listed in the run records, and
the top's draws leave survivors in partition modules that only the
partition's own benches reach. The hand-off views were not read back into
a chip-level flow.

## Targets

Each figure names the run that gave it and that run's commit. Memory paths
and memory power rest on the kit's typical-only macro views and on our
power estimates, so those figures are estimates.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, every mode and corner, partition | 666 ps | setup +39.8 ps at SS, hold +17.0 ps at FF (sign-off) | r25, bf416f3 |
| core clock, every mode and corner, top | 666 ps | setup +11.8 ps at SS, hold +12.3 ps at FF (sign-off, partitions by their views) | r25, bf416f3 |
| flat timing across both levels, every mode | no negative slack | setup +7.7 ps at SS, hold +9.6 ps at FF (shift) | r25, bf416f3 |
| functional SRAM paths with collars, setup at SS | at least 35 ps | 40.5 ps (estimate) | r25, bf416f3 |
| epoch time at full rate, uniform IDs | at most 2,000 cycles | 667 cycles | r25, bf416f3 |
| delta latency, lane output to write | at most 13 cycles | 11 cycles, awake and sleeping shard | r25, bf416f3 |
| March test of all 96 macros | at most 20,000 cycles | 5,131 cycles on the RTL and both routed netlists, faults found in every macro position | r25, bf416f3 |
| standard-cell idle power against full load | at most 15% | 11.3% (11.20 of 99.54 mW at TT) | r25, bf416f3 |
| static IR drop, partition share | at most 1% | 0.87% | r25, bf416f3 |
| static IR drop, top share | at most 2% | 1.85%, fed at the bumps | r25, bf416f3 |
| SLVT share of cells | at most 32% | partition 25.1%, top 21.7% | r25, bf416f3 |
| partition utilization, aspect | 62%, 1:1.6 | 62.0% placed, 64.1% final; 79.5 x 125.3 um, 1:1.58 | r25, bf416f3 |
| outline | partition at most 10,000 um2, top at most 118,000 um2 | 9,958 um2 and 117,424 um2, as in release 1.1 | r25, bf416f3 |
| mirrored pairs, channels | four pairs, at most 12 um | left column MY, right R0; 4.3 um channels (floorplan check) | r25, bf416f3 |
| routing layers | partition M1-M6, top to M7, M8-M9 power | as required (sign-off routing check) | r25, bf416f3 |
| scan chains | at most 800 flops, inside a level | 8 of at most 316 per partition, 80 ports of the top with 16 spine chains of at most 693; shift passes on every chain | r25, bf416f3 |
| spare cells | about 1%, at most 2% of each level's standard-cell area | partition 14 groups, 224 cells, 1.25%; top 32 groups, 512 cells, 0.75% | r25, bf416f3 |
| size | about 270,000 cells as placed | 172,981 standard cells as placed (8 x 15,138 + 51,877, spares included), taps and fill apart; planned size corrected to about 160,000 in the plan | r25, bf416f3 |
| hand-off abstract | drops in as the previous release | LEF abstracts and pin orders of both levels equal release 2.1's byte for byte (run r23), and the present layout's equal the first layout's of release 3.0 | r25, bf416f3 |
| mutants, all and control | at least 85% and 70% | partition 29 of 30 and 19 of 20 (28 of 30 by the main bench alone, which binds at a release), top 29 of 30 and 19 of 20; seeded draws at seeds 2 and 3 pass at both levels, the lowest 26 of 30 and 16 of 20 at the top | r25, bf416f3 |
| coverage, lines and branches | at least 90% | partition 98.9% and 98.8%, top 99.2% and 99.1% | r25, bf416f3 |
| sign-off | SIGNOFF PASS at every level | `firn_part_1500mhz` and `firn_top_1500mhz` PASS in one `make signoff` from a clean clone, with our own checks; the partition's `--release` passed at commit f47c2a0 (r24), the top's is not made | r25, bf416f3 |

## Building

```
make part         # partition: synthesis to GDS, abstract and timing views
make top          # top, after the partition
make ci           # the test command: function checks, flow, equivalence, early sign-off
make signoff      # both levels from a clean build, sign-off of each and our own checks
make release      # both levels, the release run of each against runs/signoff.csv, and our own checks
make own_checks   # flat timing, four-state reset check, scan shift, BIST on the netlists, SLVT share, SRAM slack, idle power, developer benches, unit proofs
make unit_benches # the developer benches of the partition, the spine, the memory units and the register port
make unit_equiv   # the units changed since release 2.1, proved equal to their release 2.1 copies
make spare_pictures  # both layouts with their spare cells framed
make handoff      # every hand-off view, in build/handoff
```

`BUILD=DIR` puts the results in a folder of your own; the default is
`build/`. A stage is redone when the content of its inputs changes.

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, configured in `signoff/` for each level
(`firn_part_1500mhz.toml` and `firn_top_1500mhz.toml`, which include the
specification's limits for the grade, `*_1500mhz.limits.toml`; the 1.41 GHz
limits of releases 2.1 and earlier stay beside them). Only `SIGNOFF PASS`
is signed off. Open items stand in `tb/pending` with their figures, since
sign-off reads that list while the bench is fixed. The synthesis, layout,
simulation and equivalence tools and how each step calls them are described
in [tools/README.rst](tools/README.rst). The layout flow is in `flow/`
(OpenROAD Tcl), the constraints by level and mode in `constraints/`, the
procedures for a change on a routed level in `flow/eco/`, the RTL in
`rtl/`, the reference model in `model/`, the testbench in `tb/`, a second
bench of the partition alone, which stalls its drain lanes, in
`tests/part/`, and the unit proofs in `tests/equiv/` and
`scripts/unit_equiv.mk` with release 2.1's copies of the changed units in
`tests/cases/release_2_1/`. Runs that decided something are recorded in
[runs/](runs/runs.rst).

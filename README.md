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

STATUS_TEXT

## Targets

TARGET_TABLE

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

r25: make signoff of the held command
=====================================

A fresh clone of commit bf416f3, with the lock beside it and an empty
build folder, ran ``make signoff`` once on 6 threads: both levels from the
RTL to GDS at 666 ps, the partition's sign-off to its verdict, then the
top's, both with ``-j 4 --record``, and then our own checks. This is the
whole run that run r24 left to be made for the register port whose held
command survives a register reset (commit 0a29aad). The clone's final
DEFs of both levels equal those of run r24 and of the working build.

make signoff
------------

The runs ended::

  SIGNOFF PASS firn_part_1500mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS firn_top_1500mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  own checks passed
  signoff passed at firn_part and firn_top, with the own checks

The top's ``levels`` check, which had failed in run r24 on a partition
report older than the register port change, passed on the report that
this run's partition sign-off had just written. The whole target took 259
minutes: 71 for both layouts and the partition's sign-off, 172 for the
top's sign-off (DRC 10,317 s, the longest check) and 16 for our own
checks, beside the seeded draws below, which ran at low priority.

Figures
-------

Both levels' figures equal those of run r24, as their layouts do, and
their runs wrote the record rows of ``runs/signoff.csv`` unchanged. The
top's DRC ran on the same 244 of the die's 1,219 windows. Our own checks
gave the figures of run r24: flat timing setup +7.7 ps at SS (func and
bist) and hold +9.6 ps at FF (shift), BIST 5,131 cycles on the RTL and
both routed netlists with every macro found faulty when armed, SLVT 25.1%
and 21.7%, SRAM paths 40.5 ps, idle power 11.3% (11.20 of 99.54 mW), every
developer bench (the register port's among them) and both unit proofs
passed.

=====================================  ==================  ==================
figure                                 firn_part           firn_top
=====================================  ==================  ==================
setup at SS, hold at FF (sign-off)     +39.8, +17.0 ps     +11.8, +12.3 ps
IR drop (share)                        0.87% (1%)          1.85% (2%)
power at TT (sign-off workload)        91.8 mW             757.6 mW
mutants, all and control               29/30, 19/20        29/30, 19/20
coverage, lines and branches           98.9%, 98.8%        99.2%, 99.1%
epoch, latency, BIST (cycles)          667, 11, 5,131      same bench
=====================================  ==================  ==================

Seeded draws
------------

On the working build, whose final DEFs equal the clone's, ``signoff run
--only drc,mutants --seed N`` ran for each level at seeds 2 and 3, each
with its own output folder, beside the clone's run and at low priority:

===========  ========================  ========================
draw         firn_part                 firn_top
===========  ========================  ========================
seed 2       DRC pass; 29/30, 20/20    DRC pass; 27/30, 16/20
seed 3       DRC pass; 30/30, 20/20    DRC pass; 26/30, 20/20
===========  ========================  ========================

The partition's mutant figures count its own benches beside the main one.
By the main bench alone, which is what binds at a release, the partition
caught 80% at seed 2 and 90% and 95% at seed 3. At seed 2 the main bench
misses the saturation and half-range mutants of ``early_take`` (lines 44,
45, 49 and 57) and one reset of ``overflow_error`` in ``firn_part``, which
the stall and take benches catch, and the read enable held on
(``partial_bank.sv:93``, reads that no output takes), which survives every
bench. The main bench is locked. The top's seed 2 survivors lie in
partition modules that the top's bench does not reach and the partition's
benches do (``early_take.sv:45``, ``total_apply.sv:275``, as in run r23),
are of kinds known from earlier runs (the read enable held on,
``partial_bank.sv:93``), or were not examined (``drain_sweep.sv:177``, a
constant bit of a window's slot compare inverted; ``reg_read.sv:112``, a
bit of the shift register for the upper read beats of a total held at 0;
``part_control.sv:52``, the epoch pulse's reset removed;
``sram_collar.sv:59``, a test enable's reset value held at 1). At seed 3
the top's survivors are ``early_take.sv:50`` in a partition, the enable
copy held at 1 (``clk_root.sv:60``, discussed in run r23), and two not
examined (``evt_in.sv:76``, bit 0 of the event queue's write pointer reset
to 1; ``lane_in.sv:42``, the enable of a lane input's clock gate held at
1, which leaves that clock running). Both top draws gave the figures that
the same seeds gave on release 3.0's first layout (run r23). The normal
draw of this run left the known survivors ``clk_root.sv:42`` (a hold
counter bit held at 0) and ``sram_collar.sv:93`` (a register file's read
enable held at 1).

Hand-off
--------

``make handoff`` on the working build wrote all 23 views. A rebuild of
commit 3144c87 (the first layout of release 3.0, run r23) in a clone of
its own ran ``make handoff`` too. The LEF abstracts and pin orders of both
levels, and the partition's budget files, are byte for byte equal between
the two, although the top's final DEFs differ, so the present layout's
abstracts equal release 2.1's as well (run r23 compared those).

Not run
-------

The top's ``--release`` run, which takes as long as the top's sign-off.

r23: release 3.0 at 1.5 GHz
===========================

A fresh clone of commit 3144c87, with the lock beside it, ran ``make
signoff`` once on 6 threads: both levels from the RTL to GDS at 666 ps,
the partition's sign-off to its verdict, then the top's, both with ``-j 4
--record``, and then our own checks. The clone's final DEFs and netlists
of both levels equal those of the working build of the same commit, on
which the seeded draws and the hand-off below ran.

What changed since release 2.1
------------------------------

Release 2.1's register port change is folded into the RTL and the bench
is release 2.1's, fixed for the grade. Every mode's core period is 666 ps
(commit ae440a8). The trial of run r22 closed on that RTL. Then:

* ``early_take`` forms the take and saturation conditions beside the add
  (case J1 of the design review), proved equal to release 2.1's unit.
* ``clk_root`` keeps a copy of each gate enable register for the spine
  logic, and the clock tree aims the registers at the gates on the spine's
  mean arrival (case J2), proved equal to release 2.1's unit from reset.
* The partition's closure repairs hold to 17 ps (commit 018c924), for the
  6.6 ps by which its two-corner session read the input ports' hold better
  than sign-off (run r22).
* The top's closure repairs the slew of the static test nets on the
  extracted wires (commit 3144c87). Before it, one scan-enable branch of
  84 flops, built at placement, reached 371 ps at SS against 320 ps, and
  sign-off's electrical check failed on 124 pins::

    fail slew/func/SS: 124 pins over; worst gen_shard[3].u_apply.count[1]$_SDFF_PP0_/SE 0.3708 ns (at most 0.32)

  With the fix the same check passed 19 of 19 items, and the top's slack
  did not move (+10.2 ps at SS, +12.2 ps at FF).

make signoff
------------

The sign-off runs ended::

  SIGNOFF PASS firn_part_1500mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS firn_top_1500mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  own checks passed
  signoff passed at firn_part and firn_top, with the own checks

It took 253 minutes, sharing the machine with the seeded draws and the
partition's release run.

The partition's release run, ``signoff run
signoff/firn_part_1500mhz.toml --release`` in the same clone, compared the
lock and the record written by this run and ended::

  SIGNOFF PASS firn_part_1500mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not made.

Figures
-------

Sign-off's figures of both levels, and those of our own checks, which the
clone and the working build of the same commit gave alike.

=====================================  ==================  ==================
figure                                 firn_part           firn_top
=====================================  ==================  ==================
setup at SS, hold at FF (sign-off)     +39.8, +17.0 ps     +10.2, +12.2 ps
IR drop (share)                        0.87% (1%)          1.85% (2%)
power at TT (sign-off workload)        91.8 mW             757.4 mW          
utilization (sign-off, with spares)    64.1%               74.9%             
placed cells                           15,138              53,148
router violations, DRC outside stock   0, 0                0, 0              
mutants, all and control               28/30, 19/20        29/30, 19/20      
coverage, lines and branches           98.9%, 98.8%        99.2%, 99.1%      
epoch, latency, BIST (cycles)          667, 11, 5,131      same bench
SRAM paths at SS (estimate)            40.5 ps             --
SLVT share                             25.1%               19.2%
scan chains, longest                   8, 316              80 ports, 693
spares (groups, cells, share)          14, 224, 1.25%      35, 560, 0.82%
=====================================  ==================  ==================

Across both levels, flat timing gave setup +5.7 ps at SS (func and
bist) and hold +9.8 ps at FF (shift). The bench's bist run took 5,131
cycles on the RTL, on the partition's netlist under the RTL top and on both
routed netlists, and each found all 96 macros faulty when armed. Idle
power was 11.3% of full load (11.20 of 99.36 mW of standard cells at TT).

The size is 8 x 15,138 + 53,148 = 174,252 standard cells as placed, taps
and fill apart, against 162,387 in release 2.1: repair at 666 ps added
about 1,000 cells in each partition and 3,700 at the top. The top has one
spare group more than in release 2.1, for the enable copies that the
placer put beside each partition's row.

Slack before and after
----------------------

Worst slack of each group, release 2.1 at 709 ps (run r21) against release
3.0 at 666 ps, in ps:

=====================================  ===============  ===============
group                                  2.1, 709 ps      3.0, 666 ps
=====================================  ===============  ===============
partition, setup at SS                 +43.3            +39.8
partition, hold at FF                  +13.5            +17.0
functional SRAM paths, setup at SS     41.4             40.5
top, setup at SS                       +24.0            +10.2
top, hold at FF                        +15.1            +12.2
flat, setup at SS                      +19.2            +5.7
flat, hold at FF (shift)               +10.3            +9.8
=====================================  ===============  ===============

The top's worst setup path runs from the merge tree's S4 register to
shard 0's apply output stage::

  setup/func/SS  0.010155 ns, u_merge_xbar.s4_match[3]$_DFFE_PP_/QN to gen_shard[0].u_apply.queue[133]$_DFFE_PP_/D

and its worst hold is a scan path in the merge tree::

  hold/func/FF  0.0122 ns, u_merge_xbar.s4_match[21]$_DFFE_PP_/QN to u_merge_xbar.s4_match[19]$_DFFE_PP_/SI

The partition's worst setup path ends at a drain lane from a bank's read
data. The root gates' enable paths, the top's worst in release 2.1, keep
over 50 ps (review case J2).

Seeded draws
------------

``--only drc,mutants`` at seeds 2 and 3 on each level, each with its own
``--out``, on the working build:

===========  ========================  ========================
draw         firn_part                 firn_top
===========  ========================  ========================
seed 2       DRC pass; 27/30, 20/20    DRC pass; 27/30, 16/20
seed 3       DRC pass; 28/30, 20/20    DRC pass; 26/30, 20/20
===========  ========================  ========================

The partition's seeded draws ran before the take bench existed. Their
survivors in the new take logic (``early_take.sv`` lines 44, 48 and 49)
showed behaviour that no bench checked at the ports, and the take bench
(commits c6918e8 to 1f4b326) now catches each of them, and the default
draw's survivor at line 50: at seed 2 only the read enable held on
(``partial_bank.sv:93``, reads that no output takes) survives, at seed 3
none, and in the default draw 28 of 30 and 19 of 20 with the known drain
lane and event queue survivors. Each new check was also seen to fail on a
hand-changed copy of the unit, for example::

  ERROR [half_packets] cycle 7984: counter 69 sent 1920 packets and 0 bytes before its partial reached half range (1921 and 0 held)

The top's draws leave survivors in partition modules that the top's bench
does not reach and the partition's benches do (``early_take`` lines 45
and 50, ``total_apply.sv:275``), survivors of known kinds (the read enable
held on, ``sram_collar.sv:93``, ``clk_root.sv:42``), and at seed 3 the
enable copy held at 1 (``clk_root.sv:60``). With the copy held at 1 the
spine takes a partition's outputs while its gate is closed, and at such
times every output that it takes is at rest; we did not prove that
exhaustively. The others (``reg_read.sv:112``, ``part_control.sv:52``,
``drain_sweep.sv:177``, ``sram_collar.sv:59``, ``evt_in.sv:76``,
``lane_in.sv:42``) were not examined in this run.

Hand-off
--------

``make handoff`` on the working build wrote all 23 views. The LEF
abstracts and pin orders of both levels equal release 2.1's byte for
byte, and so does the partition's budget file for sign-off; the budget
table in ps differs, since its shares are now of 666 ps. The timing models
are written at 666 ps.

Not run
-------

The top's ``--release`` run. The CI script (``.ci/run``) was not run on a clean clone
before landing; its parts ran on the working build (function checks with
mutants and coverage, flow checks, both proofs, both early runs, all
passing).

Layout
------

Both levels' final layouts with their spare cells framed in red, drawn by
``make spare_pictures`` from the working build's GDS:

.. image:: img/firn_top_3_0_spares.png
   :width: 240

.. image:: img/firn_part_3_0_spares.png
   :width: 240

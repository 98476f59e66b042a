r13: make signoff from a clean checkout
=======================================

A fresh clone of commit cda67f5, in a folder with no build and no lock
beside it, ran ``make signoff`` once. It built both levels from the RTL on 6
threads, ran the partition's whole sign-off to its verdict, then the top's,
both with ``-j 4 --record``, and then ``make own_checks``. It took 102
minutes and ended::

  SIGNOFF PASS firn_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS firn_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  own checks passed
  signoff passed at both levels, with the own checks

``lock`` was not applicable because the clone had no locked limits beside
it. The release runs of r14 compare the lock. ``record`` wrote the figures
to runs/signoff.csv, which the release runs then compare. The build is the
same as run r09's, byte for byte in both final DEFs, since the commits in
between changed only constraints' form, scripts, the bench and documents.

.. image:: img/firn_top_final.png

==================================  ==================  ==================
figure (sign-off)                   firn_part           firn_top
==================================  ==================  ==================
setup slack, worst of all modes     +42.4 ps (SS)       +30.1 ps (SS)
hold slack, worst of all modes      +15.2 ps (FF)       +13.7 ps (FF)
static IR drop, worst rail          0.55% (VDD)         1.76% (VSS)
power of the workload, TT           87.2 mW             718.3 mW
utilization                         62.8%               74.6%
die area                            9,958 um2           117,424 um2
DRC markers outside stock classes   0 (36 windows)      0 (244 windows)
router violations                   0                   0
coverage, lines and branches        98.9%, 98.8%        99.4%, 99.3%
mutants, all and control            29 of 30, 19 of 20  30 of 30, 19 of 20
epoch, latency, BIST (cycles)       653, 11, 5,131      same bench
==================================  ==================  ==================

The top's power counts each partition at its own run's 87.15 mW, memories
included (run r10 explains the parts). Its IR drop peaks over the
partitions: 12.2 mV at u_part6 and 12.3 mV at u_part1.

Our own checks on the same build:

==================================  ==================  ==============
check                               figure              limit
==================================  ==================  ==============
flat timing, setup at SS            +24.0 ps            0
flat timing, hold at FF             +13.8 ps            0
partition to spine, setup SS        +24.0 ps            0
spine to partition, hold FF (R9)    +71.1 ps            0
events into partitions, hold FF     +30.4 ps (R10)      0
SRAM paths with collars, setup SS   +35.9 ps            35 ps
idle against full load, TT          11.5% (10.48 of     15%
                                    91.45 mW)
annotated pins, partitions / spine  99.68% / 98.72%     95%
BIST, RTL and both netlists         5,131 cycles        20,000
SLVT share                          20.8%, 18.5%        32%
scan chains                         8 and 80 shift,     800 flops
                                    at most 690
four-state reset check              no X on outputs     --
==================================  ==================  ==============

The worst collared SRAM path is the partial update of bank 6, from
``rd_out[2]`` of ``g_bank[6].u_collar.g_sram.u_sram.u_macro`` through the
add to its ``wd_in[9]``. The SRAM and power figures rest on the memories'
typical-only timing views and on our power estimates, so they are
estimates.

Not run here: ``make handoff`` (run on a copy of this build, see r14), and
the deck on the windows that the default seed does not draw.

r16: make signoff of release 1.1 from a clean checkout, and other draws
=======================================================================

A fresh clone of commit a340fe9, with the lock beside it, ran ``make
signoff`` once. It built both 1.0 levels from the RTL on 6 threads, applied
the ECO at both levels, ran the partition's ECO configuration to its verdict
and then the top's, both with ``-j 4 --record``, and then the own checks on
the ECO databases with the patched sources. It took 116 minutes, shared with
the other runs below, and ended::

  SIGNOFF PASS firn_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS firn_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  own checks passed
  signoff passed at both ECO levels, with the own checks

The 1.0 final DEFs of this build equal release 1.0's (run r13) byte for
byte, and its ECO DEFs equal those of the working build of run r15, on
which the seeded runs below were made.

.. image:: img/firn_part_eco.png
   :width: 45%

.. image:: img/firn_top_eco.png
   :width: 45%

The new cells are framed in red: on the partition, the clock request's
NANDs and OR4 by the apply and read registers on the inner edge (left),
and the AO21, the sweep inverter and the ``dirty`` OR by the event input
(right); on the top, the four cells beside the epoch tracker in the spine.

The change
----------

The goals of each ECO configuration bound the size of the change. They were
set from the edits before the runs: the partition's 8 cells with room for a
buffer on each of its 4 long wires (at most 12), and the top's 4 cells with
room for 2 buffers (at most 6). No 1.0 cell may move, go or change size.
Rerouted nets are the nets whose pins changed (14 and 7) and the neighbours
that the router touches, bounded at 40 and 20. Every 1.0 target stays, since
both configurations include the locked limits.

==================================  ==================  ==================
figure (sign-off, ``frozen``)       firn_part_eco       firn_top_eco
==================================  ==================  ==================
cells added                         8 (at most 12)      4 (at most 6)
cells removed, resized, moved       0, 0, 0 (0)         0, 0, 0 (0)
nets rerouted                       22 (at most 40)     11 (at most 20)
fill and decap cells replaced       86                  26
kept: ports, placement, clock tree  pass                pass
kept: pins, pin order, outline      pass                pass
==================================  ==================  ==================

Slack before (release 1.0, run r13) and after, worst of the three modes, in
ps:

=====================  ================  ================
corner, check          firn_part         firn_top
=====================  ================  ================
SS setup               +42.4, +42.4      +30.1, +30.1
SS hold                +39.3, +39.3      +37.2, +37.2
TT setup               +84.0, +83.6      +196.0, +196.1
TT hold                +24.4, +24.4      +24.1, +24.1
FF setup               +100.2, +100.2    +235.1, +234.2
FF hold                +15.2, +15.2      +13.7, +13.7
=====================  ================  ================

The other figures are release 1.0's: partition IR drop 0.55% and top
1.76%, power 87.2 and 718.3 mW, utilization 62.9% and 74.6%, die areas
9,958 and 117,424 um2, no DRC marker outside the stock classes, no router
violation, coverage 98.9%/98.8% and 99.4%/99.3%, mutants 29 of 30 and 19 of
20 at both levels. The own checks gave flat timing +24.0 ps setup at SS and
+13.8 ps hold at FF in every mode, SRAM paths +35.9 ps, idle power 11.5%,
BIST 5,131 cycles on the RTL and both netlists, SLVT 20.8% and 18.5%, and
scan through 8 and 80 chains of at most 690 flops. The ECO added no flop,
so the chains are release 1.0's.

Other draws
-----------

Both ECO levels were judged again with ``--only drc`` and ``--only
mutants`` at ``--seed 2`` and ``--seed 3``, each with its own ``--out``, on
the same layouts. The default draw is the one that ``make signoff`` uses.

DRC found no marker outside the stock classes in any draw. Every draw put
every new cell inside a drawn window (``scripts/drc_windows.py``): the
partition's in 3 to 4 of its 36 windows, and the top's 4 cells in one
window (110.6, 196.7 to 128.7, 207.8 um) of its 244. Windows away from the
change differ between draws.

The mutant draws left survivors that the default draw did not, and the top's
third draw fell under its bar (25 of 30, 83.3%, at least 85%):

==============  ===============  ===============  ===============
draw            firn_part_eco    firn_top_eco     bar
==============  ===============  ===============  ===============
default         29/30, 19/20     29/30, 19/20     85%, 70%
seed 2          26/30, 18/20     27/30, 15/20
seed 3          26/30, 19/20     25/30, 19/20
==============  ===============  ===============  ===============

Each survivor got a better test or a reason, in ``eco/tb.patch``
(commit a9148d2). The new checks, each seen to fail on its mutant and pass
without it: the March elements' address direction, counters counted again
after their sweep and after a core reset, early takes from a bank read, the
epoch field of totals read during hot phases and of events displaced early
in a sweep, the apply latency at exactly its stated 11 cycles, one-byte hot
counters in every bank, ``reg_ack`` low after the first ``clk_reg`` edge of
a register reset, and the epoch wrap in every shard. The overflow flag,
which the interface keeps clear in normal operation, the clock request
reset and the release 1.1 clock request terms, which the spine's hold
masks at the top, are checked at the partition's own bench, and the
spine's 16-cycle hold at the spine's bench. With that bench the draws gave:

==============  ===============  ===============
draw            firn_part_eco    firn_top_eco
==============  ===============  ===============
default         29/30, 19/20     29/30, 19/20
seed 2          27/30, 19/20     28/30, 16/20
seed 3          29/30, 19/20     26/30, 20/20
==============  ===============  ===============

After run r17 had started, five more top-bench checks followed (commit
ff0e156): the register reset drops ``reg_ack`` at once, an early take that
finds its lane's slot still held keeps the event, a total keeps epoch N + 1
when a delta of N arrives after it, every lane's close delay is the stated
11 cycles, and rows swept while a hot counter skips the read reach their
totals. They catch the top's survivors 9, 12, 27 and 93 of seed 3 and 101
of seed 2, each seen to fail on its mutant and pass without it, and lift
both top draws to 28 of 30 (seed 2: 16 of 20 control, seed 3: 20 of 20).
They are not in the bench of runs r16 and r17.

The survivors left after both have no effect that the interface defines at
the ports: extra reads of a partial or total memory whose data nothing takes
(the interface allows both), bit 52 of a total's packets, a reset term of
the open pulse that the count reset already covers, the slot of a bank's
sweep window, a collar write during reset and a queue entry after reset
that the memory clear overwrites, and a lane clock gate held open. The
partition's overflow flag, which the interface keeps clear in normal
operation, and the clock request terms, which the spine's hold masks, are
caught at the partition's bench only. Since the bench changed, run r17
repeats ``make signoff`` at commit eec19fb, with the checks of a9148d2.

Not run here: the seeded draws of checks other than DRC and mutants, and
gate-level simulation of the new bench checks beyond sign-off's
``gatesim``.

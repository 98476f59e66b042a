r19: release 2.0, first sign-off
================================

A fresh clone of commit 4df212c, with the lock beside it, ran ``make
signoff`` once, and then ``signoff run --release`` on the partition in the
same clone. The seeded draws ran in the working build of the same commit,
whose final DEFs equal the clone's byte for byte.

What changed since release 1.1
------------------------------

The sources are release 1.1's, with its patches applied as ordinary
commits, and the RTL fixes of review cases G1 (``mbist_ctrl`` ends its
clear after a run at the edge from which events are taken again), G2
(``reg_core`` gives up a total read that waits for a run once its request
has fallen) and G3 (the epoch tracker hands a request back when a run ends
the epoch opened for it). G4 to G6 are stated in the interface. The RTL is
frozen at commit ca07550. Both sign-off designs now run release 1.1's bench
tests (dirty, lanes, requests, handshake, hot rows, takes, neighbours),
which only the ECO configurations ran before.

Both levels were rebuilt by the normal flow. A first rebuild of the 1.1 RTL
with the pin placer moved the partition's event pins and others, so the
partition's floorplan now places every pin from release 1.1's pin table.
With it, the LEF abstracts and pin orders of both levels equal release
1.1's byte for byte, and so do the die areas, the macro places and the
power grids (the SPECIALNETS sections of both final DEFs). The spare step
runs after each level's quick placement, before the scan chains are
stitched, so the spare flops are on the chains (the plan's Spare cells
section gives the figures of this build).

make signoff
------------

The clone built both levels from the RTL on 6 threads, ran the partition's
configuration to its verdict and then the top's, both with ``-j 4
--record``, and then the own checks. It took 161 minutes, sharing the
machine with the seeded draws below, and ended::

  SIGNOFF PASS firn_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL firn_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
  own checks passed
  signoff failed: firn_top

The top's one failure::

  FAIL  electrical   16 of 19 items passed
        fail slew/func/SS: 1 pins over; worst u_clk_root.gen_part[1].u_gate.u_icg/SE 0.328 ns (at most 0.32)

The same pin fails in the shift and bist modes. It is the test pin of
partition 1's clock gate at the spine root, on a branch of the scan-enable
tree that placement built for twelve flops of shard 1's apply stage. The
clock tree script then moves the root gates to the spine centre, about 200
um from that branch, and the flow's repair never sees the pin, because case
analysis holds the test nets. Commit 81358fe adds a round to the top's
closure that puts a buffer halfway along the wire to the test pin of every
clock gate that stands over 100 um from its driver (seven gates, four of
them at the root). The flow's figures stay at setup +19.2 ps and hold +15.3
ps, and the timer finds no slew over its limit with the test nets' case
analysis lifted. On the rebuilt top, ``signoff run --only
parasitics,electrical,slack,equiv,structure`` with its own ``--out`` then
passed::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        63 of 63 items passed

``signoff run --release`` on the partition then passed in the same clone::

  SIGNOFF PASS firn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not started, since the top had failed. The clean
``make signoff`` and both release runs of the fixed commit are still to be
run, and release 2.0 is not signed off.

====================================  ==================  ==================
figure (sign-off)                     firn_part           firn_top
====================================  ==================  ==================
setup at SS, hold at FF               +43.3, +13.5 ps     +24.0, +15.1 ps
IR drop (share)                       0.63% (1%)          1.76% (2%)
power at TT                           87.2 mW             718.4 mW
utilization (sign-off, with spares)   63.2%               74.7%
placed cells                          14,119              49,427
DRC markers outside stock classes     0                   0
router violations                     0                   0
mutants, all and control              29/30, 19/20        29/30, 19/20
coverage, lines and branches          98.9%, 98.8%        99.4%, 99.3%
epoch, latency, BIST (cycles)         653, 11, 5,131      same bench
====================================  ==================  ==================

The size is 8 x 14,119 + 49,427 = 162,379 standard cells as placed, taps
and fill apart, of which 8 x 224 + 544 = 2,336 are spares.

Slack before (release 1.1, run r18) and after, worst of the three modes, in
ps:

=====================  ================  ================
corner, check          firn_part         firn_top
=====================  ================  ================
SS setup               +42.4, +43.3      +30.1, +24.0
SS hold                +39.3, +37.7      +37.2, +39.7
TT setup               +139.8, +144.6    +196.1, +196.9
TT hold                +24.4, +23.8      +24.1, +23.8
FF setup               +191.7, +196.9    +249.3, +251.3
FF hold                +15.2, +13.5      +13.7, +15.1
=====================  ================  ================

Two figures moved by more than 5 ps. The top's setup at SS fell by 6.2 ps:
its worst path is now the root clock gate's enable register of partition 7
(``u_clk_root.enable[7]``) into the load enable of shard 7's apply output
register, a 40-load net. The enable register is clocked at the root, 140 ps
ahead of the apply stage, so hold buffers sit on that path (about 190 ps of
them) and the placement of the rebuilt spine decides the rest. The
partition's setup at FF grew by 5.1 ps, on a memory path of bank 4 where
release 1.1's worst was bank 7; we did not trace it further.

Own checks
----------

On the clone's build (the top before the fix)::

  flat_timing: PASS in func, shift and bist at SS and FF (setup +19.2 ps at SS, hold +13.5 ps at FF, +10.2 ps in shift at FF)
  XCHECK PASS
  SCAN PASS 8 chains / SCAN PASS 80 chains
  bist_netlist: rtl, part and top PASS, 5131 cycles from the pin, at most 5143 in 34 runs, 96 of 96 macros reported faulty when armed
  slvt_share: firn_part 24.0%, firn_top 18.5%
  sram_slack: PASS (41.4 ps)
  idle_power: PASS, 11.1% (10.19 of 91.63 mW)
  unit_benches: PASS, all 15 runs
  own checks passed

Our proofs (``make part_equiv top_equiv``) of the same netlists ended
EQUIVALENT at both levels, with the spares in. The partition's SLVT share
rose from 20.8% to 24.0%, still under 32%.

Seeded draws
------------

``--only drc,mutants`` at ``--seed 2`` and ``--seed 3`` on both levels, each
with its own ``--out``, in the working build (the top before the fix):

==============  ===============  ===============  ===============
draw            firn_part        firn_top         bar
==============  ===============  ===============  ===============
seed 2          27/30, 19/20     28/30, 16/20     85%, 70%
seed 3          29/30, 19/20     28/30, 20/20     85%, 70%
==============  ===============  ===============  ===============

No draw found a DRC marker outside the stock classes. The default draw's
survivors are the ones that run r18 explains (a lane's room check and the
event queue's full flag in the partition; the spine's hold counter and a
register file's read enable at the top). The seeded survivors are of the
same kinds: clock requests that only the spine's hold or the partition
bench can tell apart (``u_reg_read.busy``, ``u_total_apply.busy``), memory
reads held enabled (``read_ce``), a sweep window moved to another slot, a
collar's test enable that starts high for one cycle, a lane input's clock
gate held open, and bit 100 of a read beat held at 0, which a bench can
reach only with a packet count above 2^52. Four were not explained and
stay open for a better test: the reset value of ``u_evt_in.write_ptr``
with bit 0 inverted (top, seed 3), the reset term of the partition's
``open_pulse`` (top, seed 2), and the reset term of the overflow flag in
``firn_part`` and the early take's overflow bit stuck at 0 (partition,
seed 2).

Hand-off
--------

``make handoff`` on the working build with the fixed top wrote all 23
views. The LEF abstracts and pin orders of both levels equal release 1.1's
(run r18) byte for byte, so no difference is listed. The timing models,
netlists, parasitics and GDS differ, since the logic changed. The views
were not read back.

.. image:: img/firn_top_spares.png
   :width: 200

.. image:: img/firn_part_spares.png
   :width: 200

The pictures frame every spare cell in red: 34 groups in the spine and 14
in the partition (``make spare_pictures``).

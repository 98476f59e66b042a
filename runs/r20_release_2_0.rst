r20: release 2.0, signed off
============================

A fresh clone of commit c806361, with the lock beside it, ran ``make
signoff`` once, and then ``signoff run --release`` on both levels in the
same clone. The clone's partition DEF and timing views equal the working
build's byte for byte. The seeded DRC draws ran on the working build's top,
which is the same layout. Commits after c806361 add a partition bench and
records; their mutant and coverage runs are below.

What changed since run r19
--------------------------

Commit 81358fe puts a buffer on the test pin of every clock gate that
stands over 100 um from its scan-enable driver, which mends the one slew
miss of run r19 (328 ps at SS against 320 ps on partition 1's root clock
gate). Commit c806361 makes that round and the timing repair of the routed
top share one procedure, with both final DEFs unchanged. The RTL and the
top bench are those of run r19 (RTL frozen at commit ca07550).

make signoff
------------

The clone built both levels from the RTL on 6 threads, ran the partition's
configuration to its verdict and then the top's, both with ``-j 4
--record``, and then the own checks. The sign-off runs ended::

  SIGNOFF PASS firn_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS firn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  own checks passed
  signoff passed at both levels, with the own checks

It took 152 minutes, sharing the machine with the seeded draws and the
partition's release run.

The top's electrical check, which failed in run r19, passed with 19 of 19
items. ``signoff run --release`` in the same clone then ended::

  SIGNOFF PASS firn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS firn_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run took 49 minutes with ``-j 8``. Both release runs
compared the lock and the record (``runs/signoff.csv``, written by this
run's ``--record``).

====================================  ==================  ==================
figure (sign-off)                     firn_part           firn_top
====================================  ==================  ==================
setup at SS, hold at FF               +43.3, +13.5 ps     +24.0, +15.1 ps
IR drop (share)                       0.63% (1%)          1.76% (2%)
power at TT                           87.2 mW             718.4 mW
utilization (sign-off, with spares)   63.2%               74.7%
placed cells                          14,119              49,435
DRC markers outside stock classes     0                   0
router violations                     0                   0
mutants, all and control              29/30, 19/20        29/30, 19/20
coverage, lines and branches          98.9%, 98.8%        99.4%, 99.3%
epoch, latency, BIST (cycles)         653, 11, 5,131      same bench
====================================  ==================  ==================

The size is 8 x 14,119 + 49,435 = 162,387 standard cells as placed, taps
and fill apart, of which 8 x 224 + 544 = 2,336 are spares. The top has
eight cells more than in run r19. Seven are the test-pin buffers, which
the closure log lists; we did not trace the eighth.

Slack of the top, release 1.1 (run r18) against this run, worst of the
three modes, in ps (the partition's figures equal run r19's)::

  SS setup  +30.1  +24.0   u_clk_root.enable[7] to shard 7's apply output register
  SS hold   +37.2  +39.7
  TT setup  +196.1 +197.2
  TT hold   +24.1  +23.8
  FF setup  +249.3 +252.1
  FF hold   +13.7  +15.1

The SS setup path is the one that run r19 explains (a root clock gate's
enable register, clocked 140 ps ahead of the apply stage, with hold
buffers on the path).

Own checks
----------

On the clone's build::

  flat_timing: PASS in func, shift and bist at SS and FF (setup +19.2 ps at SS, hold +13.5 ps at FF, +11.1 ps in shift at FF)
  XCHECK PASS
  SCAN PASS 8 chains / SCAN PASS 80 chains (longest 316 and 693)
  bist_netlist: rtl, part and top PASS, 5131 cycles from the pin, at most 5143 in 34 runs, 96 of 96 macros reported faulty when armed
  slvt_share: firn_part 24.0%, firn_top 18.5%
  sram_slack: PASS (41.4 ps)
  idle_power: PASS, 11.1% (10.19 of 91.63 mW)
  unit_benches: PASS, all 15 runs

The shift-mode hold of flat timing rose from +10.2 ps (run r19) to +11.1
ps with the test-pin buffers; every other own figure equals run r19's.

Seeded draws
------------

DRC, ``--only drc`` at ``--seed 2`` and ``--seed 3`` on the top, each with
its own ``--out``: both passed, with no marker outside the stock classes
(244 of the 1,219 windows each). The partition's layout is that of run r19,
whose seeded DRC draws passed.

Mutants. The top's RTL and bench are unchanged since run r19, so its seeded
draws there stand (seed 2: 28 of 30 and 16 of 20; seed 3: 28 of 30 and 20
of 20). The partition now has a second bench (below), and its draws ran
again on commit bf0b1f8 with ``--only design,bench,mutants,coverage``,
the three draws side by side with ``-j 3`` each:

==============  ====================  ====================  ==========
draw            partition, r19        partition, now        bar
==============  ====================  ====================  ==========
default         29/30, 19/20          29/30, 19/20          85%, 70%
seed 2          27/30, 19/20          29/30, 20/20          85%, 70%
seed 3          29/30, 19/20          30/30, 20/20          85%, 70%
==============  ====================  ====================  ==========

A mutant that hangs a run counts as caught. With the partition's own
bench alone, which is what binds at a release, the draws give 29, 27 and 29
of 30 and 19 of 20 each. Coverage of the partition is 99.3% of lines and
99.2% of branches with both benches, and 98.9% and 98.8% with the top
bench alone.

The stall bench
~~~~~~~~~~~~~~~

At the top the spine takes every lane in time, so no partial saturates and
the partition's overflow flag (PORT p bit 16) never rises. Run r19 left two
partition mutants for that reason: the flag's reset term inverted (the flag
is cleared in every cycle) and bank 3's early-take overflow held at 0. A
second bench of the partition alone, ``tests/part/firn_part_stall_tb.sv``,
plays the spine on the partition's ports and can hold ``drain_ready`` low.
It is an extra bench of ``signoff/firn_part.toml``, so it counts for
mutants and coverage, and not at a release. Its ``overflow`` test
saturates a pair of counters and then one counter alone in every bank with
the lanes stalled, and checks the flag before and after, through a BIST
run and across a core reset, with every delta's packets and bytes. Its
``stall`` test holds a sweep behind stalled lanes for 1,500 cycles while
events and spacing faults arrive. Its ``apply`` test sends single and
back-to-back merged deltas to eight totals and reads each total back
against the interface's epoch rule. The tests check that ``clk_req`` is
low at the end of a core reset, high at every beat of a read and from the
cycle after an apply is taken to its ``apply_done``, and low again at rest,
as the interface's reset table and its ``clk_req`` paragraph say. The six
runs take well under a second together.

Each check was seen to fail on a changed copy of the RTL, never committed.
Some of the failing lines::

  overflow flag clear after a pair of counters of bank 3 saturated with the lanes stalled
  overflow flag lost in a BIST run after a pair of counters of bank 0 saturated
  counter 792 sent 73 packets and 147383 bytes, neither a take nor held at the maximum
  clk_req high at the end of a core reset
  clk_req low at beat 0 of a status read
  clk_req low 1 cycles after an apply was taken, before its apply_done
  total 89 reads 05000000000bbd59000000000c577552, 06000000000bbd59000000000c577552 expected
  no apply_done within 32 cycles of an apply
  clk_req high 40 cycles after the last apply and read

The bench has known limits. It counts on two takes waiting on a stalled
lane (the output register and the priority slot), so a lane with more room
makes it fail rather than pass. The end of the memory clear shows at no
partition port, so it waits a fixed 296 cycles after each reset and BIST
run. It expects takes before the first epoch after a reset to be stamped
0, which the interface implies without stating. It checks only bits 17:0
of a status read, opens its stand-in clock gate straight from ``clk_req``
rather than through the spine's path, and makes one BIST run. Its applies
use eight totals and two epochs, and it reads totals only at rest.

The survivors
~~~~~~~~~~~~~

Of the four survivors that run r19 left unexplained, the stall bench
catches the two at the partition, and its apply test also catches seed
3's ``u_total_apply.busy`` survivor (an apply that does not raise
``clk_req``, which the spine's 16-cycle hold covers at the top). The two at the top have no effect at any
port, for these reasons.

- ``u_evt_in.write_ptr`` reset to 1 (top, seed 3). The queue then holds a
  phantom entry after the reset. Every core reset is followed by the
  memory clear, which holds the counting path in reset and empties the
  queue (``drain_sweep`` pops on ``flush``), so the entry is dropped
  uncounted before the first event is taken. The proof could not decide it
  within its minute, since the clear lasts over 5,000 cycles.
- ``open_pulse`` keeps no reset term (top, seed 2). It then follows
  ``epoch_open`` during the partition's counting reset, and every register
  that reads it is in that reset. The spine's epoch tracker holds its open
  pulse low through a BIST run and every memory clear (``hold``), which
  ends no sooner than the partitions leave their clear, and the pulse then
  passes registers on its way to a partition. So ``epoch_open`` is low in
  the partition's last reset cycle, and the first cycle after it starts
  the same way.

The partition's survivors left are the kinds that runs r18 and r19
explain: a lane's room check and the event queue's full flag (default
draw), and a bank read held enabled (seed 2). So are the top's.

Hand-off
--------

``make handoff`` in the clone wrote all 23 views in 22 seconds, since the
layouts were built. The LEF abstracts and pin orders of both levels equal
release 1.1's (run r18) byte for byte, so no difference is listed. The
timing models, netlists and parasitics equal those that the working build
wrote. The top's GDS has the same records as the working build's, and
differs only in the dates of its library and structure headers (311
records). The views were not read
back into a chip-level flow.

.. image:: img/firn_top_spares.png
   :width: 200

.. image:: img/firn_part_spares.png
   :width: 200

The pictures of run r19 stand, since the layouts differ only by the seven
test-pin buffers: spare cells framed in red, 34 groups in the spine and 14
in the partition (``make spare_pictures``).

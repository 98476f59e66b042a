r18: release 1.1
================

Release 1.1 is commit 3f0717d. A fresh clone of that commit, with the lock
beside it, ran ``make signoff`` once, and then ``signoff run --release`` on
each ECO configuration in the same clone, each with its own ``--out``.

What changed since run r17
--------------------------

The bench checks of ff0e156 joined the top bench, and the developer benches
now run under make. Until this run nothing ran the partition's, the spine's
and the memory units' benches but a person, and three faults had crept in:

- The partition bench's ``bist`` test failed on both releases with one
  counter short (``counter 462 drained 3/33671 of 2/20912``). The bench
  judged an event's drop at the edge where the port sampled it, but the
  partition decides at its capture register one edge later, so at the end
  of a memory clear the bench booked as dropped an event that the partition
  accepted and drained. At the start of the run the same slip cancelled out
  in the drop count. The interface ties neither edge down, and every event
  was either counted as dropped or drained once, so the RTL is right. The
  bench now books each event at the capture edge.
- The apply-stage bench expected 0 from a status read at address 0x105,
  while the interface says the partition ignores the low address bits of a
  status read (the RTL was changed to that before release 1.0, the bench
  was not).
- The memory-unit and spine-system scripts did not build, since they
  predate the memories' fault package.

``make unit_benches`` now runs them all (every partition test, the spine
bench, the spine with real partitions, the apply stage and the March
engine, about 30 s), in CI and in release 1.1's own checks. It was seen to
fail on an RTL that admits events an edge late (``counter 462 drained
2/20912 of 3/33671``, 4 errors) and on the old status-read expectation. The
benches' changes are in ``eco/tb.patch``; the 1.0 benches stay as they
were, and two of their scripts still do not build against the 1.0 tree.

make signoff
------------

The clone built both 1.0 levels from the RTL on 6 threads, applied the ECO
at both levels, ran the partition's ECO configuration to its verdict and
then the top's, both with ``-j 4 --record``, and then the own checks on the
ECO databases with the patched sources. It took 136 minutes, sharing its
first 40 with the seeded mutant runs below and with a clean CI run of the
same commit (which passed in 26.6 minutes), and ended::

  SIGNOFF PASS firn_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS firn_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  unit_benches: PASS part_bist
  ...
  own checks passed
  signoff passed at both ECO levels, with the own checks

The 1.0 final DEFs of this build and its ECO DEFs and netlists equal those
of runs r16 and r17 byte for byte, so the layout pictures of run r16 stand
(the new cells framed in red; ``runs/img/firn_part_eco.png`` and
``runs/img/firn_top_eco.png`` equal this build's). ``--record`` found every
figure equal to the rows that run r16 wrote to runs/signoff.csv, which is
unchanged.

==================================  ==================  ==================
figure (sign-off)                   firn_part_eco       firn_top_eco
==================================  ==================  ==================
cells added (goal)                  8 (at most 12)      4 (at most 6)
cells removed, resized, moved       0, 0, 0             0, 0, 0
nets rerouted (goal)                22 (at most 40)     11 (at most 20)
setup at SS, hold at FF             +42.4, +15.2 ps     +30.1, +13.7 ps
IR drop (share)                     0.55% (1%)          1.76% (2%)
power at TT                         87.2 mW             718.3 mW
DRC markers outside stock classes   0                   0
mutants, all and control            29/30, 19/20        29/30, 19/20
coverage, lines and branches        98.9%, 98.8%        99.4%, 99.3%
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

The own checks::

  flat_timing: PASS in func, shift and bist at SS and FF (setup +24.0 ps at SS, hold +13.8 ps at FF)
  XCHECK PASS (900 clk_core and 159 clk_reg samples, 0 unknown)
  SCAN PASS 8 chains / SCAN PASS 80 chains
  bist_netlist: rtl, part and top PASS, 5131 cycles from the pin, at most 5143 in 33 runs, 96 of 96 macros reported faulty when armed
  slvt_share: firn_part 20.8%, firn_top 18.5%
  sram_slack: PASS (35.9 ps)
  idle_power: PASS, 11.5% (10.480 of 91.470 mW)
  unit_benches: PASS, all 15 runs

The default mutant draw left the survivors that runs r11 and r16 explain:
at the partition a lane's room check, which only closes a sweep window that
had room, and the event queue's full flag, which never rises at one event
every two cycles; at the top the spine's hold counter, which the release
1.1 clock request makes margin and the spine bench checks, and a register
file's read enable held high, whose extra reads the interface allows.

Other draws
-----------

The bench of ff0e156 changed only the top bench since the seeded runs of
run r16, so ``--only mutants`` was run again at ``--seed 2`` and ``--seed
3`` on both ECO levels, each with its own ``--out``, in the working build
of commit 457f599, whose patched RTL and top bench equal this commit's
(the later commits change only the developer benches, which sign-off does
not run):

==============  ===============  ===============  ===============
draw            firn_part_eco    firn_top_eco     bar
==============  ===============  ===============  ===============
default         29/30, 19/20     29/30, 19/20     85%, 70%
seed 2          27/30, 19/20     28/30, 16/20
seed 3          29/30, 19/20     28/30, 20/20
==============  ===============  ===============  ===============

Every survivor is one that run r16 lists with its reason: the partition's
overflow flag and the clock request's reset and apply terms, which only the
partition bench sees (now run by ``unit_benches``), extra partial and total
memory reads, bit 100 of a total read's beats (bit 52 of its packets), the
open pulse's reset term, the slot of a bank's sweep window, a collar's test
enable after reset, a queue entry after reset that the memory clear
overwrites, and a lane clock gate held open.

The seeded DRC draws of run r16 were not repeated, since the layouts are
the same byte for byte. Those draws put every new cell inside a drawn
window (the partition's in 3 to 4 of its 36 windows, the top's 4 cells in
one of its 244), and found no marker outside the stock classes.

The release runs
----------------

In the same clone, once the partition's ``make signoff`` run had passed,
``signoff run signoff/firn_part_eco.toml --release`` judged the partition
(``-j 4``, its own ``--out``); the top's release run started once ``make
signoff``'s top run had passed and written its record, and ran beside the
own checks::

  SIGNOFF PASS firn_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS firn_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both passed ``lock`` against the locked limits and ``record`` against
runs/signoff.csv (21 and 22 figures). Every figure in their reports equals
the make signoff run's but the bench's simulation time. They took 30 and
109 minutes.

``make handoff`` on the same build then wrote all 23 views of release 1.1
in 30 s without rebuilding a stage. Every view but the top's GDS equals
that of the working build of runs r15 and r16 byte for byte (the GDS
differs in its time stamps), and the partition's LEF equals the 1.0 LEF of
this build. The views were not read back in this run.

What was not run
----------------

The release runs leave out what their notes say: the deck ran on 36 of the
partition's 104 windows and 244 of the top's 1,219, and the markers of the
rule classes that stock blocks break are not judged. The memories are black
boxes with typical-only timing views and estimated power, so the SRAM paths
and the power figures are estimates. Seeded draws of checks other than DRC
and mutants were not run, the seeded DRC draws were not repeated on this
identical layout, and the hand-off views were not used in a chip-level
flow. Our own proof of the top's ECO
netlist still ends undecided, so sign-off's ``equiv`` and ``rtl`` stand for
it.

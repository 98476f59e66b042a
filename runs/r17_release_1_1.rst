r17: make signoff of release 1.1 with the answered survivors, and release runs
==============================================================================

A fresh clone of commit eec19fb, with the lock beside it, ran ``make
signoff`` once. The commit holds the bench checks of a9148d2, which answer
the survivors of the seeded draws of run r16, and the interface sentence on
partial bank reads. Design, layouts and scripts are those of r16, and so are
the ECO DEFs. It ended::

  SIGNOFF PASS firn_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS firn_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with every own check passing but one::

  bist_netlist: rtl FAIL, bist_tb: FAIL, 1 runs report a number of faulty macros other than the number armed
  own checks failed: bist_netlist
  signoff failed: own_checks

The bench's new March direction check (from a9148d2) arms a fault for two
cycles at one point of the run, so that exactly one bank of a pair reports
it. The BIST check counts the macros armed at the end of each run and
requires that many reports; here it saw 0 armed and 24 reported::

  bist_tb: run 11, 5131 cycles, 0 macros armed, 24 reported: 026 026 026 026 026 026 026 026

The check now lists a run whose armed faults change while it runs without
holding it to the count rule, since the bench judges that run itself. The
other runs keep the rule. On the RTL it then passed (33 runs, 96 of 96
macros reported when armed), and then on both routed ECO netlists in the
working build, with the bench of ff0e156::

  bist_netlist: part PASS, 5131 cycles from the pin, at most 5143 in 33 runs, 96 of 96 macros reported faulty when armed, limit 20000
  bist_netlist: top PASS, 5131 cycles from the pin, at most 5143 in 33 runs, 96 of 96 macros reported faulty when armed, limit 20000 Because make signoff failed, **release 1.1 is not signed off
by this run**: the next ``make signoff`` from a clean checkout repeats it
with the mended check and the later bench checks of ff0e156.

The other own checks passed: flat timing in every mode, the four-state reset
check, scan shift through 8 and 80 chains, SLVT share, SRAM paths and idle
power. The sign-off figures are r16's: setup +42.4 and +30.1 ps at SS, hold
+15.2 and +13.7 ps at FF, IR drop 0.55% and 1.76%, 8 and 4 cells added with
none moved or removed, 22 and 11 nets rerouted, no DRC marker outside the
stock classes, mutants 29 of 30 and 19 of 20 at both levels, coverage
98.9%/98.8% and 99.4%/99.3%. ``--record`` wrote the figures to
runs/signoff.csv.

Release runs
------------

In the same clone, ``signoff run --release`` judged each ECO configuration
with its own ``--out``, the lock compared and the record held::

  SIGNOFF PASS firn_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS firn_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The partition's release run started once the partition's make signoff run
had passed. The top's started while make signoff's top run was still going,
to save an hour; its record check then read the top's rows of run r16 in
the clone's runs/signoff.csv, which r17's run replaced with equal figures.

Both release runs passed, but they judged the build of a ``make signoff``
whose own checks failed, and a bench that has since gained checks, so they
do not make this build release 1.1.

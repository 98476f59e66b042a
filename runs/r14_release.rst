r14: release 1.0
================

Release 1.0 is commit 18ed51e. Its design, constraints, scripts and bench
are those of commit cda67f5, which run r13 built from a clean checkout and
signed off with ``make signoff``. The commits in between added only run
records and documents. The checkout of r13 was brought to 18ed51e, with the
locked limits beside it, and judged at each level with
``signoff run signoff/NAME.toml --release`` on the build of r13 (partition
``-j 3``, top ``-j 5``)::

  SIGNOFF PASS firn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS firn_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs passed ``lock`` against the locked limits, and ``record`` against
the figures that r13 wrote to runs/signoff.csv (21 and 22 figures within
2%). Nothing was open: signoff/pending is empty. The figures equal r13's.

``make handoff`` on a copy of the same build wrote all 23 views in 26 s
without rebuilding a stage (top GDS, LEF and Liberty at SS, TT and FF, both
levels' netlists, SPEF, mode constraints and pin order, and the partition's
LEF, Liberty and budgets).

What the release runs leave out, as their notes say: the deck ran on 36 of
the partition's 104 windows and on 244 of the top's 1,219, and the markers
of 13 and 18 rules that stock blocks break too are not judged. The memories
are black boxes with typical-only timing views, so the SRAM paths and the
power figures are estimates. The hand-off views were read back by the timer
and by OpenROAD, and were not used in a chip-level flow.

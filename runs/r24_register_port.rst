r24: the register port's held command through a register reset
===============================================================

Release 3.0's register port cleared its held command at a register reset,
while the core could still take it. This run lays out the top again with
the command held through the reset, and signs off both levels, flat timing
and our own checks.

Cause and fix
-------------

The register side holds the command (write, word address, two data bits)
beside a request level that the core synchronizes. A register reset
dropped the request and cleared the command at the same ``clk_reg`` edge,
but the core still sees its synchronized copy of the request for two core
edges after it, and each command bit is bounded only by the 666 ps crossing
bound, with no relation between bits. A core edge just after that
``clk_reg`` edge can therefore take a mix of old and new bits. Now the
command register has no reset and changes only as a request rises, so the
core takes the whole command or nothing (commit 0a29aad). The crossing's
reason in the top's sign-off configuration states the register reset. The
read data in the other direction changes only with the acknowledge, or at a
core reset while the core sees no request, and the register side takes it
only while it waits for that acknowledge, so it needed no change.

The register port's unit bench (commit f087cf4) runs ``reg_if`` with
``reg_core``: a write of 3 to word 6 (byte address 0x0018, no register)
held by the memory clear after a core reset, the register reset acting at
the ``clk_reg`` edge after the clear's end, and the core edge 100 ps and
300 ps after that edge. Bits 13:2 of the word arrive after 30 to 85 ps,
bits 1:0 after 510 and 530 ps, the data after 550 and 570 ps and the write
after 600 ps. A third run has no wire delay. On the register port before
the mend every run failed::

  reg port: core decodes write=1 word=2 data=3 at 82766 ps
  ERROR: the core decodes an access that the host never made
  ERROR: epoch request from a CONTROL write that the host never made
  ERROR: BIST start from a CONTROL write that the host never made
  reg port: core offset 100 ps, skew 1, 2 decodes
  UNIT FAIL: 3 errors
  ...
  reg port: core decodes write=0 word=0 data=0 at 82966 ps
  ERROR: the core decodes an access that the host never made
  reg port: core offset 300 ps, skew 0, 2 decodes
  UNIT FAIL: 1 errors

With the mend all three decode ``write=1 word=6 data=3`` and then the ID
read, and pass. The bench is one of the own checks' developer benches.

Layout
------

The change is in the spine, so the top was laid out again by the normal
flow. The first layout of the new top missed by one path in sign-off::

  fail setup/func/SS: -0.001571 ns (at least 0), gen_part_lanes[0].gen_lane[1].u_lane.u_input.in_ready$_SDFF_PP0_/QN to u_part0/drain_ready[1]; 1 of 22230 endpoints miss

Lane 1 of partition 1 had +3.8 ps on the same kind of path. The flow's
closure had read +1.7 ps and could not reach its 5 ps margin, because
repair resizes only the logic between registers, and the launch flop was
an RVT ``SDFHx1`` with 94 ps from clock to ``QN``. The closure now gives a
path still short of the margin when the routed round starts the SLVT flop
of the same footprint and pins, which moves no wire (commit e0a9cbe). It
took two flops, the flow's final setup rose to +6.5 ps, and sign-off's
slack and electrical checks passed at +11.8 ps setup and +12.3 ps hold.

===================================  ================  ================
top, sign-off                        before the swap   after
===================================  ================  ================
setup at SS                          -1.6 ps           +11.8 ps
hold at FF                           +12.3 ps          +12.3 ps
flow's own final setup at SS         +1.7 ps           +6.5 ps
===================================  ================  ================

The worst setup path now runs from partition 2 into a lane's input
register, and the worst hold is a scan path in the merge tree::

  setup/func/SS  0.0118 ns, u_part2 to gen_part_lanes[2].gen_lane[1].u_lane.u_input.spare_data[34]$_DFFE_PP_
  hold/func/FF   0.0123 ns, u_merge_xbar.s4_match[20]$_DFFE_PP_ to u_merge_xbar.s4_match[23]$_DFFE_PP_

Sign-off
--------

A clean clone with the lock beside it and an empty build folder built the
partition at commit f47c2a0 and ran ``make release_part``, the
partition's release run (``-j 4``). The clone then moved to commit 46fa91f,
which changes no input of the partition's layout (its stamps held, and its
final DEF equals that of the working build), and ran ``make signoff_top``
(``-j 4 --record``), ``make own_checks`` and ``make spare_pictures``, all
on 6 threads. The working build of 46fa91f gave the same top DEF. The
runs ended::

  SIGNOFF PASS firn_part_1500mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL firn_top_1500mhz (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
  own checks passed

The top's ``levels`` check failed on the partition's report alone::

  fail firn_part: build/signoff/firn_part_1500mhz/report.json says PASS, but changed since: rtl/spine/reg_if.sv

The partition's bench is the top's bench, which tests each partition where
it stands, so the partition's run reads the spine's RTL too, and its
report from commit f47c2a0 does not cover the changed ``reg_if``. Moving
the clone instead of running ``make signoff`` whole saved the partition's
hour but left its report stale. The clone then ran ``make signoff_part``
at 46fa91f (``-j 8 --record``, 38 minutes), and a top run of ``--only
levels`` into a folder of its own::

  SIGNOFF PASS firn_part_1500mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  levels       1 of 1 items passed, 11 s

Every check of the top has therefore passed on this layout, but not in one
run, and the top is not signed off by a whole ``make signoff`` yet.

The partition's figures equal those of run r23, as its layout does, and
its record rows did not change. A release run judges mutants with the
main bench alone, so the take bench's catches do not count there, and the
draw left ``early_take.sv:50`` (bit 7 of bank 3's base packets held at 1
in the half-range test) and the known drain lane survivor, 28 of 30 and
19 of 20. The normal run, with the take bench, left the drain lane
survivor alone, 29 of 30 and 19 of 20.

=====================================  ==================  ==================
figure                                 firn_part           firn_top
=====================================  ==================  ==================
setup at SS, hold at FF (sign-off)     +39.8, +17.0 ps     +11.8, +12.3 ps
IR drop (share)                        0.87% (1%)          1.85% (2%)
power at TT (sign-off workload)        91.8 mW             757.6 mW
utilization (sign-off, with spares)    64.1%               74.9%
placed cells                           15,138              51,877
router violations, DRC outside stock   0, 0                0, 0
mutants, all and control               29/30, 19/20        29/30, 19/20
coverage, lines and branches           98.9%, 98.8%        99.2%, 99.1%
epoch, latency, BIST (cycles)          667, 11, 5,131      same bench
SRAM paths at SS (estimate)            40.5 ps             --
SLVT share                             25.1%               21.7%
scan chains, longest                   8, 316              80 ports, 693
spares (groups, cells)                 14, 224             32, 512
=====================================  ==================  ==================

Across both levels, flat timing gave setup +7.7 ps at SS (func and bist)
and hold +9.6 ps at FF (shift), against +5.7 and +9.8 ps in run r23. The
bench's bist run took 5,131 cycles on the RTL, on the partition's netlist
under the RTL top and on both routed netlists, and each found all 96
macros faulty when armed. Idle power was 11.3% of full load (11.20 of
99.54 mW of standard cells at TT). Every developer bench passed, the
register port's three runs among them, and both unit proofs passed.

The top's SLVT share rose from 19.2% to 21.7%. The two swapped flops
account for little of it, and the rest is the new layout's own repair. The
placer put 32 spare groups at the top, against 35 in run r23.

The size is 8 x 15,138 + 51,877 = 172,981 standard cells as placed, taps
and fill apart. The top's DRC ran on 244 of the die's 1,219 windows, with
501,645 markers in the 17 rules that stock blocks break too, which are not
judged. Its ``rtl`` check notes that 4 of 32,300 compare points
(``u_inflight.accepted_sum`` and ``popped_sum`` bits) rest on 20,000 random
cycles rather than a proof. The top's mutant survivors are of kinds known
from earlier runs: ``clk_root.sv:42`` (a hold counter bit held at 0) and
``sram_collar.sv:93`` (a register file's read enable held at 1). The
record in ``runs/signoff.csv`` holds the top's new figures (setup 0.011753
ns, hold 0.012339 ns, 37,841 synthesized cells, 497,680 um of wire).

The CI script passed on a clean clone of commit 37b6bbd, and on commit
ba950d2 before the closure change.

Not run
-------

A whole ``make signoff`` of commit 46fa91f, and the top's ``--release``
run: the top's sign-off took 199 minutes, most of it in the DRC windows,
and neither fitted in the time left after it. The seeded DRC and mutant
draws and ``make handoff`` were not run on this layout. The pins and the outline come from the same floorplan
scripts as in run r23, whose LEF abstracts equalled release 2.1's, but
the abstracts of this layout were not compared.

Pictures
--------

The top's final layout with its spare cells framed in red, drawn by ``make
spare_pictures`` in the clone; the partition's is unchanged from run r23:

.. image:: img/firn_top_3_0_spares.png
   :width: 240

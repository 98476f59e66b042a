r09: the top's DRC classes traced and fixed at their cause
===========================================================

Run r08 left the top with two classes of the deck's markers that stock
blocks don't have: 40,838 of V6.S.1-2-3 and 2,397 of M4.W.3, in the 244
windows that the deck sampled. We read every marker's place in
drc/violations.txt of that run, found the shapes under it in the merged GDS
with KLayout, and fixed each class in the script that drew it.

V6.S.1-2-3
----------

The markers lie in rows 0.54 um apart, which is the rail pitch, in the spine
(x from 80 to 140 um) and in the margins between the partitions and the die
edge. A few of them::

    V6.S.1-2-3 115.449 162.794 115.483 162.826
    V6.S.1-2-3 115.581 162.794 115.615 162.826
    V6.S.1-2-3 223.515 202.214 223.549 202.246

They are the V6 cuts of the via stacks that join the M1/M2 rails to the top's
M7 straps. The generated array puts its 32 nm cuts 66 nm apart, so they stand
34 nm apart, and the rule asks for 45. The partitions' M6-to-M7 arrays
already had a pitch of their own and showed no marker. The stack's connection
now has a cut pitch of 80 nm (commit f38a08c): the arrays in the routed top
are ``via6_7_544_36_1_7_80_80``, seven cuts 48 nm apart.

M4.W.3
------

Every one of the 2,397 markers is a vertical edge 96 nm long, in pairs
216 nm apart, for example::

    M4.W.3 198.168 135.792 198.168 135.888
    M4.W.3 198.384 135.792 198.384 135.888
    M4.W.3 200.328 135.792 200.328 135.888

We looked up the M4 shape under each marker in the merged top GDS, with its
cell path. All 2,397 come from one shape, ``VIA_via4_5_216_96_2_1_250_58``
inside ``firn_part``, which is the via between the partition's memory straps
on M5 and the memories' supply pins on M4. So the markers were not made by
the merge, its transform or origin, the abstract or the top's wires. They
lie over partitions of both columns, at the same local places in each. The
partition's own run did not show them. It takes the memories, which have no
layout, as their LEF pins (its drc note says so), and there a pad joins a pin
strip 8.3 um long. In the top's window at (198.17, 135.84) the pad stands
alone, with no pin strip under it.

The memories' pins on M4 are 96 nm tall, and the 216 nm memory straps take
the kit's wide power via rule, which grows the via's M4 pad to the pin's
height. Where the pad stands alone, a pad 96 nm tall is an even multiple of the 24 nm minimum width, which
M4.W.3 forbids. With one row of cuts the rule still grew the pad to 96 nm.
On 120 nm straps the plain via array is used, with one row of two cuts and an
M4 pad 104 by 24 nm, the same via that the core grid uses at every rail, and
the partition's grid now draws them so (commit f38a08c). The partition's GDS
holds no 216 by 96 via any more.

Results
-------

Both levels were rebuilt from commit f38a08c (with the RTL changes of
d0224fc for review cases C2 and C4) by ``make part top`` on 6 threads and
judged by three runs: a drc run of the top (``--only drc``, 244 windows),
a whole run of the partition with ``--record``, and a run of the top's
physical and timing checks (``--only ir,power,levels,lvs,routing,slack,
electrical,grid``) after the partition's run had passed.

The top's drc run found no marker outside the classes that stock blocks
break, and failed only on the pending row, which then went::

  FAIL  drc          3 of 4 items passed, 2600 s
          fail pending/*: nothing fails under the pending row firn_top:drc: remove the row
          note: 511473 markers lie in 18 rules that stock blocks break too, and are not judged

Its windows also held M4.W.5 markers at x = 106.80 um, on VIA34 pads whose
wire lies just outside the window. The same kind stood in r08's windows, and
sign-off counted neither, so they are the window's edge and not the layout.

The partition ended SIGNOFF PASS (28 checks). The top's partial run passed
all eight checks it ran, ``levels`` too, now that a passing partition run
had judged the GDS it read. That run also took each partition's power from
the partition's run (87.15 mW each, 718.3 mW in all), where r08 had counted
the partitions at 0 W, so the top's IR drop below is the first with the
partitions' current.

=================================  ==================  ==================
figure                             r08                 r09
=================================  ==================  ==================
top, V6.S.1-2-3 markers            40,838              0
top, M4.W.3 markers                2,397               0
partition, setup / hold            +41.1 / +13.0 ps    +42.4 / +15.2 ps
top, setup / hold                  +25.7 / +12.1 ps    +30.1 / +13.7 ps
partition IR drop, VDD / VSS       0.39 / 0.68%        0.55 / 0.48%
top IR drop, VDD / VSS             0.94 / 0.87%        1.74 / 1.76%
                                   (partitions 0 W)    (partitions 87 mW)
partition mutants, all / control   27 of 30, 19 of 20  29 of 30, 19 of 20
SRAM paths with collars, setup SS  +36.9 ps            +35.9 ps
=================================  ==================  ==================

The top's drop of 1.76% stays inside its 2% share, and with the partition's
0.55% the worst rail sums to 2.3% of the 3% limit. The drop peaks over the
partitions (12.3 mV at u_part1), so the M7 straps over them and the mesh
carry the new current. The partition's VDD drop rose from 0.39% to 0.55%,
with its peak at a total macro, and its VSS drop fell from 0.68% to 0.48%.
The narrower memory straps are the likely cause of the first, which we did
not trace further.

The worst collared SRAM path, which ``make sram_slack`` reports, is the
partial update of bank 6: from ``g_bank[6].u_collar.g_sram.u_sram.u_macro``
pin ``rd_out[2]`` through the forwarding and the add to ``wd_in[9]`` of the
same macro, 35.9 ps against the 35 ps required (an estimate on the memory's
typical-only view).

The top's other checks (bench, mutants, coverage, gate-level simulation,
equivalence, crossings and the rest) were not run here. They run in the
whole run of r13.

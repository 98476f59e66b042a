r08: whole sign-off runs of both levels on the frozen RTL
=========================================================

Both levels were rebuilt from commit 7933957 (RTL frozen at 4c1cfb6, the
partition grid of c95a446 and 2252077, the top grid of 95ed2cc with IR
sources under each bump, the top's boundary registers balanced to the
partitions' leaves) with ``make part top`` on 8 threads, and judged by
``signoff run signoff/firn_part.toml -j 4 --record`` and
``signoff run signoff/firn_top.toml -j 6 --record`` side by side, then by
``make own_checks``.

.. image:: img/firn_top_final.png

==================================  ==================  ==================
figure                              firn_part           firn_top
==================================  ==================  ==================
setup slack, worst of all modes     +41.1 ps (SS)       +25.7 ps (SS)
hold slack, worst of all modes      +13.0 ps (FF)       +12.1 ps (FF)
static IR drop                      0.68% (VSS)         0.94% (VDD)
power of the workload               87.2 mW             --
utilization after placement         61.6%               74.9%
router and DRC violations           0                   0
coverage, lines and branches        98.9%, 98.4%        same bench
mutants, all and control            25 of 30, 19 of 20  26 of 30, 16 of 20
==================================  ==================  ==================

The partition passed 26 checks and failed one, mutants, by one mutant. The
survivors are a lane queue's room check, the BIST engine's phase after
reset, a status address that the spine never sends, and the fail flags of
two memory collars. The last two show only when a fault lies in bank 1 or
in total macro 11, and the bench planted faults in one bank and one total
macro. The bench now faults every macro position in some partition (commit
a5f792d); with it a mutants run (``--only mutants``) caught 27 of 30 and 19 of 20, and a second whole run of the partition on that bench ended SIGNOFF PASS.

The top passed 27 checks, including every timing mode and corner, gate
simulation of both netlists, equivalence with the synthesized netlist and
with the RTL, LVS after the GDS merge placed the mirrored partitions by their
outlines (commit 679b3d1), and IR drop with the bump sources. It failed two:

* drc: 40,838 markers of V6.S.1-2-3 (via spacing) in the M6-to-M7 via arrays
  of the new top grid, which need a wider cut pitch, and 2,397 of M4.W.3
  (M4 width an even multiple of its minimum) over the right-column
  partitions, not yet traced. The partition's own GDS passes the deck.
* levels: the top's run started before the partition's passing run, so no
  partition run had judged the GDS it read. Run alone afterwards
  (``--only levels``), the check passes.

Our own checks on the same build:

==================================  ==================  ==============
check                               figure              limit
==================================  ==================  ==============
flat timing, setup at SS            +20.6 ps            0
flat timing, hold at FF             +12.2 ps            0
partition to spine setup at SS      +31.7 ps            0
spine to partition hold at FF       +78.3 ps (R9)       0
events into partitions, hold at FF  +34.0 ps (R10)      0
SRAM paths with collars, setup SS   +36.9 ps            35 ps
idle against full-load power        11.4%               15%
SLVT share                          22.4%, 14.2%        32%
scan chains                         8 and 80 shift      800 flops
four-state reset check              no X on outputs     --
==================================  ==================  ==============

The SRAM figure and the power figures rest on the memories' typical-only
timing views and on our power estimates for them, so they are estimates.

r07: whole sign-off run of the partition
========================================

``signoff run signoff/firn_part.toml -j 4`` on the partition built from
commit c95a446 (grid with M5 straps at 2.7 um over the memory column,
closure stage on extracted wires, scan chains ending on their own buffers),
with the bench as of the same afternoon, in 20 minutes.

Twenty-six checks passed: lock, design, bench (16 items), coverage (lines
98.9% and branches 98.4%), gatesim (every run on the synthesized and the final
netlist from three random starts and from all ones), size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, slack (54 items), clocks, electrical, sdc, constrained
and exceptions. Antenna, frozen, rebuilt, levels, goals and faults had
nothing to judge.

==========================  ==========  =========================================
figure                      value       note
==========================  ==========  =========================================
setup slack, worst mode     +58.9 ps    SS, with macros timed by a typical view
hold slack, worst mode      +14.4 ps    FF
static IR drop              0.51%       VSS; 0.45% on VDD (r05: 1.18% and 1.09%)
power, workload             87.3 mW     standard cells and memories' estimates
utilization                 63.3%       after repair and the tree, before fill
placed cells                14,285      without fill, decap and taps
DRC violations              0           18,059 markers of 12 stock rules aside
==========================  ==========  =========================================

Two checks failed. Mutants caught 25 of 30 in the draw over all modules,
against 26, and 19 of 20 in control logic; a better test for the survivors is
under way. Record failed because runs/signoff.csv had no row yet.

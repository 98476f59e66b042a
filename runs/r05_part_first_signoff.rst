r05: first whole sign-off run of the partition
==============================================

``signoff run signoff/firn_part.toml -j 4`` on the r04 partition (commit
21af746), in about 14 minutes.

Passed: lock, placement, grid, size (10,930 of 58,000 cells), design, lvs
(metal traced to the cells' pins; ASAP7 has no device deck), macros,
parasitics, slack (54 items, every mode and corner), corners, routing, clocks,
constrained, exceptions, sdc and drc. Not applicable: antenna (the kit has no
rules), frozen, rebuilt, levels, goals, faults.

Failed, with the cause found:

==========  ===========================================================  ==========================================
check       what it said                                                 cause and fix
==========  ===========================================================  ==========================================
structure   test_scan_out[0..7] have drivers that can fight               the scan stitch left the RTL's tie cells on
                                                                          the scan outputs; the flow is being mended
equiv, rtl  4 registers and 2 outputs differ from the synthesized        the same chain ends
            netlist
gatesim     every run fails on the final netlist                         the same chain ends (X on shared nets)
power, ir   the workload fails on the final netlist                      the same
crossings   927 crossings between clk_core and clk_core_gated            both leave one root; the configuration now
                                                                          names them as related clocks
structure   test_mode is an unread input                                 listed under [[allow]] with its reason
electrical  24 ports meet logic with no buffer                           the flow buffers too few ports; being mended
bench       latency, resets and wake fail                                 a measurement relation, a reset window and
                                                                          test_mbist in traffic; the specification
                                                                          was settled and the bench is following it
coverage,   not run, because the bench fails                             --
mutants
record      no row in runs/signoff.csv                                   written once a run is worth recording
==========  ===========================================================  ==========================================

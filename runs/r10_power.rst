r10: idle and full-load power against sign-off
==============================================

Run r08's sign-off gave 87.2 mW for the partition and 21.4 mW for the top
under ``test=workload``, while ``make idle_power`` gave 92.1 mW of standard
cells for both levels at full load and an idle ratio of 11.4%. We took both
apart on the routed build of commit f38a08c (run r09's build), with
``make idle_power`` on two threads.

Sign-off's partition figure is mostly memory. Its instance table has 8.75 mW
of standard cells and 62.45 mW for the twelve memories from their Liberty
(3.94 mW a 256x32 and 7.73 mW a 128x64 at this workload). The 1.2 and 1.6 mW
estimates of the limits, 16.0 mW a partition, are added to each memory on
top of that, as the sign-off command documents for ``power.macro_mw``. The
top's run counted every partition at 0 W, because the partition's timing
view has no power tables and no passing partition run had judged that GDS
yet (its note: "the power of firn_part is only what Liberty and
power.macro_mw state"). Its 21.4 mW is therefore the spine alone. Added up as
sign-off would, the block draws 21.43 + 8 x 87.19 = 719.0 mW, of which
91.4 mW is standard cells.

======================  ===========  =========  ==========  ===========
mW                      sign-off     sign-off   sign-off    flat, this
                        firn_part    firn_top   levels      run
                        (r08)        (r08)      added
======================  ===========  =========  ==========  ===========
clock                   2.30         8.37       26.73       27.76
sequential              4.35         8.76       43.55       43.46
combinational           2.10         4.30       21.12       20.23
standard cells          8.75         21.43      91.40       91.45
memories, Liberty       62.45        0          499.58      499.62
memory estimate added   16.00        0          128.00      --
total                   87.19        21.43      718.99      591.07
======================  ===========  =========  ==========  ===========

The script's figure was right, but nothing showed it. It set the dump's
activity on cell outputs only, 24.7% of the partitions' pins and 27.5% of the
spine's, and the timer copied each driver's activity to its loads. The
memories' read data and the pins it drives got none. The script printed
neither its corner nor its source. With the partitions' scopes removed from
both dumps it still passed, at 135.3 mW full load and 7.9%.

Every leaf pin on a dumped net now gets that net's toggles and duty, the
memories' bus pins included, and each window is read afresh (commits
b1f6250, d4d52e6 and 0677d89). For each window the script prints the corner,
the bench run and window that gave the activity, and the annotated share in
the partitions and in the spine. It fails below 95% in either. Pins on
ungated clock nets take the clock's own rate in the timer whatever is set,
so they are counted apart. The dump gives them two transitions a cycle as
well.

==================================  ==================  ==================
figure (corner TT, func)            full load           idle
==================================  ==================  ==================
activity (routed netlists)          test=workload,      test=idle,
                                    1642-6255 ns,       1743-4579 ns,
                                    6,506 cycles        4,000 cycles
partition pins annotated            99.68% of 448,072   99.68% of 448,072
spine pins annotated                98.72% of 181,471   98.72% of 181,471
standard cells, partitions          70.31 mW            4.48 mW
standard cells, spine               21.14 mW            6.00 mW
standard cells, both levels         91.45 mW            10.48 mW
idle against full load              --                  11.5% (limit 15%)
==================================  ==================  ==================

==================================  ======================  ==============
same build and dumps                script before           after
==================================  ======================  ==============
pins annotated, partitions / spine  24.7% / 27.5%           99.7% / 98.7%
full load, standard cells           91.35 mW                91.45 mW
idle, standard cells                10.48 mW                10.48 mW
ratio                               11.5%                   11.5%
dump without the partitions' nets   PASS, 135.3 mW, 7.9%    FAIL
==================================  ======================  ==============

The failing run printed::

  vcd_activity: load.vcd has no scope power_tb/bench/dut/u_part0, ...
  idle_power: load partitions: 0 of 448072 pins annotated (0.00%), ...
  idle_power: FAIL load activity annotates 0.00% of the pins in the partitions, at least 95% needed; ...

The bad dumps were 550 MB and were not kept as a test case. Not checked here:
the flow's parasitics against sign-off's own TT extraction, and the 1.0 mW
more clock power in the flat run. Glitches and transitions to or from X are
not counted, and only the functional mode at TT is measured. The memory
figures rest on the kit's Liberty and on our estimates, so they are
estimates.

The same reading showed that the top's IR drop in r08 was computed without
the partitions' current, since they counted 0 W there. Run r09 records the
top's IR drop judged after a passing partition run, with each partition's
power taken from that run.

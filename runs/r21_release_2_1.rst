r21: release 2.1, a metal-only change on the top's spares
=========================================================

A fresh clone of commit a835f77 (release 2.1's sources are those of commit
5c974cb; a835f77 adds only documents), with the lock beside it, ran ``make
signoff`` once on a new machine with an empty build folder, and then
``signoff run --release`` on ``firn_part`` and ``firn_top_eco`` in the same
clone. The clone rebuilt both 2.0 levels from the RTL, made the change on
the routed 2.0 top, and judged the partition and the changed top. A second
build of the same commit (the working build) made the seeded draws, release
2.0's slack of the top and the hand-off views; its final DEFs of the
partition, the 2.0 top and the changed top equal the clone's (sha256 of
each file compared).

The change
----------

A functional review of release 2.0 found H1 to H3 (design review, Review of
release 2.0). H1 is fixed in ``reg_core``: ``write_held`` marks a CONTROL
write that waited for the memory clear after a core reset, and its epoch bit
then passes to the tracker even with the BIST hold high, so a pin start's
run that begins as the clear ends keeps the request pending. The first
patch (commit 0c10222) held only on ``settling``, and the new bench test
``clear_writes`` failed a write first seen at edge 264, since the spine
leaves its clear one edge before the partitions. ``settling_last``
(``settling`` one edge late) closes that edge. The same first patch also
moved STATUS bit 17's fall after a core reset by one edge (H2); the bench
showed that no access can read bit 17 in that clear, so the final patch
leaves bit 17 as in 2.0 and the interface states the edges instead.

Synthesis of the patched RTL changes three registers
(``reports/cones.txt``)::

  register u_reg_core.epoch_request changed
    reads register u_reg_core.write_held
  register u_reg_core.settling_last new
  register u_reg_core.write_held new

The ECO stage (``make top_eco``) mapped them onto spares from
two groups of the register-port grid, each within 10 um of the pins that
it joins (``reports/spares.txt``)::

  used spare_00_SDFHx1_0 SDFHx1 113.16 201.28 7.8 u_reg_core.settling_last
  used spare_00_INVx2_0 INVx2 115.72 201.28 9.5 u_reg_core.settling_last
  used spare_03_SDFHx1_0 SDFHx1 100.14 194.26 8.4 u_reg_core.write_held
  used spare_03_NAND2x1_0 NAND2x1 101.79 194.26 3.7 u_reg_core.write_held
  used spare_00_AND2x2_0 AND2x2 115.13 201.28 5.7 u_reg_core.write_held
  used spare_03_AOI21x1_0 AOI21x1 101.03 194.26 5.0 u_reg_core.write_held
  used spare_03_AND2x2_0 AND2x2 102.11 194.26 1.3 u_reg_core.epoch_request
  used spare_03_OR4x1_0 OR4x1 101.44 194.26 6.4 u_reg_core.epoch_request

Synthesis built ``write_held`` with 8 gates and ``settling_last`` with 4;
the edits need 4 and 1, since they take ``~settling`` from the net that the
register port's IDLE condition already reads.

==========================================  ===========================
ECO figure                                  release 2.1
==========================================  ===========================
cells added, removed, moved, resized        0, 0, 0, 0 (sign-off goals)
spares used                                 8 (2 SDFH, 2 AND2, INV, NAND2, AOI21, OR4)
spares left                                 502 gates and flops, 34 tie cells
nets rerouted (sign-off figure)             18 (at most 40)
nets routed again by the stage              12, and 6 new nets
router violations after the change          0
==========================================  ===========================

Timing through the used spares
------------------------------

From the stage's own extraction (``reports/eco_paths.txt``), the worst
setup slack at SS through each used spare, and the routed length of the
nets that they join:

=======================================  ========  =====================================
spare and function                       SS setup  nets (routed length)
=======================================  ========  =====================================
OR4, AND2: ``epoch_request``'s term      +113.7    ``eco_request_blocked`` 12.5 um,
                                                   ``_13031_`` 22.9, ``_17614_`` 21.9
AOI21, NAND2, AND2: ``write_held``       +324.2    ``eco_not_clear`` 21.0 um,
                                                   ``_12878_`` (~settling) 32.5 um
SDFH ``write_held``                      +283.9    its QN 9.6 um
SDFH, INV: ``settling_last``             +383.8    ``eco_settling`` 2.9 um
=======================================  ========  =====================================

Of the endpoints in the changed cones, ``u_reg_core.epoch_request`` moved
by more than 5 ps: in flat timing with both levels' parasitics, its setup
at SS went from +162.6 ps to +113.7 ps (-48.9 ps), because its cone now
passes two x1 RVT spares in series (the AND2 and the OR4) and 12.5 um of
new wire. That is within the 100 ps that the plan's spare pitch budgets for
a change. Hold at FF on the same endpoint went from +52.1 to +51.5 ps. The
worst figures of each mode and corner, and the one other move over 5 ps
(flat setup at FF through ``epoch_done``, a reference register's clock
credit and not a changed path), are under make signoff and Own checks.

make signoff
------------

``make signoff`` (log excerpt, the clone of a835f77)::

  SIGNOFF PASS firn_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS firn_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  own checks passed
  signoff passed at firn_part and firn_top_eco, with the own checks

``firn_top_eco``'s own items (``build/signoff/firn_top_eco/report.json``)::

  frozen     base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes each
  goals      cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0 each)
             nets_rerouted 18 (at most 40); epoch 653 cycles, latency 11, BIST 5,131 cycles
  equiv      10,456 of 10,456 registers' next states equal to the synthesised netlist
  rtl        10,452 of 10,456 registers' next states proved equal to the patched RTL,
             0 differences in 64 random runs of 20,000 cycles; sign-off notes "not a
             full proof": 4 of 32,276 compare points (u_inflight.accepted_sum[1],
             [6], popped_sum[1] and one more) rest on the random cycles
  mutants    29 of 30, 19 of 20 (control)
  coverage   lines 99.39%, branches 99.32%
  ir         VDD 1.74%, VSS 1.76% (at most 2%)
  drc        0 violations on 244 of 1,219 windows; 508,309 markers in 17 stock classes

``nets_rerouted`` is 18: sign-off counts the 12 nets that the stage routed
again and the 6 new nets. The default draw's survivors are the kinds that
runs r19 and r20 explain: at the top the spine's hold counter
(``u_clk_root.hold_count[35]`` held at 0, a margin behind the partitions'
``clk_req`` that only the spine's developer bench checks) and a register
file's read enable held on (power only); at the partition a lane's room
check (``drain_lane.sv:66``) and the event queue's full flag
(``evt_in.sv:69``), which needs a state the interface says never occurs.

The release runs in the same clone::

  SIGNOFF PASS firn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS firn_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's release run compared 22 figures with the record (``record`` 22 of
22), and its draw is the default one, so its mutant figures equal the record
run's.

``runs/signoff.csv`` took the record run's rows: ``firn_part``'s rows did
not change (the same figures as run r20), and ``firn_top_eco`` gained 20
rows. Setup and hold slack, die area and power equal release 2.0's; the
synthesised netlist has 37,874 cells against 37,645 (the patched
synthesis, which the change maps onto spares), timed endpoints 66,890
against 66,884 and wire length 499,430 um against 499,354.

Slack of the top in sign-off, release 2.0's top of the working build
against 2.1, worst of the three modes and of every setup or hold item
(output and input budgets included), in ps. Run r20's own table counted
other items, so its FF setup (+252.1) is not this column's::

  corner   kind    2.0      2.1     change
  SS       setup   +24.0    +24.0    0.0
  TT       setup   +197.2   +196.4  -0.7
  FF       setup   +225.5   +225.9  +0.3
  SS       hold    +39.7    +39.7    0.0
  TT       hold    +23.8    +23.8    0.0
  FF       hold    +15.1    +15.1    0.0

Both columns come from ``--only slack,electrical`` runs on the working build
(``signoff/firn_top.toml`` on the 2.0 top, ``signoff/firn_top_eco.toml`` on
the changed top), with the partition's report of the clone; the changed
top's figures equal the record run's. Of the 63 slack items, the ones that
moved are the output port ``epoch_done`` (-0.2 to +0.7 ps) and the input
``evt4_id[5]`` (-0.3 and -0.7 ps), paths that count from the registers'
mean clock arrival; no item moved by more than 0.7 ps. Electrical passed
19 of 19 on the changed top; the 2.0 run here judged slack only (run r20
gave electrical 19 of 19).

Own checks
----------

``make own_checks_eco`` in the same ``make signoff``, on the changed top and
the 2.0 partition with the patched sources; every check passed. The 2.0
column is run r20's, except flat timing, which ran again on the 2.0 top of
the working build (``make flat_timing`` with the 2.0 databases) and gave
run r20's figures.

=====================================  =================  =========================
own check                              2.0                2.1
=====================================  =================  =========================
flat timing, setup at SS (all modes)   +19.2 ps           +19.2 ps
flat timing, setup at FF (func, bist)  +195.0 ps          +188.6 ps
flat timing, hold at FF (func, bist)   +13.5 ps           +13.5 ps
flat timing, hold at FF (shift)        +11.1 ps           +10.3 ps
SRAM paths, setup at SS                41.4 ps            41.4 ps
four-state reset check                 pass               pass
scan shift, chains (longest)           8 (316), 80 (693)  8 (316), 80 (693)
BIST from the pin, RTL and netlists    5,131 cycles       5,131 cycles
SLVT share, partition and top          24.0%, 18.5%       24.0%, 18.5%
idle against full load (TT)            11.1%              11.1% (10.19 of 91.63 mW)
developer benches                      15 pass            15 pass
=====================================  =================  =========================

Two flat figures moved. The hold at FF in shift is the same path in both,
``test_scan_in[68]`` to the first flop of lane 2.0's chain, whose input
budget counts from the registers' mean clock arrival: the register that
sign-off's at_mean_arrival procedure takes as the reference arrives 0.9 ps
earlier in 2.1 (265.2 against 266.1 ps at FF), and the path loses 0.8 ps.
The setup at FF moved by more than 5 ps: its worst path in 2.1 is the
output ``epoch_done``, which a report of that path alone gives as +199.6 ps
on 2.0 and +188.6 ps on 2.1 (-11.0 ps). The data path is unchanged (388.6
ps arrival in both); the output budget's reference register is
``u_merge_xbar.s4_key[77]`` in 2.0 and ``u_part0``'s
``g_bank[1].u_partial_bank.op_sweep`` in 2.1, which shares less of the
clock tree with ``epoch_done_q`` and so gives 14.0 ps of clock
reconvergence credit against 24.1. Why that procedure's pick moved was not
traced; the mean arrival itself is 287.2 ps in both. In the top's own
sign-off, where the partitions are timed by their views, the same output
moved by +0.3 ps at FF.

Our own proof of the changed top (``make eco_equiv_top``, which CI runs;
run on the working build for this record) against the patched RTL:
EQUIVALENT, in 17 s, with the two used spare flops carrying their
registers' names in the proof's copy.

The figures of ``u_reg_core.epoch_request`` above come from the same flat
timing: the flat-timing script with one more path report to that endpoint,
run on the 2.0 and the changed top of the working build.

Seeded draws
------------

``--only drc,mutants`` at ``--seed 2`` and ``--seed 3`` on
``firn_top_eco``, each with its own ``--out``, on the working build:

==============  ===============  ===============  ==========
draw            mutants, r19     mutants, r21     bar
==============  ===============  ===============  ==========
seed 2          28/30, 16/20     28/30, 16/20     85%, 70%
seed 3          28/30, 20/20     28/30, 20/20     85%, 70%
==============  ===============  ===============  ==========

DRC passed at both seeds (``drc_violations`` 0), with no marker outside the
stock classes. Each draw checked 244 of the die's 1,219 windows, and seed 2
and seed 3 drew different windows. 7 of seed 2's and 7 of seed 3's windows
meet the bounding box of a changed net's wires, so the change's wiring was
drawn at both seeds. The changed nets are the 18 whose routing differs
between the 2.0 final DEF and the changed top's (the 12 nets routed again
and the 6 new ones); a window's extent is the tightest box of its GDS
layers with more than 100 shapes, since shapes that cross a window's edge
are kept whole. The count is a small script outside the repository.

The survivors are the kinds that runs r19 and r20 explain: seed 2 leaves
bit 100 of a read beat held at 0 and ``open_pulse`` without its reset term
(all), and a sweep window moved, a collar's test enable, ``u_total_apply``'s
busy term and a bank's read enable held on (control); seed 3 leaves the
reset value of ``u_evt_in.write_ptr`` and a lane input's clock gate held
open. No survivor lies in the change.

Hand-off
--------

``make handoff`` (release 2.1) and ``make handoff_2_0`` (release 2.0) ran on
the working build and wrote 23 views each. Compared file by file:

- equal byte for byte: the top's LEF abstract (``firn_top.lef``) and pin
  order (``firn_top.pins``), the top's three mode constraints, and all
  twelve views of the partition (LEF, pin order, netlist, SPEF, timing views
  at SS, TT and FF, mode constraints and port budgets);
- changed, as a change in metal makes them: the top's GDS, netlist and
  SPEF, and its timing models at SS, TT and FF. The timing models keep
  every line's structure (23,514, 23,392 and 23,628 lines); 7,589, 7,235
  and 6,836 lines change their numbers, by at most 0.07 ps at SS, 0.08 ps
  at TT and 0.03 ps at FF (the changed nets' coupling moves the top's
  extracted wire loads a little). The comparison was a small script
  outside the repository.

A chip flow that placed release 2.0's top takes release 2.1's views in
their place with the same abstract and pins. The views were not read back
into a chip-level flow.

.. image:: img/firn_top_eco_spares.png
   :width: 200

The picture frames the eight used spares in red (``make top_eco``,
``6_final_eco.png``): two groups of the register-port grid, left of the
spine's centre.

The eighth cell of run r20
--------------------------

This was traced on an earlier build of the same tree, whose
rebuilt databases are not kept; it was not run again for this record.

Run r20 counted eight cells more at the top than run r19 and traced seven
of them to the test-pin buffers. The eighth is a hold buffer. Commit
81358fe^ (run r19's top) was built again and its final netlist compared
with release 2.0's: the closure's hold repair inserted 183 buffers in
release 2.0 against 182 in run r19 (``RSZ-0032`` in the closure log), for
244 endpoints that met hold too narrowly against 243. With the test-pin
buffers in place the repair's choices shift a little: two scan inputs
(``u_transport.out_data[0]`` of lane 4.1 and ``queue[155]`` of shard 6's
apply) gain a buffer, and one BIST result register's D input loses one. The
hold buffers count 3,100 BUFx2 and 893 BUFx4 against 3,099 and 893.

Record
------

``runs/signoff.csv`` held the rows of release 1.1's ECO configurations
(``firn_part_eco`` and that release's ``firn_top_eco``). No configuration of
today's tree judges release 1.1, so they left the record (commit 476635d),
and this run's ``--record`` wrote the rows of ``firn_part`` and release
2.1's ``firn_top_eco``.

Not run or left open
--------------------

- The change was not checked against a chip-level flow, and the views were
  not read back.
- STATUS bit 17 after a core reset still falls at the spine's edge 264,
  one before the partitions take events; no port shows it, and the
  interface says so.
- The H1 test covers writes at edges 6, 132 and 264 and pin starts one
  edge around them; other edges inside the clear were not run.
- Sign-off's ``rtl`` check of the changed top passed with the note "not a
  full proof": 4 of 32,276 compare points (counters of ``u_inflight``, not
  in the change) rest on 64 random runs of 20,000 cycles. Our own proof of
  the changed netlist against the patched RTL is complete (EQUIVALENT).
- The DRC deck samples windows: the default draw and seeds 2 and 3 drew
  3 x 244 of the top's 1,219 windows, 7 of seed 2's and 7 of seed 3's
  holding a changed net.
- The memories have typical-only timing views and estimated power, so the
  SRAM slack, IR drop and power figures are estimates.
- The flat setup move at FF through ``epoch_done`` comes from the reference
  register that sign-off's at_mean_arrival procedure picks; why the pick moved
  was not traced.
- The seeded draws, release 2.0's slack, the hand-off views, the flat-timing
  path reports and our own proof ran on the working build, not in the
  clone; the working build's final DEFs equal the clone's.

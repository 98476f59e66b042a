r15: the ECO of release 1.1 on the 1.0 databases
================================================

The three findings of the review of release 1.0 (F1 to F3) were fixed as an
engineering change on the routed 1.0 databases of run r13's build, which is
byte for byte the build of release 1.0. The RTL change is ``eco/rtl.patch``.
Each level's ECO script adds a few gates by query and routes only what they
touch (see *Firn-CAE plan*, Release 1.1). The runs below were made in the
working build folder, on 6 threads for the flow and ``-j 4`` for sign-off,
and decided the scripts. The sign-off of record is run r16's.

First try at the partition
--------------------------

The first script placed every new gate beside the register that it drives.
The clock request register sits by the event input on the outer edge, and
the apply and read registers sit by the spine on the inner edge, 66 um
away. The four NANDs of the busy registers therefore hung a 66 um wire on
each register's QN. Setup at SS fell from +29.0 to -18.2 ps, on the macro
read enables of the total memories::

  Startpoint: u_total_apply.read_pending$_SDFF_PP0_
     14   21.0  201.8  154.7  350.8 v u_total_apply.read_pending$_SDFF_PP0_/QN
  Endpoint: g_total[3].u_collar.g_regfile.u_regfile.u_macro (ren_in)
                              -18.2   slack (VIOLATED)

The edits now place each gate at the middle of the registers that it reads,
so the NANDs and their OR4 stay on the inner edge and one wire crosses to
the clock request register. Setup came back to +29.0 ps, the 1.0 figure.

Equivalence of the partition
----------------------------

Sign-off's ``equiv`` and ``rtl`` checks then failed on one register::

  fail registers: 1 of 2347 registers' next states differ from the synthesised netlist: u_evt_in.clk_req

The new OR added the busy terms after the 1.0 logic, which already held the
free clock's reset. In the first cycle of that reset the busy registers can
still be high, so the clock request rose where the RTL clears it. The last
gate is now an AO21 whose AND takes the reset register's true value, and
both checks pass.

A missed window at the top
--------------------------

The spine bench's new pin-start check (``request_pin``) slides an epoch
request against a BIST start from the test pin one cycle at a time. With the
first patch it failed at one offset::

  a request that reached the tracker -1 cycles from a pin start's edge gave 0 epochs after the run, 1 expected

There the request, pending in the cycle in which the sequencer starts the
run, opened an epoch on the same edge, and the run then ended that epoch
without a close. The tracker now also keeps the request in the start cycle
(the sequencer's start term, the D input of its start register at the
layout), which takes one more OR at the top: 4 cells. ``request_pin``,
``request_open`` and the rest of the spine bench pass, and sign-off's
``equiv``, ``rtl`` and ``frozen`` checks pass on the new top.

Sign-off of the ECO levels in the working build
-----------------------------------------------

The partition's ECO configuration passed whole::

  SIGNOFF PASS firn_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passed every item it was given (ports, placement, clock tree,
pins, pin order, outline) with 8 cells added, none removed, resized or
moved, and 22 nets rerouted. The 86 fill and decap cells that made way for
the new cells are not counted as start cells moved. Slack, IR drop, DRC,
mutants (29 of 30, 19 of 20) and coverage (98.9%, 98.8%) came out as in
release 1.0.

The top's first whole run was started while the partition's run with
``--record`` was writing its report, so its ``ir`` check found no partition
report and failed. Every other check that had finished passed, ``equiv``
and ``rtl`` against the patched RTL among them. Run r16 runs the levels in
order, as ``make signoff`` does.

Our own checks on the ECO databases, with the patched sources, passed:
flat timing in every mode (setup +24.0 ps at SS, hold +13.8 ps at FF, as in
1.0), the four-state reset check, scan shift through 8 and 80 chains (at most
690 flops), BIST on the RTL and both netlists (5,131 cycles), SLVT share
20.8% and 18.5%, SRAM paths +35.9 ps, and idle power 11.5%. The scan check
first failed because the ECO folders held no chain report; the ECO adds no
flop, so each ECO level now keeps its 1.0 report, which the check holds the
ECO netlist to.

The proof in CI
---------------

``make eco_equiv`` proved the partition's ECO netlist equal to the patched
RTL. The top's proof ended undecided (exit 2), first with the patched
synthesis' stages as hints and then with the 1.0 stages::

  firn_top: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, ...

The same proof of the 1.0 netlist against the 1.0 RTL passed on this
machine in the same hour. Sign-off's ``equiv`` and ``rtl`` checks passed on
the top's ECO netlist, so this is read as the proof's search, not as a
fault of the ECO.

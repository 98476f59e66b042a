r11: mutants of both levels after the tests of review case C3
=============================================================

The top's mutants check of r08 passed at 26 of 30 with eight survivors,
one mutant over the bar. Most survivors changed timing that the interface
did not state. A gate held open changes nothing but power, and the ports
show it only as a later close of an epoch opened from rest. The rest were
an acknowledge falling one ``clk_reg`` cycle late, a reset released one edge
early, a BIST run not counted as busy in its first cycle, and banks without
forwarding, whose hot-counter sweep took 2,080 cycles.

We stated each behaviour in the interface and gave the bench a check for
it. The checks cover the gated clocks after an ``epoch_done`` at rest, the
edge of the acknowledge's fall, the edges after a core reset released clear
of the clock edges, a BIST pin start and a total read held by the memory
clear, the length of a pin-started run (exactly 5,131 cycles), and epochs of
at most 600 cycles with every port on a hot counter of its own. Both levels
were judged with ``--only bench,mutants`` on commit 24cf6fe, with ``-j 4``::

  before: note: survivor 15 (all): rtl/firn_top.sv:175: bit 0 of 'assign wake = apply_wake' stuck at 1
          note: survivor 19 (all): rtl/spine/reg_if.sv:65: the case match for 'if (reg_req && !busy_seen) begin' inverted
          note: survivor 24 (all): rtl/spine/mbist_ctrl.sv:138: 'state == DROP' stuck at 0
          note: survivor 28 (all): rtl/lib/firn_reset_sync.sv:10: u_rst_sync.u_core_sync.stage1 stuck at 1
          note: survivor 93 (control): rtl/part/sram_collar.sv:93: ...u_regfile.ren stuck at 1
          note: survivor 98, 99, 101 (control): forward_valid, hold_count, forward_row
  after:  note: survivor 93 (control): rtl/part/sram_collar.sv:93: ...u_regfile.ren stuck at 1
          partition: survivor 0 (all), drain_lane.sv:66 room_two; survivor 93 (control), evt_in.sv:69 queue_full

==========================  ==========  ==========
figure                      before      after
==========================  ==========  ==========
top, all modules            26 of 30    30 of 30
top, control                16 of 20    19 of 20
partition, all modules      27 of 30    29 of 30
partition, control          19 of 20    19 of 20
bench time, 12 runs         17.3 s      21.2 s
==========================  ==========  ==========

==============================================  ==========================================
survivor in r08                                 now
==============================================  ==========================================
top 15, wake of partition 0 stuck at 1          caught by ``test=wake``
top 99, root hold counter bit 3 stuck at 1      caught by ``test=wake``
top 19, ``reg_ack`` falls a cycle late          caught by the register monitor in every run
top 28, core reset released one edge early      caught by ``test=resets`` with seed 2
top 24, BIST not busy before its start          caught by ``test=resets`` with seed 2
top 98 and 101, bank forwarding lost            caught by ``test=hot`` (2,080 cycles, limit 600)
partition 15, BIST phase after reset            caught by ``test=bist`` (3,083 cycles, not 5,131)
top 93, total macro read every cycle            allowed, interface, Apply lane
partition 0, lane room check (case S2)          allowed, interface, Epochs
partition 93, wake queue full flag              allowed, interface, Epoch and wake
==============================================  ==========================================

The three survivors left are allowed by the interface, each by a sentence
of its own. "The partition may also read its total macros in cycles whose
read data no output takes. Such reads show at no port." "While a busy shard
backs up the lanes, how fast a sweep proceeds is not specified beyond these
rules, and no count is lost." The lane-room mutant only closes a sweep
window that had room, and a copy with it by hand passed ``test=shard``, which
has full lanes meeting the window, in 2,682 cycles against 2,586. "At one
event every two cycles the queue never holds more than two events, so it
never fills." A probe measured at most two.

Gate simulation of the top passed 24 of 24 with the new bench on the build
of f38a08c. The whole runs of r13 repeat both levels' bench and mutants on
this bench.

Weaknesses that stay: the bench sees a stopped gate only as a shift of three
or four cycles in the close time of an epoch from rest (541 or 542 cycles
stopped, 538 to 540 running), so these figures move with any change to the
sweep or pipeline, and a hold that is longer by under about 11 cycles would
pass. The 100 ps margin of a release clear of the clock edges is a round
figure, not derived from the synchronizer. Only pin-started BIST runs are
timed exactly.

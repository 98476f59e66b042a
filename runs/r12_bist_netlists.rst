r12: March test of all 96 macros on the RTL and the routed netlists
===================================================================

The bench's bist run was taken from the RTL to the routed netlists of run
r09's build (commit f38a08c) with ``make bist_netlist``: once on the RTL, once
on the partition's netlist under the RTL top, and once on the top's netlist
with the partition's. The netlists ran at zero delay with cell models made
from the kit's Liberty, because the kit has timed models for the RVT cells
only and the netlists use all three flavours, and the flow writes no SDF. A
wrapper (tests/bist) keeps its own record of every run and checks that each
run reports exactly as many faulty macros as the fault hook armed.

All three runs passed, each with 32 BIST runs. The run started from the pin
took 5,131 cycles to ``test_bist_done``, and runs started by a CONTROL write
took up to 5,143, counted from the host's request::

  bist_tb: run 2, 5137 cycles, 2 macros armed, 2 reported: 000 000 100 004 000 000 000 000
  bist_tb: run 9, 5143 cycles, 8 macros armed, 8 reported: 001 002 004 008 010 020 040 080
  bist_tb: run 10, 5142 cycles, 8 macros armed, 8 reported: 100 200 400 800 100 200 400 800
  bist_netlist: top PASS, 5131 cycles from the pin, at most 5143 in 32 runs, 96 of 96 macros reported faulty when armed, limit 20000

==============================  ==========  ===========  ==================
design                          timing      pin to done  longest of 32 runs
==============================  ==========  ===========  ==================
RTL (r08, sign-off's bench)     --          5,131        --
RTL                             --          5,131        5,143
partition netlist, RTL top      zero delay  5,131        5,143
top netlist with partition's    zero delay  5,131        5,143
==============================  ==========  ===========  ==================

Every macro was faulty in at least one run, with up to 48 armed at a time.
The 11 runs whose BIST p registers were read reported exactly the armed
macros, and all 12 macro positions were found where the bench planted them.
The other 21 runs were fault-free, and ``test_bist_fail`` was right in all
32. The check was seen to fail on a fault that the bench never planted, on a
limit of 5,000 cycles, on a missing netlist, on a time-out, and on a copy of
the partition netlist whose bank 1 fail flag was held at 0.

With ``test_mbist`` held high from the start (the wrapper's ``+bist_mode``),
the BIST runs keep their length and report exactly the armed macros, but the
bench fails with 73 errors, because a total read then returns the memories'
last test output (0x55555555) instead of the total. This is a listed miss of
the bench in that mode, not part of ``make bist_netlist``. The interface now
says that total reads are not valid while ``test_mbist`` is high, and the
test access notes tell the DFT team to read only the BIST registers in that
mode.

Not simulated: SDF timing (the bist mode's timing rests on sign-off), the
capture mode, and faults other than a data bit stuck at 0 on write in the
behavioural macro models. No address, coupling or collar faults were
planted.

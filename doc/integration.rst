Firn-CAE integration notes
==========================

Firn-CAE is delivered as one hard block, ``firn_top``, 224.6 x 522.7 um on
ASAP7, which contains eight placements of the hardened partition
``firn_part`` around the merge spine. Its ports and registers are specified
in *Firn-CAE interface*, and its structure, floorplan and budgets in
*Firn-CAE plan*. These notes collect what the chip needs to place, clock,
time and test it.

Release 3.0 is the block's 1.5 GHz grade. ``clk_core`` runs at 666 ps in
the func and bist modes and at 10 ns in shift.

Deliverables
------------

``make handoff`` writes the views of both levels, each from its own final
database, into one folder, ``handoff`` under the build folder. The folder
is written afresh on each run, and the target fails when any view is
missing or empty. The timing views are written at 666 ps. The floorplans
place the pins of both levels from fixed pin tables, and the LEF abstracts
and pin orders of the first layout of release 3.0 equal release 2.1's byte
for byte (run r23), and those of the present layout equal the first
layout's (run r25). The GDS, netlists, parasitics and timing models are
new.

===============================  ================================================================
file                             contents
===============================  ================================================================
``firn_top.gds``                 the block, with the eight partitions merged in
``firn_top.lef``                 abstract for placement in the chip: signal pins, obstructions
                                 over the block on every layer in use, and the M8 and M9 mesh
                                 as VDD and VSS pins
``firn_top_<corner>.lib``        timing model of the functional mode at SS, TT and FF
``firn_top.v``                   final netlist, scan chains stitched
``firn_top.spef``                extracted parasitics of the top's own nets
``firn_top.<mode>.sdc``          constraints of the func, shift and bist modes
``firn_top.pins``                pin order
``firn_part.*``                  the same views of the partition, except GDS
``firn_part.budgets.*``          the partition's port budgets, as sign-off entries and in ps
===============================  ================================================================

Each timing model is written from the routed database with extracted
parasitics, one corner to a session, from the functional constraints at
666 ps without their driving cells. Inside the top's model the partitions
are timed through their own Liberty views. The model leaves out the exceptions
that end at a port, so the chip should treat ``test_scan_out`` and the BIST
results as our functional constraints do. The SDC files are the mode
constraints as the timer reads them on the final database. Their port
budgets count from a named register clock pin, so they need none of our
scripts. Times are in ps and capacitances in fF. The partition's netlist and
SPEF serve flat timing across both levels, one SPEF for each of the eight
instances. The partition views matter to the chip only if it wants to time
inside the block.

The pin order file has one row for each signal pin, in the block's own
frame, with its edge, its place along that edge, its direction, its layer
and its centre in um. Order counts from the left on the bottom and top edges
and from the bottom on the left and right edges. Partitions 0, 2, 4 and 6
are placed MY, which swaps their left and right edges. Supply pins are given
by the abstracts. The partition's budgets come from one table in the
constraints, which its SDC, its sign-off configuration and the top's event
budget all read, and ``make budgets_check`` fails when the generated
sign-off entries differ from the table.

Placement and power
-------------------

The register port, clocks, resets, test pins and ``epoch_done`` sit on the
bottom edge, under the spine. The event pins of port p sit on the die edge
beside partition p, which stands in row p/2 (rounded down) from the
bottom, even p in the left column. Signals are routed up to M7, and M8 and
M9 carry only power. The block's M8 and M9 mesh expects VDD and VSS bumps
on a 50 um grid. The block's static IR drop is held to 3% of the supply,
2% of it at the top level and 1% inside each partition, counted from the
bumps.

Clocks and resets
-----------------

==============  =================================  =======================================================
port            provide                            note
==============  =================================  =======================================================
``clk_core``    666 ps (1.5 GHz), 10 ns in shift   enters at the bottom edge and is gated inside the block
``clk_reg``     4.0 ns (250 MHz), 10 ns in shift   asynchronous to ``clk_core``
``rst_core_n``  active low, asserted at any time   released inside through a synchronizer
``rst_reg_n``   active low, asserted at any time   released inside through a synchronizer
==============  =================================  =======================================================

The two clocks need no phase relation, and the block crosses between them
itself. Either reset may be asserted alone. The minimum reset lengths and
what each reset does alone are given in *Firn-CAE interface*, section
Resets. After a core reset the block clears its memories for 256 cycles and
drops events meanwhile.

The constraints assume a ``BUFx8`` driving each clock port, a ``BUFx4``
driving every other input, and 4 fF on every output.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers.

=================  =========  ===============================  =============================================
ports              clock      outside                          meaning
=================  =========  ===============================  =============================================
``evt<p>_*``       clk_core   input 0 to 250 ps                the event may settle up to 250 ps after the edge
``reg_req``,       clk_reg    input 0 to 1.6 ns                held by the host until ``reg_ack`` is high
``reg_we``,
``reg_addr``,
``reg_wdata``
``reg_ack``,       clk_reg    output 0 to 1.6 ns               stable 2.4 ns after the edge, for the host
``reg_rdata``                                                  to sample 1.6 ns later
``epoch_done``     clk_core   output 0 to 390 ps               one-cycle pulse from a register beside its pin
=================  =========  ===============================  =============================================

The register port is a four-phase handshake on ``clk_reg`` (see *Firn-CAE
interface*, section Register port). The host holds address and data steady
from the rise of ``reg_req`` until it sees ``reg_ack``. With the clocks
above, ``reg_ack`` rises at most 3 ``clk_reg`` cycles after the edge that
takes an access, and at most 6 for a read of PORT p or of a total word that
takes a new snapshot. That section gives the edge that takes an access and
the holds that come on top after a reset and during a BIST run.

The events have no back-pressure. A port may send at most one event every
two ``clk_core`` cycles.

The pin order and the partition budgets are delivered with the views (see
Deliverables).

Test access
-----------

The block is tested through three static mode pins, 80 scan chains and a
memory BIST that tests all 96 memories at once. Every test pin sits on the
bottom edge with the other spine pins. The BIST can also be started through
the register port, so the same test runs in the system.

Test pins and modes
~~~~~~~~~~~~~~~~~~~

==========================  ====  ========  ==============================================================
pin                         dir   clock     function
==========================  ====  ========  ==============================================================
``test_mode``               in    static    scan test, holds every partition clock gate open
``test_scan_en``            in    static    scan shift, every scan flop takes its scan input and every
                                            clock gate is open
``test_mbist``              in    static    every memory stays on its collar's test side, events are dropped
``test_bist_start``         in    async     a rising edge starts a BIST run
``test_bist_done``          out   clk_core  high once a BIST run has finished, until the next start
``test_bist_fail``          out   clk_core  high when the last finished run found a fault in any memory,
                                            kept through a new run until ``test_bist_done`` rises
``test_scan_in[79:0]``      in    shift     scan inputs
``test_scan_out[79:0]``     out   shift     scan outputs
==========================  ====  ========  ==============================================================

=======  =============  ================  ==============  ===================  ===========================  =========================================
mode     ``test_mode``  ``test_scan_en``  ``test_mbist``  ``test_bist_start``  clocks                       test outputs that are valid
=======  =============  ================  ==============  ===================  ===========================  =========================================
func     0              0                 0               0, or a start        666 ps and 4.0 ns            ``test_bist_done`` and ``test_bist_fail``
shift    1              1                 0               0                    10 ns on both clock ports    ``test_scan_out``
capture  1              0                 0               0                    10 ns on both clock ports    none
bist     0              0                 1               a start              666 ps and 4.0 ns            ``test_bist_done`` and ``test_bist_fail``
=======  =============  ================  ==============  ===================  ===========================  =========================================

Only the rows of the table are allowed, each with its mode pins and clocks.
In capture only the scan path is defined, and the counting and register
outputs are not. The mode pins change only while ``rst_core_n`` is low. The
exception is ``test_scan_en``, which falls for each capture and rises again
during scan test. They reach the logic through buffer trees and never
through a scan flop. The tester must mask every test output that the table
does not list for a mode. In func and bist, ``test_bist_fail`` keeps the
last finished run's result through a new run, and takes the new result as
``test_bist_done`` rises, so the tester strobes it only while
``test_bist_done`` is high. In shift and capture, ``test_bist_done`` and
``test_bist_fail`` come from scan flops and follow the shifted data. In func
and bist, each scan output shows the last flop of its chain.

Scan chains
~~~~~~~~~~~

Each partition has 2,347 scan flops and the spine has 10,401 (r09). The
chains are stitched by location after placement, so their order comes with
the routed netlist. Each chain stays inside its partition or the spine and
runs on one clock. Chain c of partition p is on ``test_scan_in[8p + c]`` and
``test_scan_out[8p + c]``, and chain k of the spine on pins 64 + k.

==================  =======================  ===================  =================  ======
scan pins           chain                    clock port           inside the level   flops
==================  =======================  ===================  =================  ======
8p + c, c = 0 to 6  chain c of partition p   ``clk_core``         gated branch       314
8p + 7              chain 7 of partition p   ``clk_core``         free branch        149
64                  spine chain 0            ``clk_reg``          register side      53
65 to 78            spine chains 1 to 14     ``clk_core``         spine              690
79                  spine chain 15           ``clk_core``         spine              688
==================  =======================  ===================  =================  ======

The lengths come from the stitch reports of both routed levels (r09), and a
shift through every chain measured the same lengths at the scan outputs
(r09). The limit is 800 flops. Shift runs at 100 MHz, 10 ns on both clock
ports, and the shift simulation drives both from one clock. The shift
constraints leave the tester 4 ns at each end of the cycle: a scan
input may settle up to 4 ns after the clock edge, and a scan output is
stable 6 ns after it, both counted from the mean clock arrival at the
block's registers. Shift is timed at the slow and fast corners in sign-off
with the other modes (r08).

Twelve flops, all in the spine, are left off scan (r09). They are the
stages of the synchronizers, which are kept plain so that no scan mux sits
in a clock crossing:

============================================  =====  ============  =================================================
synchronizer                                  flops  clock         note
============================================  =====  ============  =================================================
``rst_core_n`` release                        2      ``clk_core``  asynchronous reset, which no ASAP7 scan flop has
``rst_reg_n`` release                         2      ``clk_reg``   asynchronous reset, which no ASAP7 scan flop has
register request into the core                2      ``clk_core``
acknowledge and busy back to the register     4      ``clk_reg``
side
``test_bist_start``                           2      ``clk_core``
============================================  =====  ============  =================================================

Pulse both resets before scan test and then hold them high, so that the
reset synchronizers read 1 and the functional resets stay inactive. Hold
``test_bist_start`` low and the event and register inputs at 0, so that the
other synchronizers stay at rest. Capture with ``test_scan_en`` low is
planned at the shift clock, where the paths are the functional ones and the
functional hold checks cover them. Only shift is timed as a test mode of its
own.

Memory BIST
~~~~~~~~~~~

Every memory has a collar, a test mux on its inputs and a comparator on its
read data. Each partition has a March engine that drives its twelve collars
together, and the spine starts all eight engines in the same cycle and
collects their 96 result bits.

A run starts on a rising edge of ``test_bist_start`` or on a write of 1 to
CONTROL bit 1 (0x0008). The pin is sampled by a two-stage synchronizer on
``clk_core``, so it must stay high for at least two ``clk_core`` cycles, and
low for two before the next start (the testbench holds it for eight). A pin
that is already high when the core reset ends starts nothing. A start made
during the memory clear after a core reset takes effect when the clear ends,
and a start during a run, or during the memory clear that follows it, is
ignored. *Firn-CAE interface*, section BIST, gives the exact edges. A run
needs no mode pin: in func mode the collars take the memories for the run
and give them back at its end. The tester uses the bist mode, in which
``test_mbist`` holds every memory on the test side and drops all events.
BIST runs at the core clock, and the bist mode is timed at 666 ps in
sign-off (run r24). Because the memories never return to the functional side
while ``test_mbist`` is high, a total read in the bist mode returns what the
memory last put out for the test (0x55555555 in r12), not the total. Only
the registers are meaningful there.

``test_bist_done`` rises when all 96 memories have finished, and the
fault bits are then valid. ``test_bist_fail`` is the OR of the 96 fault
bits. It changes only when a run finishes, so during a run it still shows
the run before. Both are levels that the tester can sample at any time once
they have settled, and a core reset clears them.

========================  ===================================================
result                    where
========================  ===================================================
run in progress           STATUS (0x0004) bit 18
run finished              ``test_bist_done``, STATUS bit 19
fault in any memory       ``test_bist_fail``, STATUS bit 20
fault in memory m of p    BIST p (0x0040 + 4p), bit m
memory clear in progress  STATUS bit 17
========================  ===================================================

BIST p holds the fault bits of partition p, the partition beside the event
pins of port p. The bits keep their value until the next run has finished.

=======  ========================  ===================================  =====================================================
bit      memory (kit macro)        contents                             instance in ``firn_part``
=======  ========================  ===================================  =====================================================
m = 0-7  partial bank m            partials of the counters whose ID    ``g_bank[m].u_collar.g_sram.u_sram.u_macro``
         (256 x 32, one port)      bits 2:0 are m
8        total macro (128 x 64,    packets and epoch of totals 0-127    ``g_total[0].u_collar.g_regfile.u_regfile.u_macro``
         two ports)
9        total macro               bytes of totals 0-127                ``g_total[1].u_collar.g_regfile.u_regfile.u_macro``
10       total macro               packets and epoch of totals 128-255  ``g_total[2].u_collar.g_regfile.u_regfile.u_macro``
11       total macro               bytes of totals 128-255              ``g_total[3].u_collar.g_regfile.u_regfile.u_macro``
31:12    --                        read 0                               --
=======  ========================  ===================================  =====================================================

For example, BIST 2 reading 0x100 means that the packets and epoch macro of
totals 0 to 127 in partition 2 has failed, which is instance
``u_part2/g_total[0].u_collar.g_regfile.u_regfile.u_macro`` of the top.

The engines run March C- over 256 addresses, one read or write a cycle,
first with a solid background and then with a checkerboard. In the
checkerboard a 0 is written as 0xAAAAAAAA on even rows and 0x55555555 on odd
rows (twice as wide in the total macros), and a 1 as its inverse. The
128-row total macros take part in addresses 0 to 127 and sit out the rest.
Each read is compared one cycle later in the collar, and a mismatch sets
the collar's fail flag, which the next start clears.

=======  ==========  ==========  ======
element  addresses   operations  cycles
=======  ==========  ==========  ======
1        up          w0          256
2        up          r0, w1      512
3        up          r1, w0      512
4        down        r0, w1      512
5        down        r1, w0      512
6        up          r0          256
=======  ==========  ==========  ======

The two backgrounds take 2 x 2,560 = 5,120 cycles. A run takes 5,131
``clk_core`` cycles (3.4 us at 666 ps) from the rising edge of
``test_bist_start`` to the rise of ``test_bist_done``, against the limit of
20,000. The other 11 cycles carry the start through the synchronizer and
the boundary registers, let the last compare land and bring the results
out. A run started by a
CONTROL write counts from the host's request and took 5,137 to 5,143
cycles, because the write crosses from ``clk_reg`` first. The same figure
came from the RTL and from the routed netlists (r12):

==================================================  ==========  ===========  ==================
design                                              timing      pin to done  longest of 32 runs
==================================================  ==========  ===========  ==================
RTL                                                 --          5,131        5,143
partition's routed netlist (r09) under the RTL top  zero delay  5,131        5,143
top's routed netlist with the partition's (r09)     zero delay  5,131        5,143
==================================================  ==========  ===========  ==================

In each of the three, a data bit stuck at 0 was planted in up to 48
memories at a time, so that every one of the 96 memories was faulty in at
least one run. Each of the 11 runs whose BIST p registers were read
reported exactly the memories that were faulty, and ``test_bist_fail``
matched in all 32 runs. The netlists ran without delays, because the kit
gives timed models for one of the three cell flavours only. The timing of
the bist mode rests on sign-off.

After the March the engine writes 0 to every row of every memory, the same
memory clear of 256 cycles as after a core reset. Every partial and total
then reads 0 with epoch 0, and the epoch state starts again from 0 with no
epoch open. The drop counts, the sticky flags, the BIST results and the
register port are kept. Events are dropped and counted from the start of
the run until the clear has ended (STATUS bit 17 falls), and a total read
waits until then.

Returning to functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a run in func mode nothing needs to be done: the block counts again
once the memory clear has ended, from counters at 0. From the bist mode,
read the BIST p registers and STATUS first, because a core reset clears the
results. Then hold ``rst_core_n`` low for at least 4 ``clk_core`` cycles,
set ``test_mbist`` to 0 meanwhile, and release it. From scan test, hold both
resets low (at least 4 ``clk_core`` and 2 ``clk_reg`` cycles), set
``test_mode`` and ``test_scan_en`` to 0, and release them, so that nothing
shifted in survives. In both cases the block clears its memories for 256
cycles after the core reset and drops events meanwhile, as after any core
reset (see *Firn-CAE interface*, section Resets).

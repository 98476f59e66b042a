Firn-CAE integration notes
==========================

Firn-CAE is delivered as one hard block, ``firn_top``, 224.6 x 522.7 um on
ASAP7, which contains eight placements of the hardened partition
``firn_part`` around the merge spine. Its ports and registers are specified
in *Firn-CAE interface*, and its structure, floorplan and budgets in
*Firn-CAE plan*. These notes collect what the chip needs to place, clock,
time and test it.

The block is not signed off (see the README). The status column below says
which views the Makefile builds today; the others are planned.

Deliverables
------------

===================================  ==================================  ==================================  ========
view                                 ``firn_top``                        ``firn_part``                       status
===================================  ==================================  ==================================  ========
GDS                                  the block, partitions merged in     inside the top's GDS                built
LEF abstract                         for placement in the chip           for the top's own flow              part
Liberty timing model                 slow, typical and fast corners      slow, typical and fast corners      part
gate netlist                         with scan chains stitched           with scan chains stitched           built
SPEF                                 extracted parasitics                extracted parasitics                built
SDC                                  one file each for func, shift,      one file each for func, shift,      built
                                     bist                                bist
pin order                            every pin with edge, layer and      every pin with edge, layer and      planned
                                     position                            position
budgets                              the port budgets below              derived from the top's              built
===================================  ==================================  ==================================  ========

"Part" means built for the partition only (``make part_views`` writes its
LEF and a Liberty view for each corner); the top's abstract and timing model
and the pin order file are planned. The partition views matter to the chip
only if it wants to time inside the block. The top's timing model covers the block as a whole.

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
``clk_core``    709 ps (1.41 GHz), 10 ns in shift  enters at the bottom edge and is gated inside the block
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
from the rise of ``reg_req`` until it sees ``reg_ack``. A register access takes a few ``clk_reg`` cycles, and the first word of a
total about 20 ``clk_core`` cycles more.

The events have no back-pressure. A port may send at most one event every
two ``clk_core`` cycles.

The pin order and the partition budgets are written by the floorplan and
constraint scripts and delivered with the views (planned).

Test access
-----------

This section is the test access note for the DFT team.

Modes
~~~~~

========  =============  ================  ==============  ================================
mode      ``test_mode``  ``test_scan_en``  ``test_mbist``  clocks
========  =============  ================  ==============  ================================
func      0              0                 0               709 ps and 4.0 ns
shift     1              1                 0               10 ns on both clock ports
bist      0              0                 1               709 ps and 4.0 ns
========  =============  ================  ==============  ================================

The three test pins are static in each mode and reach the block's logic
through buffer trees, never through a scan flop. ``test_mode`` holds every
clock gate open, the partition gates at the spine root included.

Scan chains
~~~~~~~~~~~

The block has 80 chains on ``test_scan_in[79:0]`` and ``test_scan_out[79:0]``.

==============  ===================================  ================
index           chain                                flops at most
==============  ===================================  ================
8p + c          chain c of partition p (c = 0 to 7)  800
64 + k          chain k of the spine (k = 0 to 15)   800
==============  ===================================  ================

A chain stays inside its partition or the spine and never mixes
``clk_core`` and ``clk_reg`` flops. The chains are stitched by location
after placement, so their order comes with the netlist. In the current
layout each partition has seven chains of 314 flops on ``clk_core_gated``
and one of 149 on ``clk_core``, and the spine has fifteen chains of about
690 flops on ``clk_core`` and chain 0 of 53 flops on ``clk_reg``. In shift mode the current constraints give the tester 4 ns of
the 10 ns cycle on the scan inputs and outputs.

Every flop is on a chain except the stages of the synchronizers, which
cover the two resets, the crossing of the register handshake, and
``test_bist_start``. Pulse both resets before scan test and then hold them
high, so that the reset synchronizers, which are not on scan, read 1 and
the functional resets stay inactive. Only shift is
timed as a test mode of its own. Capture with ``test_scan_en`` low is
planned at the shift clock, where the paths are the functional ones and the
functional hold checks cover them.

Memory BIST
~~~~~~~~~~~

Every one of the 96 memories has a collar, and each partition has its own
March engine. A run starts on a rising edge of ``test_bist_start``, which
the block synchronizes, or on a write of 1 to CONTROL bit 1. All twelve
memories of all eight partitions run March C- with a solid and a
checkerboard background at once, in about 5,200 ``clk_core`` cycles. A
memory clear of 256 cycles follows. A run destroys the counters.

=========================  ===========================================================
result                     where
=========================  ===========================================================
run finished               ``test_bist_done``, and STATUS bit 19, until the next start
fault in any memory        ``test_bist_fail``, and STATUS bit 20
run in progress            STATUS bit 18
fault in memory m of p     BIST p register (0x0040 + 4p), bit m
=========================  ===========================================================

Memories 0 to 7 of a partition are its partial banks, and 8 to 11 its total
macros. The register layout is given in *Firn-CAE interface*, section
Registers.

``test_mbist`` high keeps every memory on the BIST side of its collar and
drops all events, and it selects the bist timing mode. It starts nothing,
and a run still needs a start. BIST runs at the core clock, and the bist
mode is timed at 709 ps.

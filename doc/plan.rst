Firn-CAE plan
=============

Firn-CAE is the port counter aggregation engine of the DPU. It counts the
events of eight ports, one host or network port of up to 400 Gb/s each, in
2,048 counters of packets and bytes. Each port has its own partition, which
keeps a 32-bit partial of every counter and sweeps the partials out as
deltas. The merge spine between the partitions adds up deltas of one counter
that arrive together and steers them to the partition that owns the
counter's total, its shard. Software reads the totals over a register port.

We build it on ASAP7 in two levels. The partition, ``firn_part``, is
hardened once and placed eight times. The top, ``firn_top``, holds the
spine logic flat around the eight partition instances ``u_part0`` to
``u_part7``, where partition p serves port p. What the ports and registers
do is given in the specification (*Firn-CAE interface*). This plan gives the
structure, the floorplan and clocking, and the derivation of sizes and
margins.

Release 3.0 is the 1.5 GHz grade of release 2.1's function. The core clock
runs at 666 ps, where releases 1.0 to 2.1 ran at 1.41 GHz (709 ps). The
block is release 2.1's cycle for cycle at every port, with the outline,
partition size, pin order and mirrored floorplan of release 2.x, and the
figures below that rest on the period are derived at 666 ps.

Design
------

Levels
~~~~~~

=============  ===========  ====================  ====================  ============================================  =========
level          module       own cells (estimate)  own cells (placed)    memories                                      instances
=============  ===========  ====================  ====================  ============================================  =========
partition      firn_part    29,000                13,779                8 x fakeram7_256x32, 4 x fakeregfile_128x64   8
top (spine)    firn_top     35,000                48,995                none                                          1
=============  ===========  ====================  ====================  ============================================  =========

The estimates added up to about 267,000 cells. As placed in run r09 the
design has 159,227 standard cells and 96 memories, with taps (35,442) and
filler and decap cells (254,825) counted apart. The planned size is
therefore about 160,000 cells, for the reason given under Sizing. The sizing parameter
is ``DRAIN_LANES`` in the package ``firn_pkg``, the number of drain lanes of
a partition. It is never overridden at an instance, because the hardened
partition must match the RTL that the top is simulated with.

Counter space
~~~~~~~~~~~~~

A counter ID has 11 bits. Bits 2:0 select both the partial bank inside a
partition and the shard that owns the total, and bits 10:3 select the row of
that bank and the index of the total in the shard. Because bank and shard
share their bits, every partial of one bank belongs to one shard, and
consecutive IDs spread over all eight shards. Index bit 7 (ID bit 10)
selects one of the two pairs of total macros.

Partition
~~~~~~~~~

==================  ==========================================================================
unit                what it does
==================  ==========================================================================
``evt_in``          Captures the event on the free clock, checks the two-cycle spacing and
                    queues up to four events while the gated clock wakes up.
``partial_bank``    One per 256x32 bank. An event reads the partial in one cycle and writes
                    the sum in the next, through the forwarding mux, the add, the early-take
                    select and the collar mux. An event to the word that the previous event
                    wrote takes the forwarded value and skips the read.
``drain_sweep``     On ``epoch_open``, reads every row of every bank and clears the nonzero
                    partials into the lane queues. Each bank has its own pointer.
``early_take``      Sends a partial that reaches half range (2,048 packets or 524,288 bytes)
                    through a priority slot of its lane and writes 0 instead. The take
                    condition is formed beside the add, from the base word and the length.
``drain_lane``      Queue and output register of one lane. With two lanes, lane 0 carries
                    banks 0 to 3 and lane 1 banks 4 to 7.
``total_apply``     Adds merged deltas into the 256 totals. Both macros of a pair are read
                    on the read port and written on the write port, with a bypass that
                    covers deltas of one total up to three cycles apart.
``reg_read``        Reads one total, or the port status, in one cycle and returns it in
                    eight 16-bit beats.
``part_bist``       March engine for all twelve memories at once.
``sram_collar``     Test mux on every memory input and compare on its output, inside each
                    memory wrapper.
==================  ==========================================================================

A bank has a single port, so events and the sweep take turns. Outside the
sweep window events go first. Every bank reserves a window of one read and
one clear in every eight cycles for the sweep, which bounds the sweep of a
bank under full-rate events to 2,048 cycles. An event that meets the window
is not written into the bank but leaves as a one-event delta.

The partial update has one cycle from the bank's registered read to its
write (see Hazards). The forwarded sum is formed in the read half and
selected last under a registered select, and the collar's test select is a
register, so neither adds to the late end of the path. The late term is
the early-take select, which gates all 32 write bits. Up to release 2.1 it
was decoded from the saturated sum, after the add. In release 3.0 the
condition is formed beside the add, from the base word and the length, and
no longer follows the add and the saturation. Every register of the bank
stays as it was, so the update still takes its two cycles and the take
keeps its slot rules.

A delta word on a lane is 51 bits: counter ID (11), packets (12), bytes (20)
and epoch (8).

Spine
~~~~~

==================  ==========================================================================
unit                what it does
==================  ==========================================================================
``lane_in``         One per lane, 16 with two lanes. A skid-buffered input register beside
                    the partition and a transport register toward the centre. Every lane
                    has the same depth, so deltas of one counter stay aligned.
``merge_xbar``      For each shard, a round-robin arbiter over the lane heads that can reach
                    it picks a counter ID and epoch. Every head with that ID and epoch is
                    summed in a carry-save tree and popped. The merged delta has 16 bits of
                    packets and 24 of bytes.
``apply_out``       One per shard. Transport and skid-buffered output registers to the
                    shard partition.
``epoch_tracker``   Current epoch, close and open decisions, and the ``epoch_done`` register
                    beside its pin.
``inflight``        Two counters, one for each epoch parity, of deltas between their
                    acceptance at S1 and ``apply_done``. A merge of k deltas retires k - 1.
``reg_if``          Register port on ``clk_reg``, four-phase, crossing to the core through
                    synchronizers, with a busy level back from the core.
``reg_core``        Core-side decoder for status, control, BIST results and total reads.
                    Holds the 128-bit snapshot of the last total read.
``mbist_ctrl``      Starts the eight BIST engines together and collects 96 result bits.
``clk_root``        The eight partition clock gates, their enables and the free branches.
``rst_sync``        Reset synchronizers for both domains and the core reset pipeline.
==================  ==========================================================================

With two lanes, each shard's arbiter sees eight heads, one lane from each
partition, because lane l of every partition carries the deltas of four
fixed shards.

Delta pipeline
~~~~~~~~~~~~~~

A delta leaves its partition at the output of the lane register and counts
as applied when its write into the total macros completes. Every boundary
and transport stage is a two-entry skid buffer. Its ``ready`` comes from its
own register and goes straight into the sender's logic, so no ready path
spans more than one stage.

=====  ========================================  ================================
cycle  stage                                     place
=====  ========================================  ================================
0      L0 lane output register                   partition, inner edge
1      S1 lane input skid buffer                 spine, beside the partition
2      S2 transport register                     spine, halfway to the centre
3      S3 arbitration and ID match               spine centre
4      S4 carry-save sum and final add           spine centre
5      S5 shard output register                  spine centre
6      S6 transport register                     spine, toward the shard's row
7      S7 output skid buffer                     spine, beside the shard
8      A1 apply input register, hazard check     shard partition
9      A2 total macro read                       shard partition
10     A3 add, write data registered             shard partition
11     write completes                           total macros
=====  ========================================  ================================

Without contention a delta is applied 11 cycles after it leaves, against the
limit of 13. The farthest row is a row and a half from the centre (about
230 um), and S2 and S6 split that run in two, so no stage carries a wire of
more than about 120 um.

Epochs
~~~~~~

The tracker opens epoch N with a one-cycle ``epoch_open`` and ``epoch_id``
to every partition. A partition stamps every delta N until its sweep of N is
finished and N + 1 after that, and reports ``swept_epoch`` = N once its last
N-stamped beat has been accepted at S1. The tracker closes N when every
partition reports N and the in-flight count of N's parity is zero. It then
pulses ``epoch_done`` and opens N + 1 only if a partition is dirty or
software has asked for an epoch. Because the tracker compares an epoch
number and not a done flag, a report left over from N - 1 never closes N.

We size the epoch at full rate, with every port sending one event every two
cycles to uniformly spread IDs. An epoch of T cycles leaves a given counter
untouched with probability exp(-T/4096), since a port sends T/2 events over
2,048 counters. A port then holds D = 2048 (1 - exp(-T/4096)) nonzero
partials. Take T = 1,500 cycles, which gives D = 630.

=====================  ==================================================  ===========
stage                  work in one epoch                                    cycles
=====================  ==================================================  ===========
sweep of one bank      (256 reads + D/8 clears) at 7/8 of the port          380
lanes, 2 lanes         D deltas at one a cycle a lane                       315
lanes, 1 lane          D deltas on one lane                                 630
shard                  D deltas (D/8 from each port) with 40% lost          1,050
                       to arbitration
=====================  ==================================================  ===========

Events take 1/8 of a bank's cycles (one event every 16 cycles, two port
cycles each), which leaves 7/8 for the sweep. The stages run side by side,
so an epoch lasts about as long as its slowest stage plus the 11-cycle
pipeline and the close, a few tens of cycles. That is under 1,100 cycles,
less than the 1,500 we assumed, so the epoch settles below 1,500 cycles and
well inside the limit of 2,000.

With one lane the lanes still keep ahead of the shards, but each lane then
carries deltas for all eight shards, and a head that waits for its shard
holds up the deltas behind it. The crossbar loses more than 40%, and the
requirements (*Firn-CAE requirements*, Function) expect about twice the
epoch time, so the testbench's figure ``epoch_cycles`` decides whether one
lane still meets the limit.

Floorplan
---------

Partition
~~~~~~~~~

The partition's area is set by 62% utilization of standard cells with scan,
taps and macros over the core, at an aspect of 1:1.6 with the long edge on
the spine.

==============================================  ====================  ============
item                                            sum                   area (um2)
==============================================  ====================  ============
partial banks, fakeram7_256x32                  8 x 8.36 x 42.0       2,809
total macros, fakeregfile_128x64                4 x 8.36 x 33.6       1,124
standard cells, 0.10 to 0.15 um2 a cell         29,000 cells          2,900 to 4,350
scan, SDFHx1 (0.365 um2) for DFFHQNx1 (0.292)   at most 6,400 flops   at most 470
taps, one every 25 um of row                    about 2,700 taps      80
==============================================  ====================  ============

The cell area is an estimate, and the first synthesis replaces it. At 62%
the range gives a core of 11,900 to 14,200 um2, that is 86 x 138 um to
94 x 151 um at 1:1.6. We planned 92 x 147 um (13,524 um2), which holds
13,524 x 0.62 - 3,933 = 4,450 um2 of cells, close to the top of the range.

The first synthesis gave 10,953 cells and 2,347 flops, about 5,400 um2 of
standard cells with scan (runs r01 and r02). At 62% that would give a core
121.3 um tall, less than the 122.1 um that the memory column needs (two
rows of banks and the total macros, a keep-out apart). The floorplan script
therefore grows the outline to the memory column. The partition is 79.5 x
125.3 um, aspect 1:1.58, at 60% at the floorplan and 61% after placement,
and the die is 224.6 x 522.7 um.

Inside the partition the eight banks sit in two rows of four along the two
short edges, lane 0's banks at the bottom and lane 1's at the top. Each row
holds two back-to-back pairs, one macro placed R0 and its neighbour MY, so
that every pin edge faces a logic channel. The four total macros stand as
two such pairs side by side, midway up and 12 um in from the inner edge,
next to the apply and register logic. Event logic sits near the outer edge,
and the drain queues near the inner edge. The partition routes on M1 to M6.
The floorplan script computes the outline from the synthesized cell area,
with every flop counted as its scan twin, so the estimate above only
checks that the die below holds.

Die
~~~

The die has two columns of four partitions with the spine between them. Row
0 is at the bottom, beside the register port, and partition p stands in row
p/2 (rounded down), even p on the left. The right column is placed R0 with
its inner edge on the left, and the left column MY, so every row is a
mirrored pair whose inner-edge pins face each other across the spine at the
same heights. Rows are 4 um apart, and the partitions stand 5 um inside the
die edge.

The plan, with the partition estimated at 92 x 147 um, gave a die of
250 x 610 um. With the partition at 79.5 x 125.3 um and origins on the rows'
and tracks' grid, the built die is 224.6 x 522.7 um:

* Width: 5.18 + 79.49 + 55.30 + 79.49 + 5.18 = 224.64 um.
* Height: 4.32 + 4 x 125.28 + 3 x 4.32 + 4.32 = 522.72 um.

The register port, the clocks and resets, the test pins and ``epoch_done``
sit on the spine's bottom edge. Each port's event pins sit on the die edge
beside its partition. Macro placement, pin placement and channels are
scripts that find the macros and ports by query.

Spine width
~~~~~~~~~~~

The spine's width comes from wiring. The top routes signals up to M7, and
along the spine the vertical layers M5 and M7 carry the long wires. A
horizontal line just above the centre is crossed by the wires of the four
partitions in rows 2 and 3.

==================================================================  =============
wires of one partition (DRAIN_LANES = 2)                            count
==================================================================  =============
drain lanes, 2 x (51 data + valid + ready)                          106
apply lane, valid, ready, index 8, packets 16, bytes 24, epoch 8,   59
done
register read, request, address 9, valid, data 16                   27
epoch and wake, open, epoch 8, swept epoch 8, dirty, clk_req        19
BIST, start, done, fail 12                                          14
test, three static signals, scan in 8, scan out 8                   19
reset and the two clock branches                                    3
total                                                               247
==================================================================  =============

Four partitions give 988 wires, about 980. The technology LEF of the kit
gives M5 a pitch of 48 nm and M7 a pitch of 64 nm, which is 20.8 and 15.6
tracks a micron, 36.5 together. We keep the crossing wires under half of
them, 18.2 a micron, and leave the rest to the M7 straps, the spine's own
logic and detours. That needs 988 / 18.2 = 54 um, and we plan 56 um. The
spine's 35,000 cells take under a fifth of its 56 x 610 um, so wiring
and not cells sets the width. The width is set again from the wire count and
the congestion map of the first top placement.

Power grid
----------

The 3% static drop of each rail is shared out between the levels, since
their drops add: 1% inside the partition and 2% at the top, from the bumps
to the partition's supply pins. The memories' power is the requirements'
estimate, 1.2 mW for a 256x32 and 1.6 mW for a 128x64 macro.

============  =====  ============  ==========  ==================================================
level         layer  width (um)    pitch (um)  use
============  =====  ============  ==========  ==================================================
partition     M1/M2  0.018         0.54        rails under the rows
partition     M5     0.12          2.7         straps over the cells, short rail stubs at keep-outs
partition     M5     0.12          2.16        straps over each memory, joined to its M4 pins
partition     M6     0.544         5.4         straps and the partition's supply pins
top           M1/M2  0.018         0.54        rails in the spine and the margins
top           M7     0.544         10.8        straps over the spine, one pair a pitch
top           M7     0.544         1.44        straps over each partition, on its M6 pins
top           M8/M9  1.6           5.56        mesh under the bumps, 50/9 um apart
============  =====  ============  ==========  ==================================================

Bumps stand on a 50 um grid, VDD at (25 + 50i, 25 + 50j) um and VSS at
(50 + 50i, 50 + 50j) um, and each one sits on a crossing of its net's M8 and
M9 straps. Sign-off's IR analysis takes every strap crossing under a 16 um
pad as a source. The mesh pitch puts three straps of each net under every
bump. One strap of each net under each bump row read 14% of drop, because M9
is thin.

The via arrays follow the deck's spacing rules. The top's stacks from the
rails to M7 have an 80 nm cut pitch, the partitions' M6-to-M7 arrays 0.34 by
0.08 um and the M8-to-M9 arrays 114 nm. The memories' supply pins on M4 are
96 nm tall, and the memories have no layout, so their straps are 120 nm wide
and take one row of cuts with a 24 nm pad (run r09 gives the reason).

Clocks, resets and modes
------------------------

Clocks
~~~~~~

=================  ========================  ========  ================================================
clock              source                    period    notes
=================  ========================  ========  ================================================
``clk_core``       top port, bottom edge     666 ps    setup uncertainty 21 ps, hold 8 ps
``clk_reg``        top port, bottom edge     4.0 ns    asynchronous to ``clk_core``
shift              both clock ports          10 ns     scan shift, no chain mixes the two clocks
=================  ========================  ========  ================================================

Releases 1.0 to 2.1 ran ``clk_core`` at 709 ps (1.41 GHz).

The core clock enters at the bottom edge and runs up the spine as a
double-width trunk to the clock root at the spine centre. There it feeds the
spine's own tree and sixteen balanced branches, two for each partition. The
gated branch of partition p passes through its clock gate (``ICGx2`` behind
the wrapper ``firn_clock_gate`` in ``clk_root``) and drives the partition's
``clk_core_gated``. The free branch drives ``clk_core``, which reaches only
the event input stage and the wake logic, 149 flops: the port register,
the four-entry queue of 25-bit events, its pointers and the drop counter.
The plan's figure of under a hundred did not count the queue's storage,
which must run on the free clock to take events while the gated clock is off.

The enable of partition p's gate is the OR of the partition's ``clk_req``,
any valid that the spine sends into it (apply, register read, BIST start,
epoch open), the core reset and test mode. After each such valid the enable
stays on for 16 cycles, long enough for the partition's own ``clk_req`` to
take over. An event into a sleeping partition waits in the four-entry queue
of ``evt_in`` until the gated clock runs.

The enable is registered beside the gate at the root, where the clock
arrives ahead of the spine's balanced leaves (about 140 ps ahead of the
apply stage in run r19). The spine logic that the enable qualifies
(``clocked``, which tells the spine's edge registers in which cycles a
partition's outputs are taken) needs the same value. Up to release 2.1 the
register at the root drove both, so its path into the spine carried about
190 ps of hold buffers and was the top's worst setup path (run r19). In
release 3.0 ``clk_root`` keeps a copy of each partition's enable register
on the spine's balanced clock. The copy drives ``clocked``, and the
register beside the gate drives only the gate. The clock tree script moves
the register and the test-mode gate in front of each enable pin to the
root, and aims their clock tap at the spine's mean arrival at SS, where up
to release 2.1 it stood halfway between the root and that mean. The
register's inputs come from the spine and now need no hold buffers, while
its path to the gate beside it keeps the period less the root's lead over
the spine. At FF the tap comes about 58 ps before the spine's mean, so the
scan path from each enable register to its copy carries hold buffers.
Note that the enable must
not take a cycle more. ``epoch_open``, ``rd_req`` and ``bist_start`` are
one-cycle pulses, and a sleeping partition must see each of them on its
first gated edge. A missed ``epoch_open`` leaves the epoch unswept, so it
never closes.

The gate adds its insertion delay to the partition's registers, so paths
from partition to spine lose setup and paths from spine to partition (S7 to
A1) lose hold. The top's clock tree balances the spine's registers to the
partitions' gated leaves, gate included, and hold buffers on the spine side
take up what is left. The two branches of a partition are balanced to
within 20 ps of each other. The spine's pipeline registers use clock gates
that synthesis infers from their load enables.

``clk_reg`` reaches only the register side of ``reg_if`` and the
synchronizers at the bottom edge. Every path between the two clocks passes
a two-stage synchronizer, with address and data held until the other side
has seen the level, through a register reset too, and is bounded to one
core period, 666 ps, with no hold check. The reset pins, ``test_bist_start`` and the BIST result outputs get
the same bound.

Resets
~~~~~~

==============  ==================  ==================================================================
reset           released in         reaches
==============  ==================  ==================================================================
``rst_core_n``  ``clk_core``        spine registers, then every partition through two pipeline stages
                                    (``rst_n``), with the partition clock gates held open
``rst_reg_n``   ``clk_reg``         the register side of ``reg_if``
==============  ==================  ==================================================================

Both resets are asserted asynchronously and released through a two-stage
synchronizer in ``rst_sync``. Functional flops have a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. The register port's held
command has none, because the core can still take it for two core edges
after a register reset has dropped the request. A core reset is
followed by a memory clear of 256 cycles. The minimum lengths of both
resets, and what each does alone, are given in the specification
(*Firn-CAE interface*, section Resets).

Modes
~~~~~

========  =============  ================  ==============  =====================
mode      ``test_mode``  ``test_scan_en``  ``test_mbist``  clocks
========  =============  ================  ==============  =====================
func      0              0                 0               666 ps and 4.0 ns
shift     1              1                 0               10 ns on both
bist      0              0                 1               666 ps and 4.0 ns
========  =============  ================  ==============  =====================

Each mode has its own constraints, set by case analysis on the three test
pins.

Budgets
-------

Top
~~~

======================  =========  ====================  ===========================================
ports                   clock      budget outside        note
======================  =========  ====================  ===========================================
``evt<p>_*``            clk_core   input 0 to 250 ps     captured in partition p on its free branch
``reg_*``               clk_reg    input and output      1.6 ns of the 4.0 ns cycle
                                   0 to 1.6 ns
``epoch_done``          clk_core   output 0 to 390 ps    from a register beside the pin
======================  =========  ====================  ===========================================

Every budget counts from the mean clock arrival at the registers. The
``epoch_done`` output leaves 666 - 390 - 21 = 255 ps inside the die (298 ps
at 709 ps). A flop at the spine centre could not reach the pin, about
300 um away, in that time. The tracker therefore decides one cycle early,
and the last register stands beside the pin, clocked at the spine's mean
arrival.

Partition
~~~~~~~~~

The partition's budgets are derived from the top's, and its constraints
count them from the mean arrival of the partition's own clocks. The shares
are those of every release, and the table gives them at 666 ps (at 709 ps
they were 284, 425, 177 and 532 ps).

=======================================  =========  ==============  ==============
ports                                    clock      outside         inside
=======================================  =========  ==============  ==============
inner-edge data and valid, both ways     gated      40%, 266 ps     60%, 400 ps
``rst_n``                                gated      40%, 266 ps     60%, 400 ps
``drain_ready`` (in)                     gated      25%, 167 ps     75%, 500 ps
``apply_ready`` (out)                    gated      75%, 500 ps     25%, 167 ps
``clk_req`` (out)                        free       60%, 400 ps     40%, 266 ps
``evt_*`` (in)                           free       -20 to 250 ps   the rest
=======================================  =========  ==============  ==============

Inner-edge data and valid signals run from a register on one side of the
boundary to a register on the other. The spine's registers stand beside the
partition, so 40% of the period covers a clock-to-output and the short wire
across, and the partition keeps 60% for the way between its pin and its
register. Each ready is registered only on the receiving side and goes
straight into the sender's logic, so the sender gets the larger share. For
``drain_ready`` that is the partition and for ``apply_ready`` the spine.
``clk_req`` runs to the gate's enable at the spine centre, up to a row and a
half away, so the spine keeps 60%.

The event inputs carry the top's clock arrival. The top budgets them from
its mean, and its tree balances both branches of every partition to that
mean within 20 ps. The partition therefore closes hold against a minimum
input delay of -20 ps and keeps the full 250 ps for setup, which leaves
666 - 250 - 21 = 395 ps from the pin to the capture register. The design
review's 150 ps was the case of an unbalanced tree. A first layout that
closed against -150 ps could not pad the event paths within the setup
budget (run r02), so the event port now goes into a capture register before
any logic, and flat timing at the top checks the -20 ps.

Both partition clocks carry 21 ps of setup and 8 ps of hold uncertainty.
Paths between ``clk_core`` and ``clk_core_gated`` carry the 20 ps between
the two branches on top of that, 41 ps and 28 ps.

Power
-----

Every level has M1 and M2 rails. The partition adds M5 and M6 straps and
exposes its supply pins on M6. The top adds M7 straps to join the partitions
and a mesh on M8 and M9, fed from VDD and VSS bumps on a 50 um grid, which
are the sources of the top's IR analysis.

The static drop may reach 3% of the supply on each rail. Because the drops of
the two levels add, 1% goes to the partition, from its M6 pins down, and 2%
to the top, from the bumps to the partition pins. At the typical supply of
0.7 V that is 7 mV and 14 mV. The memories are taken at 1.2 mW for each
256x32 and 1.6 mW for each 128x64, so 16 mW (23 mA) a partition and 128 mW
for the die. The standard-cell power comes from the testbench's sustained
workload.

Switching power grows with the clock, by 709 / 666 = 1.065 at release 3.0's
period. Scaled by that factor, the drops of release 2.1 (1.76% at the top in
run r21, and 0.63% in the partition in run r20, which run r21 kept) come to
about 1.87% and 0.67%, against 2% and 1%. This is an upper bound, because
leakage does not grow with the clock. More SLVT adds leakage, though, and
that counts against the idle power ratio.

Test
----

Scan
~~~~

Every flop except the synchronizer stages is a scan flop (``SDFH``). A chain
holds at most 800 flops and never leaves its level, and no chain ends on a
synchronizer's first stage. In shift mode every clock gate is held open
through its test pin. ``test_mode``, ``test_scan_en`` and ``test_mbist`` are
buffered trees and never pass through a scan flop.

=========  ======  ====================  ======================================
level      chains  flops at most         top pins
=========  ======  ====================  ======================================
partition  8       6,400 (8 x 800)       chain c of partition p at 8p + c
spine      16      12,800 (16 x 800)     chain k of the spine at 64 + k
=========  ======  ====================  ======================================

The top therefore has 80 scan inputs and outputs. The flops of ``clk_reg``
get spine chains of their own. The chain counts are fixed at the first
synthesis. Scan flops are swapped in after the floorplan and the chains are
stitched by location after a first global placement, so in the RTL the scan
outputs are tied low.

Memory BIST
~~~~~~~~~~~

Every memory has a collar. Each partition has its own March engine, and
``mbist_ctrl`` starts all eight together from CONTROL bit 1 or a rising edge
of ``test_bist_start``. March C- makes 10 operations at each address, and we
run it with a solid and a checkerboard background, so the 256-address banks
need 2 x 10 x 256 = 5,120 cycles, about 5,200 with the steps between
elements. The 128-row total macros take part in the low half of the
addresses. All 96 memories run at once, so a run takes about 5,200 cycles
against the limit of 20,000, and the memory clear of 256 cycles that
follows still leaves a wide margin. The results, one bit for each memory,
are read in the BIST p registers.

BIST runs at the core clock, and the bist mode is timed at the functional
period. The cycle counts do not depend on the period, so at 666 ps a run of
about 5,200 cycles takes about 3.5 us (3.7 us at 709 ps).

BIST destroys the counters, so from its start until the memory clear after
it has ended, the sweep, the lanes, the spine pipeline, the apply stage, the
in-flight counts and the epoch state are held in reset.

Sizing
------

``DRAIN_LANES`` is planned at 2, and 1 is accepted. By the requirements'
estimate one lane takes about a third off the size and doubles the epoch
time. The first synthesis (run r01) gave 125,480 cells over both levels
with two lanes, so ``DRAIN_LANES`` stays at 2, the value nearest the
estimate of about 270,000 cells.

That estimate counted about 29,000 cells in each partition, and the
partition needs far fewer. Its partials and totals live in its twelve
memories, so its logic is the event port, the bank pipelines, the sweep, two
drain lanes, the apply stage and the BIST engine, which synthesize to about
11,000 cells and place as 13,779 with scan, the clock tree and repair
buffers. The spine synthesizes to 37,800 cells, near its estimate of 35,000,
and places as 49,000 because hold and repair buffers are added at the
boundaries. So the corrected planned size is about 160,000 cells as placed
(eight partitions of about 13,800 and a spine of about 49,000), and 96
memories. No logic was added to come nearer the first estimate, and no
function was taken out.

Release 3.0 keeps ``DRAIN_LANES`` at 2. Its change in ``early_take`` adds
no register to the partition, and its change in ``clk_root`` adds eight
flops to the spine, one copy of each partition's enable register. The
sizing and SLVT that the faster clock calls for will change the cell area
at both levels, and the first 3.0 layout will give the figures.

Hazards
-------

==================================================  ==========================================================================
hazard                                              answer
==================================================  ==========================================================================
one-cycle partial update                            From the bank's read (218 ps, 240 ps with the 10% derate of a typical-only
                                                    view) to its write (50 ps setup), 666 - 21 - 240 - 50 - 35 = 320 ps
                                                    remain with the 35 ps of required slack, about 300 ps of logic before the
                                                    5% derate (363 ps and about 340 ps at 709 ps). The forwarding mux, 20-bit
                                                    add, early-take select and collar mux must fit in it. The take condition
                                                    is formed beside the add, so the select that gates all 32 write bits
                                                    does not wait for the saturated sum.
full-rate events into one bank or one counter       The forwarded value saves the read, and the sweep window guarantees one
                                                    read and one clear in every eight cycles.
forwarded partial against the sweep's clear         The forwarded value is zeroed whenever the sweep or a memory clear writes
                                                    that word, and after an early take 0 is forwarded.
event in the sweep window with a full lane queue    A window is granted only while the sweep runs and the lane queue has room
                                                    reserved for the swept partial and every event the window can displace.
early take while its lane waits                     A take that finds its lane's priority slot occupied leaves the partial in
                                                    place, where the bytes field still has at least 31 maximum-length events
                                                    (62 cycles) of headroom. The slot frees as soon as the lane moves on by
                                                    one delta, which round robin allows within about twelve cycles. A field
                                                    that would still wrap saturates and sets the sticky flag.
deltas of one total one to three cycles apart       Bypass from every apply stage up to the cycle in which the write lands.
a total read against a write                        Register reads go through the same bypass. The read of word 0 takes a
                                                    128-bit snapshot in the spine, and words 1 to 3 come from it.
end of an epoch                                     Partitions report ``swept_epoch``, and in-flight counts are kept per epoch
                                                    parity, so neither a stale report nor an uncounted beat closes an epoch.
epoch field of a total                              The stored epoch stays when it equals the delta's epoch + 1 (mod 256), and
                                                    otherwise takes the delta's.
a partition whose gated clock is off                Events wait in the free-clock queue, and every spine valid holds the gate
                                                    open for 16 cycles.
BIST in the middle of traffic                       Pipelines, in-flight counts and epoch state are held in reset until the
                                                    memory clear ends.
a reset of one domain during a register access      The core keeps its acknowledge and data until it sees the request low,
                                                    reports busy to the register side, and starts no access during the
                                                    memory clear.
gate enable into the spine logic                    The spine logic takes a copy of the enable register on the spine's
                                                    balanced clock, and the register at the root drives only the gate. The
                                                    enable takes no extra cycle, because one-cycle pulses into a sleeping
                                                    partition must meet its first gated edge.
hold from spine to partition across the gate        The top balances the spine's registers to the gated leaves and adds hold
                                                    buffers on the spine side. Faster cells and upsizing for 666 ps cut the
                                                    hold margin at FF, and this path stays the main hold hazard.
hold on the event inputs                            The partition closes it against the top's clock arrival.
``epoch_done`` at 390 ps                            Launched from a register beside its pin, since 255 ps are left inside
                                                    the die.
==================================================  ==========================================================================

RTL freeze
----------

The RTL is frozen at commit 4c1cfb6, the last change that the first full
pass of both levels called for (the S1 and S7 skid buffers behind clock
gates of their own, for idle power). Every layout, sign-off run and figure
in runs/ from run r06 on is made from this RTL. A later change to the RTL
needs a reason from a report, a review or a failing test, written in its
commit message, and goes through the same review as the plan.

The RTL changed once after the freeze, at commit d0224fc, for review cases
C2 and C4 of the built design (see *Firn-CAE design review*, Review of the
built design). The apply queue's head read is defined for every slot index,
and the partition no longer decodes status addresses that the spine never
sends. Runs r09 on are made from that RTL.

Release 2.0 takes the RTL of release 1.1 and the fixes of review cases G1
to G3 (see *Firn-CAE design review*, Review of release 1.1). Its RTL is
frozen at commit ca07550, and every 2.0 layout, sign-off run and figure is
made from it. A later change needs a reason from a report, a review or a
failing test, as before.

Release 3.0 starts from release 2.1's sources, which are release 2.0's RTL
with release 2.1's change in ``reg_core`` (``write_held`` and
``settling_last``) folded in. Each RTL change of the grade is reviewed
against this plan like any later change, and is listed with the run that
covers it in the design review's section on release 3.0 (*Firn-CAE design
review*, Review of the 1.5 GHz plan).

Release
-------

Release 1.0 is commit 18ed51e. It is the design of run r13, whose
``make signoff`` from a clean checkout gave SIGNOFF PASS at both levels with
our own checks passing, and run r14 judged it with ``--release`` at both
levels. The hand-off views come from ``make handoff`` on that build.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit 3f0717d. It fixed the three faults that a functional
review of release 1.0 found (*Firn-CAE design review*, Review of release
1.0, cases F1 to F3) as an engineering change on the routed 1.0 databases,
so the 1.0 layout, floorplan, clock trees, grid and pins stayed exactly as
they were. In that commit the RTL and bench changes are patches in ``eco/``,
which ``make`` applies to a copy of the sources, and each level's ECO script
opens the 1.0 final database and adds the new gates beside the registers
that they serve, 8 in the partition and 4 in the top, with no flop added
and no 1.0 cell moved. Each ECO level has its own sign-off configuration
with a ``[frozen]`` table. One ``make signoff`` from a clean checkout of that
commit passed at both ECO levels with the own checks, and the release runs
passed on that build (run r18).

Release 2.0
~~~~~~~~~~~

Release 2.0 is a base-layer respin. Its sources are release 1.1's, with the
patches applied as ordinary commits, and the findings of a functional review
of release 1.1 fixed in the RTL (*Firn-CAE design review*, Review of
release 1.1, cases G1 to G6). Both levels are rebuilt from the RTL by the
normal flow with release 1.1's outline, macro places, power grid, clock
structure and pins. The partition's floorplan places every signal pin from
release 1.1's pin table (``flow/firn_part/pins.txt``, written by the
hand-off's pin-order script on the 1.1 database), since the pin placer
would move pins when the logic behind them changes. The top places its own
pins from the partitions' pins and from its fixed bottom-edge order, so
both levels hand off the abstracts and pin orders of release 1.1.

The clock tree script moves the partitions' clock gates to the spine
centre after placement has built the scan-enable tree, so the top's
closure puts a buffer halfway along the wire to the test pin of any clock
gate that stands over 100 um from its driver. Case analysis holds that net,
so repair alone never saw the 328 ps that one such pin reached (run r19).

Each level carries spare cells for metal-only changes (see Spare cells).
The ECO configurations and patches of release 1.1 have left the tree, and
``flow/eco`` keeps the procedures that a change on a routed database uses.

Release 2.0 is commit c806361. One ``make signoff`` from a clean checkout
of it passed at both levels with our own checks, and the release runs
passed on that build (run r20). Later commits added the partition's stall
bench, which counted for mutants and coverage and not at that release.

Release 2.1
~~~~~~~~~~~

Release 2.1 was a metal-only change of the routed 2.0 top. It fixed the
faults that a functional review of release 2.0 found in the spine
(*Firn-CAE design review*, Review of release 2.0, cases H1 to H3). In its
tree the 2.0 RTL, bench and scripts stayed as they were, so ``make`` still
built the 2.0 databases. The RTL and bench changes were ``eco/rtl.patch``
and ``eco/tb.patch``, which ``make`` applied to a copy of the sources in
``build/eco/src``. The top's ECO stage (``flow/firn_top/eco.tcl`` with the
edits in ``eco/firn_top/``) opened the 2.0 final database and wired six
spare gates and two spare flops into the register port's logic (see
Metal-only change on release 2.0). No cell was added, moved, removed or
resized, so every base layer, the clock tree, the scan chains, the pins and
the outline stayed release 2.0's. The partition was release 2.0's.

In that tree ``make signoff`` built both 2.0 levels, made the change, and
judged ``firn_part`` with ``signoff/firn_part.toml`` and the changed top
with ``signoff/firn_top_eco.toml``, whose ``[frozen]`` table started from
the 2.0 final DEF. Our own checks then ran on the changed top with the
patched sources.

Release 2.1 is commit a835f77, whose sources and scripts are those of
commit 5c974cb (a835f77 adds documents only). One ``make signoff`` of a
clean checkout of it passed at both levels with our own checks, and the
release runs passed on that build (run r21). The patches, the ECO stage and
its configuration have since left the tree, because release 3.0's sources
hold the change itself.

Release 3.0
~~~~~~~~~~~

Release 3.0 is the 1.5 GHz speed grade of release 2.1's function. The core
clock runs at 666 ps (1.5 GHz, rounded down from 666.7 ps) in func and bist
at SS. Every other figure of the specification stands as written, in
picoseconds or in cycles. The design behaves as release 2.1 cycle for
cycle at every port. The fixed testbench checks a delta latency of exactly
11 cycles, into an awake and a sleeping shard, and an epoch close from rest
at 541 or 542 cycles, so no register stage is added to or removed from
those paths. The time is found inside the cycles, in logic structure,
placement, sizing, SLVT and clock arrival. The outline, the partition's
size and pin order and the mirrored floorplan stay those of release 2.x,
because the chip has reserved the block's slot.

Release 2.1's RTL change is folded into ``rtl/spine/reg_core.sv`` and its
bench change into ``tb/firn_tb.sv``. The testbench, its model of the clock
gate cell, the reference model with its fault package and the partition's
stall bench are then fixed for the grade and locked. Any of their runs that
fails is listed in ``tb/pending`` with its reason, and sign-off reads the
open items there while ``tb/`` is locked. Both sign-off designs give
``clk_core`` at 0.666 ns and run release 2.1's twelve bench runs, and the
constraints of both levels set the core period and the crossing bound to
666 ps.

The grade changes the RTL in two places:

* In the partition, ``early_take`` forms the take condition beside the add,
  from the base word and the length, and not from the saturated sum. Every
  register stays as it was (see Partition and Hazards).
* At the top, ``clk_root`` keeps a copy of each partition's gate enable
  register on the spine's balanced clock, which drives the spine logic
  (``clocked``), while the register beside the gate drives only the gate
  (see Clocks).

The register port keeps its held command through a register reset (see
Resets). The top's closure gives a path that repair leaves short of the
5 ps setup margin the SLVT flop of the same footprint at its start,
because repair never resizes a register. In the release build these are
the ``in_ready`` flops of two drain lanes, which drive the partitions'
``drain_ready`` pins.

``make signoff`` builds both levels from the RTL and judges them with
``signoff/firn_part_1500mhz.toml`` and ``signoff/firn_top_1500mhz.toml``,
and then runs our own checks. The two configurations include the
specification's limits for the grade, ``signoff/firn_part_1500mhz.limits.toml``
and ``signoff/firn_top_1500mhz.limits.toml``. These are the 1.41 GHz limits
with the period, and the top's longest ``set_max_delay``, at 0.666 ns. The
1.41 GHz files, ``signoff/firn_part.limits.toml`` and
``signoff/firn_top.limits.toml``, stay in the tree unchanged as the limits
of releases 2.1 and earlier. The release runs of 3.0 are ``signoff run
signoff/firn_part_1500mhz.toml --release`` and ``signoff run
signoff/firn_top_1500mhz.toml --release``. ``flow/eco`` keeps the
procedures for a metal-only change and the spare picture.

The release build of 3.0 is commit bf416f3 (run r25): a whole ``make
signoff`` of it from a clean clone passed at both levels, with our own
checks. Its layout is that of commit 46fa91f (run r24), whose sign-off
inputs it keeps. The top's release run is still to be made.

Before any layout at 666 ps, the grade's figures were derivations:
release 2.1's figures (run r21, at 709 ps) less the 43 ps by which the
period shrinks. The trial at 666 ps on release 2.1's RTL (run r22) showed
them pessimistic, because synthesis and repair aim at the new period, and
the release build's layout (run r24, and again run r25) kept every group
positive:

============================================  ==================  =================  =================  ========
path group                                    run r21, 709 ps     666 ps, estimate   run r24, 666 ps    needed
============================================  ==================  =================  =================  ========
partition, setup at SS                        +43.3 ps            about +0.3 ps      +39.8 ps           0
functional SRAM paths, setup at SS            41.4 ps (estimate)  about -1.6 ps      40.5 ps            35 ps
top, setup at SS                              +24.0 ps            about -19 ps       +11.8 ps           0
flat, setup at SS                             +19.2 ps            about -24 ps       +7.7 ps            0
partition, hold at FF                         +13.5 ps            unchanged          +17.0 ps           0
top, hold at FF                               +15.1 ps            unchanged          +12.3 ps           0
============================================  ==================  =================  =================  ========

The SRAM figures rest on the memories' typical-only views and are
estimates. The top's worst setup path now runs from a partition's drain
output into a lane's input register, and the root gates' enables
have over 50 ps (case J2 of the design review). The partial update keeps
its one cycle, and its worst path is bound by the add rather than by the
take (case J1).

Rebuilding a release
~~~~~~~~~~~~~~~~~~~~

Each release is rebuilt and judged from a checkout of its commit:

=========  ========  ==================================================================
release    commit    commands
=========  ========  ==================================================================
1.0        18ed51e   ``make signoff``, then ``signoff run signoff/firn_part.toml --release``
                     and ``signoff run signoff/firn_top.toml --release``
1.1        3f0717d   ``make signoff``, then ``signoff run signoff/firn_part_eco.toml --release``
                     and ``signoff run signoff/firn_top_eco.toml --release``
2.0        c806361   ``make signoff``, then ``signoff run signoff/firn_part.toml --release``
                     and ``signoff run signoff/firn_top.toml --release``
2.1        a835f77   ``make signoff``, then ``signoff run signoff/firn_part.toml --release``
                     and ``signoff run signoff/firn_top_eco.toml --release``
=========  ========  ==================================================================

A checkout of an earlier commit is held by its lock check to the lock of
its own time, the locked files (the testbench and the limits among them)
that were fixed when that release was made. It must therefore be judged
beside that lock, not beside today's, whose bench and limits are those of
release 3.0.

Spare cells
-----------

Release 2.0 is a base-layer respin. Both levels are rebuilt from the RTL with
release 1.1's floorplan, macro places, pins, pin order, outline, power grid
and clock structure, and each level carries groups of spare cells, so that
the next fix can be made in metal alone. The partition is hardened once and
placed eight times, so its one set of groups serves all eight instances, the
mirrored ones included, and a metal-only change of the partition changes
every instance alike. Release 3.0 is rebuilt from the RTL in the same way,
with the same spare step.

Mix
~~~

The release 1.1 change used INV, OR2, NAND2, NAND3, OR4 and AO21. A fix of a
counter, a compare or a state machine also needs NOR, AND, XOR, AOI and OAI
gates, a mux, a buffer and flops. The kit has no two-input mux, so an AO22
with one of the inverters stands in for one. Every group holds the same 16
cells, 6.80 um of row (1.84 um2) laid out in two rows. All are RVT, the
flavour of most of the logic.

==================  =====  ==============================================
cell                count  use
==================  =====  ==============================================
``INVx2``           2      inversions, the select of a mux
``BUFx2``           1      a buffer on a long or loaded net
``NAND2x1``         1      gating (the 1.1 clock request terms)
``NAND3x1``         1      three-input gating (the same)
``NOR2x1``          1      gating, zero detection
``AND2x2``          1      counter carries
``OR2x2``           1      set terms (the 1.1 ``dirty`` fix)
``OR4x1``           1      wide set and busy terms
``AO21x1``          1      next state with a set term
``AOI21x1``         1      next state, inverted
``OAI21x1``         1      next state, inverted
``AO22x1``          1      a two-input mux with an inverter
``XOR2x1``          1      counter bits and compares
``SDFHx1``          1      a new register, already on scan
``TIELOx1``         1      holds every spare input low
==================  =====  ==============================================

An unused input of a used gate stays tied low (an OR4 serves as an OR3), or
joins a used input where low would block the gate (a NAND3 serves as a NAND2
with two inputs joined).

Pitch
~~~~~

A fix wires a spare into a path and back out of it, so it adds two wires. We
accept 50 ps of wire at SS on each, 100 ps for the fix. At 709 ps the
registers where fixes are likely could spare that. At global route of the
build that the grid was first laid out on (commit c9dfa08, at 709 ps),
every register of ``part_control`` and ``evt_in`` kept at least 115 ps of
setup slack at SS, and nine in ten of the registers of ``reg_read`` and
``total_apply`` kept at least 97 ps. At the top nine in ten of the
registers of each dense area below kept at least 136 ps. A fix on one of
the few tighter paths needed its spare nearer than the grid promises.

At 666 ps the same layout would keep about 43 ps less on each (about 72,
54 and 93 ps), so in release 3.0 a fix at the full reach of the grid fits
on fewer registers, and more fixes need a spare nearer than a pitch. The
3.0 slacks are not yet measured. The pitch itself stays 40 um, because it
rests on the wire that an x1 spare drives (below) and not on the period. A
grid of half the pitch would need about four times the groups, beyond the
2% of the standard-cell area that Size allows.

The wire that matters is driven by an x1 gate. The slow corner Liberty gives
``NAND2x1`` (RVT) an output rise of 6.4 ps/fF, which is 6.4 kohm. The kit's
wire estimate is 32.3 ohm/um and 0.173 fF/um. A wire of length L um then
takes

   6.4 x 0.173 L + 0.5 x 0.0323 x 0.173 L^2 = 1.11 L + 0.0028 L^2 ps

which is 44 + 4.5 = 49 ps at L = 40 um, so a spare may stand 40 um from the
logic that it joins. This is the grid pitch, the same at both levels.

The groups stand on a staggered grid: rows one pitch apart, points two
pitches apart along a row, every other row shifted by one pitch. Each place
is then at most one pitch (Manhattan) from a grid point, with half the
points of a square grid of the same reach. Where fixes are most likely, a
grid of twice the density (pitch 40 / sqrt(2) = 28.3 um) covers the middle
90% of the registers of each dense area:

=========  =============================================================
level      dense areas
=========  =============================================================
partition  ``part_control``, ``evt_in``, ``total_apply``, ``reg_read``
top        ``epoch_tracker``, ``mbist_ctrl``, the register port
           (``reg_core`` with ``reg_if``), the merge tree and crossbar
           (``merge_xbar`` with its ``spine_sum8`` adders)
=========  =============================================================

Placement and ties
~~~~~~~~~~~~~~~~~~

The spare step (``flow/lib/spares.tcl``) runs in each level's placement
script after the quick global placement and before the scan chains are
stitched. It finds the dense areas by query, from the placed registers of
those modules. The dense grids are laid first and then the level's grid over
the core. Each grid point moves onto the nearest register of its area, so
that groups stand among the logic and not over memories or in empty corners.
A point is dropped when that register is more than its pitch away, or when a
group already stands within half the level's pitch (20 um). Moving and
dropping points can leave a register more than a pitch from every group, so
the farthest such register then gets a group of its own, until none is
left.

Each group takes the free sites nearest its point, in two rows, clear of
taps, end caps and other groups, and every cell is placed FIXED, so later
placement, repair, the clock tree and fill leave the groups where they are.
Every gate input and the flop's D go to the group's one TIELO, and gate
outputs stay open. The gates, the tie cell and the tie net are dont_touch,
so repair, buffer removal and the tree builder leave them alone. The flop is
not dont_touch, because a dont_touch flop stops the tree builder. It is a
scan flop from the start, with SE on the scan enable and its clock pin on
the clock net of the nearest functional scan flop that a clock port drives
directly, so the chains order it with the rest and the tree puts it on its
local branch. A flop on a gated branch of the spine is passed over, because
a spare behind a clock gate would take data only while that gate is open. With the scan enable
held low, its D holds it at a constant and its output reaches only the next
flop's scan input, so it is unobservable in function and the equivalence
proofs pass with it. No other spare pin is on a clock net.

Every stage from placement on writes ``reports/spares.txt`` from the
database: the count of each kind, each group's centre and its flop's clock
net, the pitch, the area and its share of the standard cells, utilization
with and without the spares, and the farthest register from its nearest
group, over all registers and over each dense area. The stage fails if it
finds no spares, or a spare that was moved, lost its dont_touch or its tie,
had an output connected or was resized. The stage figures add
``utilization_functional`` (spares left out) and ``cells_spare``.

Size
~~~~

The spares must take about 1% of a level's standard-cell area (cells
without macros, taps and fill), and at most 2%. The 62% utilization of the
partition is judged on the functional cells, as in release 1.0. The
figures below are from the release build (run r20, equal to run r19's),
read from ``reports/spares.txt`` and the stage figures of each level's
final stage, with utilization at placement from ``2_place``.

==================================================  ==============  ==============
figure                                              partition       top
==================================================  ==============  ==============
groups                                              14              34
of them in the dense areas                          9               19
of them for registers out of the grids' reach       1               2
spare cells (flops)                                 224 (14)        544 (34)
spare area                                          25.7 um2        62.5 um2
standard-cell area without spares                   1,983 um2       7,541 um2
share                                               1.30%           0.83%
utilization at placement, functional / with spares  61.3% / 61.6%   74.2% / 74.2%
utilization at the final stage                      63.0% / 63.2%   74.6% / 74.7%
farthest register from its nearest group            36.6 um         40.9 um
scan chains, longest                                316 flops       693 flops
==================================================  ==============  ==============

A top register can stand a little more than a pitch from the centre of its
group, because the group takes the free sites beside its point. The
farthest registers of the dense areas are:

==============================================  ========
dense area                                      farthest
==============================================  ========
``part_control``                                22.0 um
``evt_in``                                      12.6 um
``total_apply``                                 25.8 um
``reg_read``                                    24.5 um
``epoch_tracker``                               17.7 um
``mbist_ctrl``                                  19.1 um
register port (``reg_core``, ``reg_if``)        21.7 um
``merge_xbar``                                  27.8 um
==============================================  ========

Metal-only change on release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change to 2.0 was an ECO as in release 1.1, with its own sign-off
configuration for each level. Its ``[frozen]`` table started from the 2.0
final database and kept every base layer:

.. code-block:: toml

   [frozen]
   start = "$build/firn_part/6_final.def"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

The new RTL is synthesized, and the gates of the changed cones are found as
in release 1.1. Each new gate is mapped onto the nearest free spare of its
kind, measured from the mean place of the pins that it will join. A spare is
free while its inputs are still on its group's tie net. Its inputs then
leave the tie net for the new nets and its output drives the new net. A
spare flop keeps its clock, its scan enable and its place in the chain, and
only its D leaves the tie. Gates that the change takes out of the logic stay
in place, with their inputs moved to a tie net, and become spares. Only the
touched nets lose their wires and are routed again, and fill stays where it
is.

A metal-only change cannot add more flops, or more gates of one kind near
one place, than the spares within reach hold. It cannot resize a cell or
change its flavour, so a path that needs a stronger or faster gate than an
x1 RVT spare needs a base-layer change. It cannot add ports, pins, clock
gates or a clock, and a spare flop stays on the clock branch that it was
placed on.

The change of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 was the first change made this way. Synthesis of the patched
RTL gave two new registers in ``reg_core``, ``settling_last`` and
``write_held``, and one register whose next state reads them,
``epoch_request``. ``flow/eco/cones.py`` found them by comparing which
registers and ports each register's next state reads in the 2.0 and the
patched netlists (``reports/cones.txt`` of the ECO level).

The edits in ``eco/firn_top/`` wrote the new logic with the kit's gates, in
the spares' kinds, and found the nets that it joins by query from the
registers of the RTL, checking each gate that they passed on the way. The
flops' QN outputs carry the complement, which the gates took directly:

==================================  =============  ==============================================
function                            spare kinds    logic
==================================  =============  ==============================================
``settling_last``                   INV, SDFH      ``settling`` one edge late
``write_held``                      NAND2, AND2,   ``request_seen & ~ack & (settling |
                                    AOI21, SDFH    settling_last | write_held)``
epoch request's hold term           AND2, OR4      a copy of the term ``word != 2 | bist_hold``,
                                                   with ``bist_hold & ~write_held`` in place of
                                                   ``bist_hold``
==================================  =============  ==============================================

The BIST request kept the original term, so a CONTROL write during a run
still starts no run. Each gate took the nearest free spare of its kind
within one grid pitch (40 um) of the mean place of the pins that it joins:
the drivers of its inputs, the loads that it takes over and the spares
already used. A flop also had to stand on the clock of ``epoch_request``,
traced back through buffers to the port, which passed over the group whose
flop is on ``clk_reg``. The step wrote ``reports/spares.txt`` (each kind
used and free, each used spare with its place, distance and function) and
``reports/eco_paths.txt`` (the routed length of each net that a used spare
joins, and the worst setup and hold slack through each used spare).

In release 3.0 the same logic is part of ``reg_core`` and is synthesized
with the rest, so it no longer sits on spares.

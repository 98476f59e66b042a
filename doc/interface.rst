Firn-CAE interface
==================

Firn-CAE counts the events of eight ports. Each event adds one packet and its
byte length to one of 2,048 counters. The counts are kept first as 32-bit
partials in the port's own partition, then drained as deltas, merged in the
spine and added to the counter's unified total, which lives in one partition,
its shard. Software reads totals and status through a register port. This
document gives what is seen at the ports of both levels and in the registers,
fully enough to build a testbench from. The plan gives the structure, the
floorplan and the derivation of sizes and margins.

Every time below is in cycles of ``clk_core`` unless a clock is named. All
signals are active high unless their name ends in ``_n``. Multi-bit fields
are unsigned. Port inputs are sampled at the rising edge of their clock, and
outputs change only after it.

Top level, ``firn_top``
-----------------------

Ports
~~~~~

=========================  ====  =========  =========================================================
port                       dir   clock      function
=========================  ====  =========  =========================================================
``clk_core``               in    --         core clock, 666 ps
``clk_reg``                in    --         register clock, 4.0 ns, asynchronous to ``clk_core``
``rst_core_n``             in    async      core reset
``rst_reg_n``              in    async      register-side reset
``evt<p>_valid``           in    clk_core   an event on port p (p = 0 to 7)
``evt<p>_id[10:0]``        in    clk_core   counter ID of the event
``evt<p>_len[13:0]``       in    clk_core   byte length of the event, 0 to 16,383
``reg_req``                in    clk_reg    register request, four-phase
``reg_we``                 in    clk_reg    1 for a write
``reg_addr[15:0]``         in    clk_reg    byte address; bits 1:0 are ignored
``reg_wdata[31:0]``        in    clk_reg    write data
``reg_ack``                out   clk_reg    register acknowledge, four-phase
``reg_rdata[31:0]``        out   clk_reg    read data, valid while ``reg_ack`` is high
``epoch_done``             out   clk_core   one-cycle pulse for each closed epoch
``test_mode``              in    static     scan test mode
``test_scan_en``           in    static     scan shift enable
``test_mbist``             in    static     memory BIST mode
``test_bist_start``        in    async      a rising edge starts a BIST run
``test_bist_done``         out   clk_core   high once a BIST run has finished, until the next start
``test_bist_fail``         out   clk_core   high when the last finished BIST run found a fault in any macro
``test_scan_in[79:0]``     in    shift      scan inputs
``test_scan_out[79:0]``    out   shift      scan outputs
=========================  ====  =========  =========================================================

Scan chain ``8 * p + c`` is chain c of partition p (c = 0 to 7), and chain
``64 + k`` is chain k of the spine (k = 0 to 15). In the RTL the scan outputs
are tied low, because the chains are stitched in the layout.

Events
~~~~~~

An event is one cycle of ``evt<p>_valid`` with its ID and length. It adds one
packet and ``evt<p>_len`` bytes to counter ``evt<p>_id`` of port p. A port
sends at most one event every two cycles, so two events are at least two
cycles apart. An event that arrives in the cycle right after another event of
the same port, accepted or not, breaks that rule. It is dropped, counted as
dropped, and sets the port's sticky spacing flag. Of three events in
consecutive cycles, the first is counted and the other two are dropped.

An event is also dropped and counted while its partition clears its memories
(256 cycles after the end of a core reset, and after every BIST run) and from
the start of a BIST run until its memory clear has ended, at the edges given
under BIST. While ``test_mbist`` is high all events are dropped and counted.
Events during a core reset are neither accepted nor counted. Every other
event is counted exactly once in its total. The port has no back-pressure: an
accepted event is never lost.

Counters and totals
~~~~~~~~~~~~~~~~~~~

Counter ID bits 2:0 select the shard (the partition that owns the total), and
bits 10:3 select the total within the shard. A total holds:

=========  =====  =========================================================
field      bits   meaning
=========  =====  =========================================================
bytes      64     bytes of every applied delta, modulo 2^64
packets    56     packets of every applied delta, modulo 2^56
epoch      8      epoch of the newest delta applied, see below
=========  =====  =========================================================

When a delta of epoch E is applied, the epoch field keeps its value if that
value equals E + 1 (modulo 256), and otherwise becomes E. Deltas of two
neighbouring epochs can meet in one total, because a partition that has
finished its sweep stamps new deltas with the next epoch while other
partitions still drain the current one. The rule keeps the field at the
newer of the two. After ``epoch_done`` of N, a total that received a delta
of N reads N or N + 1 there, and N + 1 means that it already holds some
counts of epoch N + 1. The field reads 0 after a memory clear, and a total
that no delta reaches for 255 epochs keeps an old number, which the rule
cannot tell from a newer one.

Partials and early take
~~~~~~~~~~~~~~~~~~~~~~~

Each partition keeps a 32-bit partial for every counter: 12 bits of packets
and 20 bits of bytes. When an event leaves a field at or past half range
(2,048 packets or 524,288 bytes), the partition sends the partial as a delta
at once and sets it to 0. This early take uses a priority slot of the lane.
If that slot is still occupied, the partial keeps the event, and when a
field would pass its maximum (4,095 or 1,048,575) it stays there and the
partition's sticky overflow flag is set. A count is then lost, and the flag
says so. At the event rate of one port the slot is never occupied for that
long, so the flag stays clear in normal operation.

While its sweep runs, each bank reserves one read and one clear in every
eight cycles for the sweep (the sweep window). An event that meets the
window is not added to the partial but sent at once as a one-event delta. As
with the totals, a partition may read a partial bank in cycles whose read
data no output takes. Such reads show at no port.

Epochs
~~~~~~

An epoch is one sweep of every partition's partials into the totals. After a
core reset the epoch number is 0 and no epoch is open. The engine opens
epoch N when any partition holds a nonzero partial (it is dirty), or when
software has requested an epoch. Each partition then reads and clears every
nonzero partial and sends it as a delta stamped N. A partition that has
finished its sweep stamps new deltas N + 1. Epoch N closes when every
partition has finished its sweep of N and every delta stamped N has been
applied. The engine then pulses ``epoch_done`` for one cycle and moves the
epoch number to N + 1. It opens N + 1 at once if a partition is dirty or a
request is pending, and otherwise comes to rest.

The testbench can rely on these rules:

* Every event accepted at its port before the ``epoch_done`` pulse of epoch
  N - 1 is in its total when ``epoch_done`` of epoch N pulses. (Epoch N never
  opens before the cycle in which ``epoch_done`` of N - 1 is driven.)
* A total never holds an event that has not yet been accepted at its port.
* Two ``epoch_done`` pulses are at least 256 cycles apart, because every
  sweep reads all 256 rows of each bank.
* After events stop, the engine closes at most two more epochs and comes to
  rest. Every total then equals the sum of the accepted events of its
  counter, and no partition is dirty.
* With every port at one event every two cycles and uniform IDs, no epoch
  takes longer than 2,000 cycles, measured between two ``epoch_done``
  pulses.
* With every port at one event every two cycles to a single counter of its
  own, no epoch takes longer than 600 cycles. An event to the word that its
  bank wrote last does not read the bank, which leaves the read of every
  slot to the sweep.

While a busy shard backs up the lanes, how fast a sweep proceeds is not
specified beyond these rules, and no count is lost.

Delta latency
~~~~~~~~~~~~~

A delta leaves its partition at the lane output register and is applied when
its write into the shard's total macros completes. Without contention this
takes 11 cycles (the specification allows 13), also into a shard whose gated
clock was off. Only ``epoch_done`` shows it at the ports. Take two epochs
that each start from rest with a single event on port p, to counter X in one
and to counter Y in the other. X and Y both lie in bank 7 (ID bits 2:0 = 7),
X in row 0 and Y in row 255, and neither is owned by partition p. The
delta of X is applied long before the sweep ends, so that epoch closes at a
time set by the sweep alone. The delta of Y leaves as the sweep ends, so
that epoch closes later by

    close delay = lane-to-write latency + 2

cycles, counted between the event and ``epoch_done`` in each epoch. The 2
cycles are the time from the last delta's write through ``apply_done``, the
in-flight count and the tracker, less the time from the end of a sweep
through ``swept_epoch`` and the tracker. Both epochs take the same path to
``epoch_done`` after that. From stopped clocks the epoch of Y closes 554
cycles after its event, and that of X 541 or 542 by the slot phase (see
Epoch and wake). The relation holds against the close at 541, and a close
at 542 gives one cycle less. This holds whether or not the shard's
gated clock was running when the delta of Y arrived. To keep the shard
awake, a second port can send, in both epochs, an event whose delta reaches
the same shard one slot earlier (row 254 of bank 7 in the second epoch). The
bench reports the lane-to-write latency from this relation.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``clk_reg``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` is high. For a read, ``reg_rdata`` is valid while
``reg_ack`` is high. The host then lowers ``reg_req``, and the engine lowers
``reg_ack`` at the first rising edge of ``clk_reg`` that samples ``reg_req``
low. The host raises ``reg_req`` again only after it has seen ``reg_ack``
low. Accesses are 32 bits wide and ``reg_addr[1:0]`` is ignored.

The engine takes an access at the first rising edge of ``clk_reg`` that
samples ``reg_req`` high, but not before the third edge after the one at
which ``reg_ack`` fell. ``reg_ack`` then rises within the number of
``clk_reg`` cycles below, counted from the edge that takes the access to the
edge that raises ``reg_ack``. These are bounds for ``clk_core`` at 666 ps
and ``clk_reg`` at 4.0 ns. At some phases of the two clocks a PORT p read
takes one cycle less.

======  ==================================================================
cycles  access
======  ==================================================================
3       a read of any register but PORT p, any write, a read of a total
        word served from the snapshot
6       a read of PORT p, a read of a total word that takes a new snapshot
======  ==================================================================

A host that raises ``reg_req`` at the first edge after ``reg_ack`` fell
therefore sees ``reg_ack`` 4 cycles after the edge that first samples the
request, or 7 for the second row. Three holds come on top. The engine starts
no access during the memory clear that follows a core reset, a total word
that takes a new snapshot waits until a BIST run and its memory clear have
ended, and after a register reset the register side takes no request until
the core has finished the access that it had begun (see Resets). The
acknowledge then comes later, and nothing is lost.

Registers
~~~~~~~~~

===================  =======  ====  ================================================================
address              name     acc   contents
===================  =======  ====  ================================================================
0x0000               ID       R     0x4649524E
0x0004               STATUS   R     see below
0x0008               CONTROL  W     bit 0 requests an epoch, bit 1 starts a BIST run; reads 0
0x000C               EPOCHS   R     number of closed epochs since the core reset, modulo 2^32
0x0020 + 4p          PORT p   R     status of port p, see below
0x0040 + 4p          BIST p   R     bits 11:0: fault found in macro m of partition p in the last run
0x8000 + 16i + 4w    TOTAL    R     word w of the total of counter i, see below
===================  =======  ====  ================================================================

A read of any other address returns 0, and a write to any address but
CONTROL is ignored. Both are acknowledged as usual.

STATUS:

=======  ==============================================================
bits     meaning
=======  ==============================================================
7:0      number of the open epoch, or of the next one when none is open
15:8     number of the last closed epoch, 0xFF before the first after
         a core reset or a BIST run
16       an epoch is open
17       a memory clear is in progress
18       a BIST run is in progress
19       a BIST run has finished since the core reset or the last start
20       the last BIST run found a fault in at least one macro
21       at least one partition is dirty
22       an epoch request is pending
31:23    0
=======  ==============================================================

PORT p:

=======  ==============================================================
bits     meaning
=======  ==============================================================
15:0     events dropped since the core reset, saturating at 0xFFFF
16       sticky: a partial field saturated and a count was lost
17       sticky: an event broke the two-cycle spacing
18       the partition is dirty
23:19    0
31:24    last epoch that the partition has finished sweeping, 0xFF before the first
=======  ==============================================================

Macro m of a partition is partial bank m for m = 0 to 7. Macros 8 and 9 hold
the packets and epoch, and the bytes, of totals 0 to 127; macros 10 and 11
those of totals 128 to 255.

CONTROL: writing 1 to bit 0 requests an epoch. It opens at once when none is
open, and right after the current one closes otherwise. One request is
remembered, and STATUS bit 22 is high while it waits. Writing 1 to bit 1
starts a BIST run unless one is in progress. A write during a BIST run or its
memory clear is ignored. A write that waits for the memory clear after a
core reset is served when that clear ends (see Where requests meet). A request that is pending when a run starts, or that
comes in the same write as the start (CONTROL = 3), is kept through the run
and its memory clear. So is a request whose epoch is still open when a run
starts, from the cycle in which it opens up to its close, because the run
ends that epoch without ``epoch_done``. STATUS bit 22 then reads 1 through
the run and its clear. Once the clear has ended, the epoch opens
with nothing to count, closes, pulses ``epoch_done`` and is counted in
EPOCHS. An epoch that closed before the run started has served its request.
Two requests that meet a run this way (one open, one pending) are
remembered as one, and one epoch follows the run.

TOTAL, word w:

===  =========================================
w    contents
===  =========================================
0    bytes 31:0
1    bytes 63:32
2    packets 31:0
3    epoch in bits 31:24, packets 55:32 in 23:0
===  =========================================

A read of word 0 takes a snapshot of all four words of the total in one
cycle. A read of word 1, 2 or 3 returns that word of the snapshot when the
snapshot belongs to the same counter, and otherwise takes a new snapshot
first. Software that reads word 0 and then words 1 to 3 of one counter gets
a consistent 128-bit value even while deltas are being applied. The snapshot
is dropped by a core reset and by a BIST run.

BIST
~~~~

A BIST run starts on a write of CONTROL bit 1 or a rising edge of
``test_bist_start``. All twelve macros of every partition run March C- with
a solid and a checkerboard background at once. The March makes ten accesses
to each of 256 rows for each background, which takes 5,120 cycles, and
``test_bist_done`` rises exactly 5,131 cycles after the first rising edge of
``clk_core`` that samples ``test_bist_start`` high, when no run or memory
clear is in progress. The run destroys the counters, so from its start until
the memory clear after it has ended, every partial, lane, spine stage, apply
stage, in-flight count and the epoch state are held in reset. The epoch
number returns to 0 with no epoch open, and the epoch numbers start again
as after a core reset, so STATUS bits 15:8 and bits 31:24 of every PORT
register read 0xFF until epoch 0 has closed. EPOCHS is not cleared and
goes on counting the closed epochs since the core reset. For example, after
five epochs and a run, STATUS reads 0x00 in bits 7:0 and 0xFF in bits 15:8
while EPOCHS reads 5. An epoch that the run ends is not closed and not
counted. The drop counts, the sticky flags,
the BIST results and the register handshake are kept. ``test_bist_done`` and
STATUS bit 19 rise when the last macro has finished, and the fault bits are
then valid. The memory clear follows, and the engine takes events again when
STATUS bit 17 falls.

``test_bist_fail``, STATUS bit 20 and the BIST p registers hold the result
of the last finished run, and read 0 before the first run after a core
reset. A new run leaves them as they are while ``test_bist_done`` is low,
and they take its result at edge D (below), as ``test_bist_done`` rises.
``test_bist_done`` and STATUS bit 19 fall only when a run does start, at
edge D - 5,129 of that run, four edges before it starts (for a pin start,
the second edge after the one that first samples ``test_bist_start`` high).
The results stay valid until D, and a tester strobes ``test_bist_fail`` only
while ``test_bist_done`` is high. A clean run that follows a failing one
keeps ``test_bist_fail`` high until it finishes.

Events are dropped and counted at exact edges of ``clk_core``. Call the
rising edge after which ``test_bist_done`` is high edge D. The run starts at
edge D - 5,125, which for a pin start is the sixth edge after the one that
first samples ``test_bist_start`` high. Every event sampled from edge
D - 5,125 to edge D + 254 is dropped and counted. An event sampled before
D - 5,125 may already have been accepted, and the run then destroys it with
the counters, so it shows in no total and in no drop count. STATUS bit 17 is
high from edge D and falls at edge D + 255, and an event sampled at that edge
or later is taken again. A start by a CONTROL write shows its first edge at
no port, but it lies 5,125 edges before D all the same. For example, with
the pin first sampled at edge 1,000, test_bist_done rises at edge 6,131,
events from edge 1,006 to edge 6,385 are dropped, and one at edge 6,386 is
counted.

A start during a run or during the memory clear after it is ignored. A pin
start takes effect two edges after the edge that first samples
``test_bist_start`` high, so one first sampled during the run or up to edge
D + 253 is ignored, and one first sampled at D + 254, the clear's last edge,
starts a run. A pin start during the memory clear after a core reset is
kept. One first sampled at edges 6 to 263 after the release starts its run
at edge 269 (``test_bist_done`` rises at edge 5,394), and one first sampled
from edge 264 on starts six edges after that edge, as at rest.

``test_mbist`` high keeps the memories on their BIST side and drops all
events. It is the ``bist`` mode of timing, and a run still needs a start.
While it is high a total read returns whatever the memory's test side last
put out, not the total, so only the BIST results and the status registers
are valid in that mode.

The three test signals (``test_mode``, ``test_scan_en`` and ``test_mbist``)
are static. They change only while ``rst_core_n`` is low, and stay until the
next core reset. A change at any other time leaves the partials, totals and
epoch state undefined until the next core reset, because the memories and
the counting path change hands in the middle of their work.

Resets
~~~~~~

Both resets are asserted asynchronously and released in their own domain
through a two-stage synchronizer.

==============  =======================  ================================================================================
reset           minimum length           clears
==============  =======================  ================================================================================
``rst_core_n``  4 ``clk_core`` cycles    every core register, partition and pipeline, then a memory clear of 256 cycles
``rst_reg_n``   2 ``clk_reg`` cycles     the register side of the register port, except the command that it holds
==============  =======================  ================================================================================

The minimum lengths follow from the synchronizers. A reset asserts its
synchronizer at once, and the synchronizer's output stays low for two edges
of its clock after the reset is released. That output reaches every core
register, the partitions included, through a reset pipeline of two stages,
while the partitions' clock gates are held open. Four cycles of the input
therefore give every register at least two reset edges. For the register
side, the reset reaches every register that it clears directly, so two
``clk_reg`` cycles are enough.

A core reset alone clears the counters, the epoch state and every pipeline.
An access already acknowledged keeps its acknowledge and read data until the
request falls. An access not yet acknowledged waits until the memory clear
has ended and is then served, so a read of a total returns 0. A write whose
request was seen before the reset may have been done or not, and a repeated
write gives the same result.

A register reset alone drops ``reg_ack``, ``reg_rdata`` and the request
toward the core. It leaves the command held beside the request (write,
address and data) as it is, so the core, which can still see the request for
two of its edges, takes the whole command that the host wrote or none of it.
The core finishes any access that it had started and lowers its acknowledge
when it sees the request low. A total read that is still waiting for a BIST
run or its memory clear is given up instead, because its request has fallen.
The register side takes no new request until the core reports that it is
idle. That report passes a synchronizer that the reset sets, so the first
request is taken at the fifth ``clk_reg`` edge after the release at the
earliest, and a read of a register (not of a total) raised in the first
``clk_reg`` cycle after the release is acknowledged within 12 ``clk_reg``
cycles of the release. Counting goes on undisturbed.

The outcome of a write depends on the host's request. When ``reg_req`` falls
during the reset, a write whose request reached the core may have been done
or not. When ``reg_req`` stays high through the reset, the register side
takes it as a new access once the core is idle, and acknowledges it as
usual. The write is then done once if the reset came before the core took
the request, and twice if it came later, for example after ``reg_ack`` had
risen. Done twice, a CONTROL write of 1 makes a second epoch request, which
is remembered once like any other (at rest, the first opens an epoch and the
second follows it). A CONTROL write that started a BIST run is ignored the
second time, because the run is in progress. A host that must not repeat a
write lowers ``reg_req`` during the reset. A read held through the reset is
served again and returns the current value.

The first access after either reset is served normally. The core leaves
reset five ``clk_core`` edges after ``rst_core_n`` rises (two synchronizer
stages, two reset pipeline stages and the partition's own reset register).
When the release lies more than 100 ps from every rising edge of
``clk_core``, an event or a rising edge of ``test_bist_start`` sampled at
one of the first five rising edges after the release is ignored, as in
reset, and one sampled at the sixth edge or later is seen. A release within
100 ps of an edge may move that boundary by one edge either way, so an event
at one of the first six edges is then either ignored or dropped and counted.
An ignored event does not count for the spacing rule. It sets no flag, and
the event after it is judged alone. From the seventh edge on, events are
dropped and counted until the memory clear has ended, and a BIST start waits
for the clear to end and then starts its run.

With the release clear of the edges, the clear ends exactly: every event
sampled from the sixth edge after the release to the 264th is dropped and
counted, and every event from the 265th edge on is counted. The exception is
a pin start that waits for the clear (see BIST). Its run starts at edge 269,
so events sampled at edges 265 to 268 are accepted and then destroyed with
the counters. The register port starts no access during the clear, so the
first access after a core reset is decoded at edge 265 at the earliest, and
STATUS bit 17 reads 0 in every access after a core reset. Bit 17 is seen
high only in the clear after a BIST run, where it falls at the first edge
that takes events. The spine itself leaves the clear one edge before the
partitions, which no port shows, except that a CONTROL write that the core
first sees at edge 264 still counts as held by the clear (see Where requests
meet).

Where requests meet
~~~~~~~~~~~~~~~~~~~

==================================================  ====================================================================
case                                                outcome
==================================================  ====================================================================
two events to one counter (one port)                both counted exactly once, and the order in which they reach the total is free
events of several ports to one counter              each port's partial counts its own; the total gets all of them
an event and the sweep on the same partial          the event is counted exactly once, in this epoch's delta or a later one
an early take while the sweep reaches the partial   the partial is sent once, as the early take or the swept delta
same-counter deltas at the merge                    deltas of one counter and one epoch that meet are summed into one apply
same-counter deltas at the apply stage              each is added; deltas one, two or three cycles apart all count
a total read while an apply writes it               the read returns the total before or after that apply, never a mix
two register requests                               impossible: the handshake allows one access at a time
BIST start during traffic                           events are dropped and counted from the run's first edge until the
                                                    clear ends, as given under BIST; totals read 0
BIST start during a total read                      the read is acknowledged, during or after the run, with the total
                                                    as it was before the run or with 0
core reset during a register access                 as described under Resets
register reset during a register access             as described under Resets
register reset during a total read held by a run    the read is given up, and the next access is served at once
a write held high through a register reset          served again after the reset, so done once or twice (see Resets)
epoch request while an epoch is open                remembered once, served after the close
epoch request as dirty partitions open an epoch     remembered once, served after the close of the epoch that
                                                    the dirty partitions opened
CONTROL = 3: epoch request with a BIST start        the run starts, the request stays pending (STATUS bit 22) and
                                                    is served once the memory clear has ended
BIST start while an epoch request is pending        as for CONTROL = 3
BIST start while a requested epoch is open          the run ends the epoch without ``epoch_done``, the request is
                                                    pending again (STATUS bit 22) and is served as for CONTROL = 3
BIST start in an epoch opened by dirty partitions   the run ends the epoch without ``epoch_done``, and no epoch
                                                    follows it unless a request was pending
epoch request and a pin BIST start in one cycle     as for CONTROL = 3
BIST start and total read held by a reset's clear   the run starts first, and the read waits for its clear and reads 0
CONTROL write held by a reset's clear               a write that the core first sees up to edge 264 after the release
                                                    (see Resets) is served when the clear ends, as at rest; CONTROL = 1
                                                    opens one epoch after the clear
that write and a pin BIST start in the same clear   the run starts as the clear ends, and the write is acknowledged; the
                                                    epoch request stays pending (STATUS bit 22) through the run and its
                                                    clear and is served once, as for CONTROL = 3; bit 1 is ignored,
                                                    since the run is in progress
==================================================  ====================================================================

Partition, ``firn_part``
------------------------

The partition is hardened once and placed eight times. Its inner edge faces
the spine, and its outer edge faces the die edge. Every data and valid input
and output on the inner edge is registered on both sides of the boundary.
The exceptions are ``drain_ready`` and ``apply_ready``, which come straight
from the receiver's register into the sender's logic, ``dirty``, which is the
OR of two registers, the two clocks and the three static test
signals.

================================  ====  =====  ===========================================================
port                              dir   edge   function
================================  ====  =====  ===========================================================
``clk_core``                      in    inner  free clock: event input stage and wake logic
``clk_core_gated``                in    inner  gated clock: everything else
``rst_n``                         in    inner  synchronous core reset from the spine's reset pipeline
``evt_valid``, ``evt_id[10:0]``,  in    outer  events, as at the top
``evt_len[13:0]``
``drain_valid[1:0]``              out   inner  lane l holds a delta
``drain_ready[1:0]``              in    inner  the spine's lane input has room
``drain_data[101:0]``             out   inner  lane l at bits 51l+50 to 51l
``apply_valid``                   in    inner  a merged delta for this shard
``apply_ready``                   out   inner  the apply input has room
``apply_index[7:0]``              in    inner  total index (counter ID bits 10:3)
``apply_pkts[15:0]``              in    inner  packets to add
``apply_bytes[23:0]``             in    inner  bytes to add
``apply_epoch[7:0]``              in    inner  epoch of the delta
``apply_done``                    out   inner  one pulse for each apply whose write has completed, in order
``epoch_open``                    in    inner  one-cycle pulse: epoch ``epoch_id`` opens
``epoch_id[7:0]``                 in    inner  number of the epoch that opens
``swept_epoch[7:0]``              out   inner  last epoch swept, 0xFF after reset
``dirty``                         out   inner  a partial may be nonzero, see Epoch and wake
``clk_req``                       out   inner  the partition needs its gated clock
``rd_req``                        in    inner  one-cycle read request
``rd_addr[8:0]``                  in    inner  bit 8 = 0: total index in 7:0; bit 8 = 1: status word
``rd_valid``                      out   inner  one of eight consecutive beats
``rd_data[15:0]``                 out   inner  beat data, least significant beat first
``bist_start``                    in    inner  one-cycle pulse: start a BIST run
``bist_done``                     out   inner  the run has finished, until the next start
``bist_fail[11:0]``               out   inner  fault found in macro m, valid with ``bist_done``
``test_mode``, ``test_scan_en``,  in    inner  static test signals
``test_mbist``
``test_scan_in[7:0]``             in    inner  scan inputs
``test_scan_out[7:0]``            out   inner  scan outputs, tied low in the RTL
================================  ====  =====  ===========================================================

Drain lanes
~~~~~~~~~~~

A lane transfers one delta in each cycle in which ``drain_valid`` and
``drain_ready`` are both high. Once ``drain_valid`` is high it stays high,
with its data unchanged, until the transfer. ``drain_ready`` comes from the
spine's input register, so the spine accepts whenever it is high. Lane 0
carries the deltas of banks 0 to 3 (counter ID bit 2 = 0) and lane 1 those
of banks 4 to 7. A delta word is:

=======  ======================
bits     field
=======  ======================
50:40    counter ID
39:28    packets, 12 bits
27:8     bytes, 20 bits
7:0      epoch
=======  ======================

A delta is never all zero in packets: every delta holds at least one event.

Apply lane
~~~~~~~~~~

The apply lane transfers one merged delta in each cycle in which
``apply_valid`` and ``apply_ready`` are both high, with the same rules as a
drain lane. The partition adds the packets and bytes to total
``apply_index`` and sets its epoch field as given above. ``apply_done``
pulses once for every transferred delta, in order, in the cycle after its
write into the total macros has completed. The partition applies one delta
in every cycle, and any mix of indices, back to back, is allowed. The
partition may also read its total macros in cycles whose read data no output
takes. Such reads show at no port.

Epoch and wake
~~~~~~~~~~~~~~

``epoch_open`` starts the partition's sweep of epoch ``epoch_id``. Every
event that the partition captured at its event input before ``epoch_open``
arrived is part of this sweep. Until the sweep has finished, every delta
that the partition sends, early takes and one-event deltas included, is
stamped ``epoch_id``, and from then on ``epoch_id + 1``. ``swept_epoch``
becomes ``epoch_id`` once the last beat stamped ``epoch_id`` has been
accepted by the spine.

``dirty`` is high while any partial may be nonzero. It rises in the cycle
after an event reaches a bank, stays high through the whole sweep that
follows, and falls in the cycle after the sweep has cleared its last row. It
is high during every sweep, and stays high after a sweep when an event
reached a bank while that sweep ran.

``clk_req`` is high while the partition has work for its gated clock: an
event waiting, a bank update, a sweep, a lane holding a delta, an apply or
read in progress, a BIST run or a memory clear. It is a register on the free
clock. It follows an event at the port, an apply, a read, a BIST run and a
memory clear one cycle behind. It follows a bank update, the epoch from
``epoch_open`` until ``swept_epoch`` moves, and the lanes two cycles behind,
because that work passes a register on the gated clock first. The second
cycle lies inside the spine's hold after ``epoch_open``, and when an event
moves from the queue to its bank, ``clk_req`` may be low for one cycle,
which pauses the gated clock for a cycle. An apply is in progress from its
input register until its ``apply_done`` pulse, and a read from its request
register until its last beat. The spine keeps the gated clock running while
``clk_req`` is high, for 16 cycles after any valid that it sends to the
partition (an apply, a read, a BIST start, an epoch open), during a core
reset, and in test mode. Otherwise the gated clock stops. A partition's own
work and the spine's last valid toward it both end before an ``epoch_done``
pulse that leaves the engine at rest, so every gated clock has stopped by
the 16th cycle after that pulse, unless an event or a read reaches the
partition first.

An event into a sleeping partition waits in a four-entry queue on the free
clock until the gated clock runs, which takes three cycles. At one event
every two cycles the queue never holds more than two events, so it never
fills. At the top's ports the stopped clock shows only in time. From rest,
the epoch that a single event opens, for a counter in rows 0 to 239, closes
541 or 542 cycles after the event when the partition's gated clock had
stopped, and 538 to 540 cycles after it when the clock was still running.
Which value comes depends on where each partition's two-cycle slot phase
stopped.

Register reads
~~~~~~~~~~~~~~

``rd_req`` with ``rd_addr[8] = 0`` reads total ``rd_addr[7:0]``. All three
fields come from one cycle, and a delta being applied is either in all of
them or in none. Eight beats follow on consecutive cycles, the 128-bit word
``{epoch[7:0], packets[55:0], bytes[63:0]}`` least significant beat first.
``rd_req`` with ``rd_addr[8] = 1`` reads the port status word in bits 17:0
of the same eight beats (PORT p bits 17:0). The spine sends
``rd_addr[7:0] = 0`` with it, and the partition ignores those bits, so no
logic decodes a status address that the spine never sends. The spine sends
no new request until the eighth beat of the last one has arrived.

BIST
~~~~

``bist_start`` starts the partition's March engine on its twelve macros.
While it runs, and during the memory clear that follows, the partition drops
and counts events, holds its sweep, lanes and apply stage in reset, and
keeps ``clk_req`` high. ``bist_done`` rises when the engine has finished and
stays high until the next start. ``bist_fail`` is valid while ``bist_done``
is high.

Firn-CAE design review
======================

The plan was reviewed against the requirements before design work began.
Each case below was worked through the plan step by step and shown to fail,
and the plan now carries the fix. Cases R1 to R11 come from the review of
the first plan, and S1 to S5 from the review of the plan with those fixes.

Every case is covered by a testbench run, named by its plusarg, or by a
layout run recorded in runs/. The status column says what has been seen.
"Bench" means that the run passed in the sign-off command's bench check in
the whole runs of run r08 and in the mutants run that followed them.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 18 12

   * - case
     - failing case
     - severity
     - fix
     - cover
     - status
   * - R1
     - One port sends an event every two cycles to counter 5. Bank 5's single
       port is busy every cycle, its sweep pointer never moves, and no epoch
       closes on any port. Full-rate events spread over one bank do the same.
     - high
     - An event to the word that the previous event wrote takes the forwarded
       value. Every bank reserves a sweep window of one read and one clear in
       eight cycles, and an event that meets it leaves as a one-event delta.
       A bank's sweep is bounded at 2,048 cycles.
     - ``test=hot``: a hot counter and a full-rate stream into one bank,
       checking that epochs keep closing in bound and every total is exact
     - passes (bench)
   * - R2
     - With ready registered on both sides of a boundary, L0 acts on a ready
       two cycles old. With S1 holding one entry and S2 stalled, L0 sends two
       beats and one is lost. On the apply lane S7 sends a delta twice.
     - high
     - Each ready comes from the receiver's register straight into the
       sender's logic, and receivers are two-entry skid buffers.
     - ``test=shard``: every port at one shard, so every boundary stalls,
       with every total checked
     - passes (bench)
   * - R3
     - When N + 1 opens, every ``sweep_done`` still reads 1 from N and the
       in-flight count is 0, so N + 1 closes before anything is swept.
     - high
     - Partitions report ``swept_epoch``, which the tracker compares with
       the open epoch. Deltas after a partition's sweep are stamped N + 1,
       in-flight counts are kept per epoch parity, and only deltas of the
       same counter and epoch merge.
     - ``test=workload``, and the check at every ``epoch_done`` that also
       runs in ``test=hot``, ``test=shard`` and ``test=merge``: each total
       holds every event accepted before the epoch opened, and no epoch
       closes sooner than one sweep after it opened
     - passes (bench)
   * - R4
     - A core reset clears a raised acknowledge within a cycle or two, and
       the register side misses it or reads 0. A short register reset in the
       middle of a total read lets the next request take the old data. A
       request held across a core reset is served during the memory clear.
     - high
     - The core's acknowledge and read data hold through a core reset until
       the request is seen low. A busy level returns to the register side,
       whose synchronizer resets to 1, and a new request waits for busy to
       read 0. The core starts no access during the memory clear. Both
       minimum reset lengths are derived from these paths.
     - ``test=resets``: each reset alone and both together at the minimum
       length, in mid-traffic, from a random start state, and an access in
       the first cycle after each reset. ``test=sweep``: each reset in each
       cycle of a register transfer
     - passes (bench)
   * - R5
     - Delta X for total 100 writes on the edge on which X' for the same
       total, two cycles behind, reads. The macro returns the old word and no
       stage holds X, so X is lost. A register read on that edge fails alike.
     - medium
     - Bypass from every apply stage up to the cycle in which the write
       lands, with register reads through the same check. The regfile model
       returns unknown data for a read of an index written in the same
       cycle, so a missed case shows.
     - ``test=merge``: deltas of one total one, two and three cycles apart,
       with register reads placed against the writes
     - passes (bench)
   * - R6
     - The spine's wire count left out register read, epoch, wake, BIST,
       test, scan, reset and clocks, about 80 wires a partition. About 980
       wires cross above the centre and need about 56 um, not 40.
     - medium
     - The spine is planned at 56 um and the die at about 250 x 610 um. The
       width is set again from the first top placement.
     - runs/: the first top placement and global route, with its congestion
       map
     - done: 814 nets cross above the centre, spine kept at 55.3 um (run r03)
   * - R7
     - With every inner-edge signal registered and every flop on scan,
       ``test_scan_en`` and ``test_mode`` pass through scan flops and toggle
       with chain data during shift.
     - medium
     - Clocks, the two ready signals and the static test signals are exempt
       from boundary registers. ``test_scan_en`` has a buffer tree.
     - scan shift simulation through every chain of the routed netlists, in
       the first full pass of the layout
     - passes: every chain of both routed levels shifts (own scan shift check, run r06)
   * - R8
     - A sleeping shard gets one gated edge from ``apply_valid`` and none
       until its own ``clk_req`` reaches the root, so the write completes at
       cycle 13, not 11. An ``epoch_open`` into a sleeping partition can be
       captured and never acted on.
     - low
     - The root holds the gate of partition p open for 16 cycles after any
       valid that the spine sends toward p.
     - ``test=latency`` into a sleeping shard, and ``test=wake`` with an
       epoch opened into sleeping partitions
     - passes: 11 cycles into a sleeping and an awake shard (bench)
   * - R9
     - The root gate clocks the partition late, so spine-to-partition paths
       (S7 to A1) lose about 25 ps of hold at the fast corner. The first plan
       had the direction reversed.
     - low
     - The text is corrected. The top's tree balances the spine's registers
       to the gated leaves, gate included, and hold buffers on the spine side
       take the rest.
     - flat hold across both levels at the fast corner, in the first full
       pass of the layout
     - passes: flat hold at FF +12.5 ps, boundary registers balanced to the leaves (run r06)
   * - R10
     - The event capture flops sit at the end of the longest clock path.
       With a minimum input delay of 0, each of the 26 event bits needs about
       150 ps of delay, which a partition closed alone does not see.
     - low
     - The partition's input budgets carry the top's clock arrival at its
       registers relative to the top's mean.
     - flat hold on ``evt*`` at the fast corner, in the first full pass of
       the layout
     - passes: flat hold on evt* at FF +24 ps (own flat timing)
   * - R11
     - Launched at the spine centre, ``epoch_done`` crosses about 300 um to
       its pin and misses the 298 ps left after the 390 ps output delay and
       the uncertainty.
     - medium
     - ``epoch_done`` is launched from a register beside its pin, clocked at
       the spine's mean arrival and fed by the tracker a cycle earlier.
     - runs/: placed timing of ``epoch_done`` at the top in func and bist
     - passes: +146 ps setup in func, +141 ps in bist at global route (run r03)
   * - S1
     - A forwarded partial survives the sweep's clear of its word. The next
       event adds to the old value, so the swept counts are counted twice.
     - high
     - The forwarded value is dropped or zeroed whenever the sweep or a
       memory clear writes that word. After an early take the 0 that was
       written is forwarded.
     - ``test=hot``, with a hot counter across sweeps, and ``test=bist``
     - passes (bench)
   * - S2
     - An event that meets the sweep window is lost when its lane queue is
       full.
     - high
     - A window is granted only while the sweep runs and the lane queue has
       space reserved for the swept partial and every event the window can
       displace.
     - ``test=shard``, with the lanes stalled during sweeps, and ``test=hot``
     - passes (bench)
   * - S3
     - A 128-bit total read through the 32-bit register port is torn when a
       delta is applied between the reads of its words.
     - medium
     - A read of word 0 takes a snapshot of all 128 bits in the spine, and
       words 1 to 3 are read from it.
     - ``test=registers``, with totals read while deltas are applied
     - passes (bench)
   * - S4
     - A BIST run leaves old deltas in the pipelines and a sweep half done.
       They land in the cleared totals or close an epoch after the run.
     - medium
     - From the BIST start until the memory clear ends, the sweep, the lanes,
       the spine pipeline, the apply stage, the in-flight counts and the
       epoch state are held in reset.
     - ``test=bist``, started in mid-traffic
     - passes (bench)
   * - S5
     - The epoch stored with a total can step back when deltas of two
       neighbouring epochs meet in it, and what the field means was not
       defined.
     - low
     - The stored epoch stays when it equals the delta's epoch + 1 (mod 256),
       and otherwise takes the delta's. The specification says what the
       field tells the host.
     - ``test=workload`` and ``test=registers``, checking the field of every
       total read
     - passes (bench)

Review of the built design
--------------------------

The built design of run r08 was reviewed in the same way, against the
requirements, the specification and the run records. Cases C1 to C6 are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 18 12

   * - case
     - failing case
     - severity
     - fix
     - cover
     - status
   * - C1
     - Sign-off gives 87.2 mW for one partition and 21.4 mW for the top under
       ``test=workload``, which reads as several hundred mW for the block,
       while the idle-power script gives 92.1 mW of standard cells for both
       levels, and the 11.4% idle ratio rests on the script. The script set
       activity on cell outputs alone (25% of the pins), never counted it,
       and passed at 7.9% on a dump that held none of the partitions' nets.
     - high
     - The figures agree once like is compared with like. Sign-off's 87.2 mW
       is 8.7 mW of standard cells and 78.4 mW of memories (62.4 mW from
       their Liberty, with the 16.0 mW estimate added to it). Its 21.4 mW is
       the spine alone, since the partitions counted 0 W in that run. Its
       standard cells come to 21.4 + 8 x 8.7 = 91.4 mW, as in the flat run.
       The script now sets every pin of a dumped net, prints the corner and
       the activity source of each window, counts the annotated pins in the
       partitions and in the spine, and fails below 95%.
     - ``make idle_power``, and its failure on a dump without the
       partitions' nets (run r10)
     - passes: 11.5% (10.5 of 91.4 mW), 99.7% of partition pins and 98.7%
       of spine pins annotated (run r10)
   * - C2
     - The apply queue's read index in ``apply_out`` is two bits over three
       entries, so the RTL reads x at index 3, and the top's equivalence
       proof ran with x of the reference as don't-care, which would also
       hide any other x source in the spine.
     - medium
     - The queue's head is read through a case whose default is the last
       entry, so every index gives a defined value (commit d0224fc). The
       top's proof now matches every x of the reference, as the
       partition's does (commit 4577348).
     - ``make top_equiv`` in CI, and sign-off's equiv check
     - passes: equivalent with x matched (run r09's build)
   * - C3
     - The top's bench caught 26 of 30 mutants over all modules and 16 of
       20 in control logic (r08). A root clock gate held open, an
       acknowledge falling one ``clk_reg`` cycle late, a core reset released
       one edge early, a BIST run not counted as busy before its engines
       start and banks that lost their forwarding all passed it, and at the
       partition a March with its read halves dropped.
     - medium
     - The interface now states what the ports show in each case, and the
       bench checks it: the gated clock stopped 16 cycles after an
       ``epoch_done`` at rest, the exact edge of ``reg_ack``'s fall, the
       edges after a core reset release, a pin start and a total read held
       by the memory clear, the exact length of a pin-started BIST run, and
       epochs of at most 600 cycles with hot counters. Three survivors are
       allowed by interface sentences: total macro reads whose data nothing
       takes, the sweep's pace behind a backed-up lane, and the wake queue's
       full flag, which the port rate never reaches. The design was not
       changed for any mutant.
     - ``test=wake``, ``test=resets``, ``test=bist``, ``test=hot`` and the
       register monitor in every run (run r11)
     - passes: 30 of 30 and 19 of 20 at the top, 29 of 30 and 19 of 20 for
       the partition (runs r11 and r13)
   * - C4
     - The partition decoded status addresses other than 0 and returned 0
       for them, but the spine only ever sends status address 0, so that
       logic served no access.
     - low
     - The decode goes (commit d0224fc). A status read returns the port
       status word whatever ``rd_addr[7:0]`` holds, and the interface says
       that the spine sends 0 there and the partition ignores it.
     - ``test=registers``, reading every PORT p register
     - passes (bench)
   * - C5
     - The README compared 125,480 synthesized cells with the
       specification's about 270,000 cells as placed.
     - low
     - The plan gives the as-placed count of the final build, 159,227
       standard cells (eight partitions of 13,779 and a top of 48,995), with
       35,442 taps and 254,825 filler and decap cells counted apart, and
       the corrected planned size of about 160,000 cells with its reason.
       No logic was added and no function taken out.
     - the final figures of both levels (run r09's build)
     - answered in the plan, Sizing
   * - C6
     - The collared functional SRAM paths had 36.9 ps of setup slack at SS
       against the 35 ps required, on typical-only memory views, and the
       grid and routing changes of closure could take that away.
     - low
     - ``make sram_slack`` runs on every build in the own checks. The worst
       path is the partial update in bank 6, from ``rd_out[2]`` through the
       add to ``wd_in[9]`` of the same macro.
     - ``make sram_slack`` (runs r09 and r13)
     - passes: 35.9 ps (run r09's build), an estimate on typical-only views

Review of release 1.0
---------------------

Release 1.0 was reviewed for function after its sign-off, by working
concrete cases through the RTL against the interface and confirming each in
a short directed simulation. Cases F1 to F3 are its findings. None loses a
count, and the bench of release 1.0 passes all three. They are fixed in
release 1.1, an engineering change on the 1.0 layouts (see the plan,
Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 18 12

   * - case
     - failing case
     - severity
     - fix
     - cover
     - status
   * - F1
     - After a core reset, one event on port 0 to counter 2041 (bank 1, row
       255, length 100) opens an epoch. Partition 0's sweep starts at about
       cycle 332, and from then until the sweep reaches row 255 near cycle
       850, PORT0 bit 18 and STATUS bit 21 read 0 while that row still holds
       1 packet and 100 bytes. The partition cleared ``dirty`` when the sweep
       started, before any row was read.
     - medium
     - The partition's ``dirty`` port is the event register or the running
       sweep, so it stays high until the sweep has cleared its last row,
       and stays high after the sweep when an event reached a bank during
       it. The register itself is unchanged. At the layout, an inverter and
       an OR beside the port buffer.
     - ``test=dirty`` in the top bench and the partition bench (runs r15,
       r17 and r18)
     - fixed in release 1.1 (commit 3f0717d)
   * - F2
     - At rest, one CONTROL write of 3 starts a BIST run and loses the epoch
       request: the tracker's pending flag is set and then cleared by the
       run's hold one cycle later, so after the run and its clear no epoch
       opens, EPOCHS stays 0, and no status bit shows the loss. A request
       pending while an epoch is open is lost the same way by a BIST start.
     - medium
     - A pending request is kept through a BIST run and its memory clear,
       and STATUS bit 22 shows it. Once the clear has ended, the epoch opens
       with nothing to count, closes and is counted in EPOCHS. A request
       that opens an epoch in the very cycle in which a run starts is kept
       too, since the run ends that epoch (the spine bench's pin check found
       that window, which only the asynchronous start pin can hit). The
       interface states this, and the outcome of an epoch request in the
       cycle in which dirty partitions open an epoch, in Where requests
       meet. At the layout, two NANDs, an OR and an AO31 beside the pending
       flag's register.
     - ``test=requests`` in the top bench, and ``request_open`` and
       ``request_pin`` in the spine bench (runs r15, r17 and r18)
     - fixed in release 1.1 (commit 3f0717d)
   * - F3
     - A delta in partition 1's apply stages (A1 to W) and a total read of
       shard 2 (request, wait and beats) both run with ``clk_req`` at 0. Only
       the spine's 16-cycle hold after its valid keeps the gated clock on.
     - low
     - ``clk_req`` also covers every apply stage, from the input register to
       the ``apply_done`` pulse, and every read, from the request register
       to the last beat, so the spine's hold is margin. At the layout, four
       NANDs and an OR beside the apply and read registers, and an AO21 at
       the clock request register.
     - the clock request monitor of the partition bench, in every test
       (runs r15, r17 and r18)
     - fixed in release 1.1 (commit 3f0717d)

The partition and spine benches that hold the F1 to F3 checks were run by
hand until run r18. Since then ``make unit_benches`` runs them, with the
memory-unit benches, in CI and in ``make signoff``. Bringing them under make
showed three bench faults and no RTL fault: the partition bench booked an
event's drop an edge before the partition decides it, so its ``bist`` test
failed on both releases, the apply-stage bench expected 0 from a status
address that the interface says the partition does not decode, and two
scripts no longer built. Release 1.1's benches fix all three.

Review of release 1.1
---------------------

Release 1.1 was reviewed for function in the same way, by working cases at
limits, errors and mode changes through its sources against the interface.
Cases G1 to G6 are its findings; G1 to G3 were confirmed in directed
simulation first, and G6 was found by reading. Release 2.0 fixes them in the
RTL or states the behaviour in the interface. Each new check passes on
release 2.0's sources and was seen to fail once: on the 1.1 sources (commit
bdb933c holds them) where the behaviour changed, and on a deliberately
changed RTL where the interface now states 1.1's behaviour.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 18 12

   * - case
     - failing case
     - severity
     - fix
     - cover
     - status
   * - G1
     - ``test_bist_start`` is first sampled at edge S, and one event per
       port arrives at S + k. For k = 0 to 5 the event is accepted and then
       destroyed by the run, and the drop count stays 0; from k = 6 it is
       dropped and counted, although the interface counted drops from S.
       A CONTROL start takes the same path. At the end of the run the
       partitions take events again at D + 255 (D is the edge at which
       ``test_bist_done`` rises), and STATUS bit 17 fell only at D + 260.
     - medium
     - The run's first edge is D - 5,125 (S + 6 for a pin start), and the
       interface says so, with a worked example: events from that edge to
       D + 254 are dropped and counted, and an event accepted before it is
       destroyed with the counters. ``mbist_ctrl`` starts the clear count
       after a run 5 cycles further on, so bit 17 and the spine's hold fall
       at D + 255, the edge from which events are taken again.
     - ``test=bist`` of the top bench sends port p at S + p and at
       D + 251 + p and checks PORT p and the totals exactly; the model books
       the drops at these edges. The spine-system bench checks that bit 17
       falls at the first edge that takes events. On 1.1: ``FAIL STATUS bit
       17 fell 260 cycles after test_bist_done, 255 expected``, and with the
       1.1 text's edges ``PORT 0 drops 0, expected 2..2`` (39 errors).
     - fixed in release 2.0
   * - G2
     - A BIST pin start, then a total read of counter 0x0D5 raised 200 to
       3,200 cycles into the run, which ``reg_core`` holds in its decode
       state on the run. 4 to 19 ``clk_reg`` edges after ``reg_req`` rises,
       a register reset of two ``clk_reg`` cycles drops the request. A
       STATUS read raised in the first ``clk_reg`` cycle after the reset is
       acknowledged only after the run and its clear, 931 ``clk_reg``
       cycles later in the review's case and 438 and 585 in the bench's two
       seeds.
     - medium
     - In the decode state, a total read that still waits for a run goes
       back to idle once its request has fallen (one branch on the
       request's synchronized flop). The interface states that a waiting
       total read is given up when its request falls, and that a register
       read raised in the first ``clk_reg`` cycle after a register reset is
       acknowledged within 12 ``clk_reg`` cycles of the release.
     - ``test=resets`` of the top bench (seeds 1 and 2) cuts a total read
       that waits for a run, and times the first read after the reset; the
       same bound is checked for a reset during a total read in traffic.
       On 1.1: ``read of 0x0004 acknowledged 438 clk_reg cycles after a
       register reset that cut a total read waiting for a BIST run, 12
       allowed``; on 2.0: 8 cycles.
     - fixed in release 2.0
   * - G3
     - CONTROL = 1 at rest opens an epoch, and a BIST start 1 to about 540
       cycles later ends it: no ``epoch_done``, EPOCHS unchanged, STATUS bit
       22 low. Release 1.1 kept the request only when the run started in
       the very cycle of the open.
     - medium
     - The epoch tracker remembers that the open epoch was opened for a
       request (one flop, cleared by the close, the run's hold or a reset),
       and a run that ends such an epoch sets the request pending again.
       Bit 22 reads 1 through the run and its clear, and one epoch opens
       after the clear. Where requests meet states it, and the outcome of a
       run in an epoch that dirty partitions opened.
     - ``test=requests`` of the top bench (pin starts 0, 257 and 484 cycles
       after the write, and a CONTROL start), and ``request_run`` of the
       spine bench (starts 4 to 254 cycles after the open). On 1.1:
       ``STATUS 0x0004ff00 in the BIST run, bits 18 and 22 expected`` and
       ``EPOCHS reads 3 after the run, 4 expected`` (40 errors), and
       ``gave 0 epochs, 1 expected`` in the spine bench.
     - fixed in release 2.0
   * - G4
     - After a BIST run STATUS bits 15:8 read 0xFF while EPOCHS keeps
       counting. The interface said only that the epoch number returns to
       0.
     - low
     - Stated, with no change to the RTL: the epoch numbers start again
       after a run as after a core reset, so STATUS bits 15:8 and PORT bits
       31:24 read 0xFF until epoch 0 closes, and EPOCHS counts the closed
       epochs since the core reset. The interface gives an example.
     - ``test=requests`` reads STATUS and every PORT after a run that
       followed closed epochs, and the model no longer accepts an EPOCHS
       count restarted by a run. The check passes on 1.1, whose behaviour
       is now the stated one; on a tracker that clears EPOCHS at a run it
       failed with ``EPOCHS 2, expected 3..3``.
     - stated in release 2.0
   * - G5
     - At rest, a CONTROL write of 1 with ``reg_req`` held high through a
       register reset 0 to 2 ``clk_reg`` cycles after ``reg_ack``: the
       register side takes the held request again, and two epochs close
       instead of one. The interface said only that the write may have been
       done or not.
     - low
     - Stated, with no change to the RTL: a write whose request falls
       during the reset may have been done or not, and one whose request
       stays high is done once or twice, so a CONTROL write of 1 can add one
       epoch request. A host that must not repeat a write lowers ``reg_req``
       during the reset. Preventing the repeat would need the core to tell a
       normal end of an access from a reset after its acknowledge; a trial
       register side that dropped the held request turned reads in the
       ``resets`` and ``sweep`` tests into zeros.
     - ``test=registers`` holds the request through a reset 0, 1 and 2
       cycles after the acknowledge and expects two epochs. It passes on
       1.1, whose behaviour is now the stated one; on a register side that
       drops the held request it failed with ``1 epochs from a CONTROL
       write of 1 held through a register reset 0 clk_reg cycles after its
       acknowledge, 2 expected``.
     - stated in release 2.0
   * - G6
     - ``clk_req`` follows bank updates, the epoch and the lanes two cycles
       behind (the ``gated_busy`` register of ``part_control`` on the gated
       clock, then the register in ``evt_in``), where the interface said one.
     - low
     - The interface now gives both lags: one cycle behind events, applies,
       reads, a BIST run and the clear, two behind bank updates, the epoch
       and the lanes, and the one-cycle low when an event moves from the
       queue to its bank. Taking out the gated register shortened the
       top bench's latency run from 11 to 9 cycles, by stopping the
       partition's clock a cycle sooner, so the RTL stays as it was.
     - The partition bench checks ``clk_req`` in every cycle of every test
       against both lags. A check written to the 1.1 text failed on 1.1
       with ``clk_req 0, but the partition's work was 1 a cycle earlier``.
     - stated in release 2.0

Review of release 2.0
---------------------

Release 2.0 was reviewed for function in the same way, by working cases at
limits, errors and mode changes through its sources (RTL frozen at commit
ca07550) against the interface, with a small directed bench around the top.
Cases H1 to H3 are its findings, all in the spine; H1 and H2 were confirmed
in directed simulation and H3 was found by reading. Release 2.1 fixes H1 in
metal on the top's spare cells (*Firn-CAE plan*, Metal-only change on
release 2.0) and states H2 and H3 in the interface. Each new check of
``eco/tb.patch`` passes on the patched sources. The H1 check fails on the
2.0 sources; H2 and H3 state the behaviour of 2.0, so their checks were
seen to fail on deliberately changed copies of the RTL instead.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 18 12

   * - case
     - failing case
     - severity
     - fix
     - cover
     - status
   * - H1
     - A core reset is released, and 40 cycles later, inside the memory
       clear, ``test_bist_start`` and a CONTROL = 1 write rise together.
       The pin start waits for the clear, and ``reg_core`` holds the write
       on ``settling``. The run starts as the clear ends, and the next edge
       decodes the write with ``bist_hold`` already high, so the epoch
       request is dropped while the write is acknowledged: STATUS bit 22
       reads 0 through the run and EPOCHS 0 after it (1 without the pin
       start). CONTROL = 3 loses its epoch bit alike.
     - medium
     - ``reg_core`` marks a write that waited for the clear
       (``write_held``) and passes its epoch bit to the tracker even with
       the run's hold high, so the request stays pending through the run
       and is served once after its clear. The partitions leave the clear
       one edge after the spine, so a write first seen at that edge counts
       as held too (``settling_last``). The BIST bit is still dropped.
       Two spare flops and six spare gates, in metal.
     - ``test=clear_writes`` (in the run ``resets,clear_writes``): CONTROL
       = 1 and 3 seen at edges 6, 132 and 264 of the clear, alone and with a
       pin start one edge before, at and after. On 2.0 it failed 14 cases
       with 10 errors each, such as ``requests: STATUS 0x0004ff00 in the
       BIST run, bits 18 and 22 expected (CONTROL = 1 seen at edge 132
       after a core reset, pin start at edge 132)`` and ``EPOCHS reads 0
       after the run, 1 expected``. A first patch without
       ``settling_last`` failed the write at edge 264 the same way.
     - fixed in release 2.1
   * - H2
     - After a core reset STATUS bit 17 falls one edge before the
       partitions take events, so an event at the edge where it falls is
       dropped and counted; after a BIST run it falls at the first edge
       that takes events (G1).
     - low
     - Stated, with no change to bit 17: the register port starts no access
       during the clear after a core reset, so the first access is decoded
       at edge 265 at the earliest and bit 17 reads 0 in every access after
       a core reset. The interface gives the exact edges: events from the
       sixth edge to edge 264 are dropped and counted, and events from edge
       265 on are counted. A metal change of bit 17 would add logic that no
       port shows.
     - ``test=reset_edge`` (runs ``sweep,reset_edge`` and ``resets,
       reset_edge`` at seed 2): six core resets with events at edges 261 to
       268 and STATUS reads first seen at edges 262 to 267, with exact drop
       counts and totals. It passes on 2.0 and 2.1. On a copy whose bit 17
       falls three edges late it failed with ``STATUS 0x0002ff00 shows a
       memory clear, read seen at edge 262 after a core reset``, and on a
       copy whose partitions clear one edge longer with ``an event at edge
       265 after a core reset gave 1 drops on port 4, 0 expected``.
     - stated in release 2.1
   * - H3
     - ``test_bist_fail`` and the BIST p registers keep the previous run's
       result through a new run while ``test_bist_done`` is low, which the
       interface did not say.
     - low
     - Stated in the interface and the test access note: the results are
       those of the last finished run, kept through a new run until
       ``test_bist_done`` rises, so a tester strobes ``test_bist_fail`` only
       while ``test_bist_done`` is high.
     - ``test=bist_results`` (run ``latency,dirty,lanes,bist_results``): a
       run with faults, a clean run from the register, and the same faults
       again from the pin, with ``test_bist_fail`` watched every cycle and
       the BIST p registers and STATUS bits 19 and 20 read through each run.
       It passes on 2.0 and 2.1; on a copy that clears the results at a
       start it failed with ``test_bist_fail went from 1 to 0 with
       test_bist_done at 0`` (44 errors).
     - stated in release 2.1

Review of the 1.5 GHz plan
--------------------------

The plan's release 3.0 section was recomputed against the budgets at
666 ps, from the specification, the release 2.1 sources and their run
records, by reading only. The period arithmetic, the partial update's
budget of 320 ps, the locked limits (the period and the longest
``set_max_delay`` changed, nothing else), the crossing bound of one core
period, the 40/60 split of the inner edge, the IR drop at the higher clock
(about 1.87% at the top and 0.67% in the partition) and the BIST cycle
count held. Cases P1 to P4 corrected the plan. The trial at 666 ps on
release 2.1's RTL (run r22) then closed every group without an RTL change,
so the plan's slack estimates at 666 ps, taken from release 2.1 less
43 ps, were pessimistic.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 16 12

   * - case
     - failing case
     - severity
     - fix
     - cover
     - status
   * - P1
     - The plan looked for the partial update's 37 ps in the forwarding
       mux and the collar mux, but ``partial_bank`` already adds the
       forwarded update in the read half and selects it last under a
       registered select, and the collar's test select is a register, so
       neither gives time. The late term named by the review is the
       early-take select, formed after the add and the saturation and
       gating all 32 write bits.
     - high
     - The take and saturation conditions are formed from the base word
       and the length beside the add (case J1). The time is taken from the
       path report stage by stage.
     - runs r22 and r23 (SRAM paths at SS); ``make unit_equiv``
     - fixed in release 3.0
   * - P2
     - The plan allowed the root clock gate's enable one cycle more.
       ``epoch_open``, ``rd_req`` and ``bist_start`` are one-cycle pulses,
       so a sleeping partition's first gated edge would come after the
       pulse, and the epoch is never swept and never closes.
     - high
     - No cycle is added. The spine logic that the enable qualifies reads a
       copy of the enable register on the spine's balanced clock, and the
       register at the root drives only the gate (case J2).
     - ``test=wake`` and ``test=latency``; ``make clk_root_equiv``
     - fixed in release 3.0
   * - P3
     - The plan allowed one more spine stage for the lanes, but the fixed
       bench checks a latency of exactly 11 cycles and an epoch close from
       rest at 541 or 542 cycles, and a bench run listed as open leaves the
       sign-off open.
     - medium
     - Release 3.0 keeps release 2.1's cycle behaviour at every port, and
       no stage is added or removed on those paths.
     - every run of the fixed bench
     - fixed in the plan
   * - P4
     - The plan gave ``epoch_done`` 276 ps and the event ports 416 ps
       inside the die, leaving out the 21 ps of setup uncertainty that the
       derivation of case R11 counts.
     - low
     - 255 ps and 395 ps.
     - sign-off slack of ``epoch_done`` and the event ports
     - fixed in the plan

Review of release 3.0's changes
-------------------------------

Each RTL change of the grade was reviewed against the plan by one reviewer
who had no part in it, working cases at limits, resets, test modes and
wake-ups through the change and its proof. Neither review found a fault in
function. J1 and J2 record the changes with what their reviews found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 16 12

   * - case
     - failing case
     - severity
     - fix
     - cover
     - status
   * - J1
     - The early-take select follows the add and the saturation and gates
       all 32 write bits (case P1). The review confirmed by a second proof
       (Yosys equiv_induct), 2,000,023 directed and random cases against
       the interface's rule and every partition developer bench that the
       new unit gives release 2.1's outputs for every input, and that its
       four-state values are at least as known. It found that the change
       alone does not give the 37 ps: on the synthesized netlist the worst
       write path is bound by the sum (+31.9 ps before, +31.1 ps after),
       and only the mask arrives earlier (469.9 to 453.8 ps).
     - low
     - ``early_take`` forms the take from the base word and the length
       (packets at 2,047 or more, bytes by the carry into bit 19 through
       the ones of bits 18 to 14), and the saturation the same way. No
       register changes. The time on the SRAM paths came from synthesis
       and repair at 666 ps (run r22).
     - ``make unit_equiv`` (a miter with SAT against release 2.1's copy;
       it fails with a counterexample when the take uses packet bit 10);
       SRAM slack at SS in run r23
     - fixed in release 3.0
   * - J2
     - The root gate's enable registers are clocked from a tap of their own
       beside the gates, and their outputs also qualify the spine logic, so
       those paths launched early and carried about 190 ps of hold buffers
       (run r19). The review worked reset, test mode, scan shift, BIST and
       one-cycle wakes into a sleeping partition through the change, ran
       the proof on five broken copies (each failed), and timed the enable
       paths on the routed top: register to gate +81.7 ps at SS and
       +207.7 ps hold at FF, paths from the copies +57.3 ps and +21.9 ps.
       It found one wrong figure: the commit that moved the tap says the
       gate path stays at +110.9 ps, where it fell from +307 ps (worst gate
       +81.7 ps).
     - low
     - ``clk_root`` keeps a copy of each enable register (same next state,
       reset to 1), which drives ``clocked`` for the spine logic, and the
       register beside the gate drives only its enable pin. The clock tree
       moves the test-mode gate in front of each enable pin to the root
       with its register, and aims the registers' tap at the spine's mean
       arrival. No cycle is added. The tap arrives about 58 ps before the
       spine's mean at FF, so the scan path from each enable register to
       its copy carries hold buffers.
     - ``make clk_root_equiv`` (sequential, from reset, abc pdr; a copy
       without the wake term fails as it must); ``test=wake`` and
       ``test=latency``; sign-off slack of run r23
     - fixed in release 3.0

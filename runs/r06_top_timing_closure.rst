r06: top timing, electrical and netlist findings
================================================

The top was rebuilt on the RTL with the S1 and S7 clock gates (commit
4c1cfb6) and judged by flat timing of both routed levels and by
``signoff run signoff/firn_top.toml --only
structure,crossings,equiv,electrical,slack,clocks,parasitics``. The first
build (commit e29ea48) gave the "before" figures below, and the build of
commit c02c7d6 the "after" figures.

Boundary clocks (design-review R9). On the gated RTL the tree builder treats
the new S1 and S7 gates like the inferred ones, so the whole spine arrived
together. It arrived late, though: in flat timing at SS the S1, S7 and edge
registers had a late clock arrival of 566 ps against 522 ps at the
partitions' gated leaves. The tree script had compared the spine's mean
midway between early and late with the leaves' late pin arrival plus the
partition's nominal insertion, and padded in steps of 30 ps with 16 ps of
tolerance. It now finds the boundary registers from the partitions' pins
(3,256 of them), compares late with late (the partition's insertion taken
with the late derate), and sizes the last delay buffer to bring both within
2 ps. After routing the boundary registers sit 5 to 7 ps after the leaves on
average, and no partition's S1, S7 or edge registers are more than 11 ps
from its leaves (18 ps between the farthest single registers).

=========================  ==========  ==========  ============
flat, func, SS (late, ps)  S1          S7          gated leaves
=========================  ==========  ==========  ============
before                     565.8       566.0       522.2
after                      531.1       530.1       524.3
=========================  ==========  ==========  ============

The S1-to-S2 and S6-to-S7 paths still meet: +321 and +57 ps of setup at SS,
and +19 ps of hold at FF for both.

Static test pins. Case analysis holds ``test_mode``, ``test_scan_en`` and
``test_mbist`` in every mode, and both ``buffer_ports`` and ``repair_design``
leave held nets alone, so ``test_mode`` reached the eight partitions and an
INVx1 with nine loads unbuffered::

  fail slew/func/SS: 19 pins over; worst u_part7/test_mode 1.011 ns (at most 0.32)

Placement now lifts their case analysis until its first repair and reads the
constraints again after it. Each pin gets a port buffer and a buffer tree.

Enable path. Sign-off had ``u_clk_root.enable[0]`` into S1 of lane 0 at
-6.7 ps, where the flow had +18.8 ps. The NAND that joins the enable with the
inverted ``test_mode`` had 122 ps of output slew in sign-off, which times the
slew of the held net, and 22 ps in the flow. That cost 25 ps in the next
buffer. The rest came from extraction (the tap 9.5 ps and S1 16 ps later in
sign-off). With ``test_mode`` buffered and the spine balanced, the flow has
+103 ps on the enable's worst path and sign-off no longer lists it.

Shift hold. The functional constraints false-path the scan ports, so nothing
repaired hold from ``test_scan_in[65]`` and ``[66]`` to the first spine
flops (-48 ps at SS in sign-off, -82 ps in flat timing). The closure stage
now starts with a session of its own in shift mode that repairs hold, and the
functional repair follows in a second session. ``make top_modes`` likewise
times each mode in its own session, because constraints read into one session
add to those read before.

Netlist. The tree script named both the enable tap and its net
``clk_enable_tap``, and the sign-off's netlist reader refused the netlist
(structure, crossings, equiv) and left that net without parasitics. The net
is now ``clk_enable_branch``.

==========================  ==================  ==================
figure                      before              after
==========================  ==================  ==================
flat func SS setup          +18.4 / 0           +16.6 / 0
flat func FF hold           +12.5 / 0           +12.5 / 0
flat shift SS hold          -81.8 / -214.7      +32.8 / 0
flat shift FF hold          -60.9 / -189.6      +12.5 / 0
flat bist SS setup          +18.4 / 0           +16.6 / 0
sign-off setup (func SS)    -6.7                +23.4
sign-off hold (shift SS)    -48.4               +32.5
sign-off hold, worst        -48.4               +12.4
sign-off electrical         19 pins over        pass
sign-off clocks             pass                pass
idle power                  17.9%               11.1%
==========================  ==================  ==================

Flat figures are WNS / TNS in ps; every other flat mode and corner met in
both builds. The idle power before is that of the build without the S1 and
S7 gates. After, idle standard-cell power is 10.2 mW against 91.7 mW at
full load, and 55% of it is in the clock network and 33% in registers.

Sign-off now passes equiv, parasitics, electrical, slack (63 items) and
clocks (port skew 12 ps). Two checks still fail, both outside the flow.
``structure`` lists 32 unread inputs (``reg_addr[1:0]`` and unused
``reg_wdata`` bits), which need an entry under ``[[allow]]`` as at the
partition. ``crossings`` takes the 64 partition scan inputs for
asynchronous inputs into ``clk_core`` in ``func`` and ``bist``, which needs
a ``[[crossing]]`` entry. The netlist reader's error had hidden both. The
other sign-off checks were not run here.

r22: trial at 666 ps on release 2.1's RTL
=========================================

Before any RTL change for release 3.0 we built both levels at the new
period to read the real gaps. The RTL, constraints and layout scripts are
those of commit ae440a8: release 2.1's RTL with its reg_core change folded
in, and every mode's core period set to 666 ps. The clone ran ``make part``
and ``make top`` on 6 threads, then sign-off's parasitics, slack, clocks,
electrical and sdc checks on each level (``--only``, ``-j 4``), our SRAM
slack check and our flat timing across both levels. Nothing else of
sign-off ran (no bench, equivalence, IR, DRC or LVS).

The plan's estimate, taken from release 2.1's slack less 43 ps, did not
hold. Synthesis and repair now aim at 666 ps, so every level came out with
positive slack.

Results
-------

=====================================  ===============  =================
group                                  release 2.1,     this run, 666 ps
                                       709 ps (r21)
=====================================  ===============  =================
partition, setup at SS (sign-off)      +43.3 ps         +44.3 ps
partition, hold at FF (sign-off)       +13.5 ps         +3.7 ps
functional SRAM paths, setup at SS     41.4 ps          39.9 ps
top, setup at SS (sign-off)            +24.0 ps         +10.3 ps
top, hold at FF (sign-off)             +15.1 ps         +12.4 ps
flat, setup at SS                      +19.2 ps         +9.3 ps
flat, hold at FF                       +10.3 ps         +12.5 ps
=====================================  ===============  =================

The SRAM figure rests on the memories' typical-only views, so it is an
estimate. The flow's own final figures were +39.4 ps and +10.0 ps at the
partition and +8.2 ps and +12.5 ps at the top, with no router violation at
either level.

Worst paths
-----------

Partition setup at SS ends at a drain lane slot, from bank 0's read data
(sign-off, ``setup/func/SS``)::

  g_bank[0].u_collar.g_sram.u_sram.u_macro/rd_out[5] to g_lane[0].u_drain_lane.slot[0]$_DFFE_PP_/D  0.044258 ns

The partial update, from the SRAM's read to its own write port, keeps
39.9 ps (our SRAM check). Its worst path spends 240 ps in the macro's
clock-to-output and 315 ps in eleven cells of logic, the last four of them
the take mask and the write select::

  g_bank[3].u_collar.g_sram.u_sram.u_macro/rd_out[3] (fakeram7_256x32)  239.8  436.5
  _11736_/Y (AO22x2_ASAP7_75t_SL)                                         26.1  462.6
  ...
  remap3256/Y (AO21x2_ASAP7_75t_SL)                                       34.7  749.2
  g_bank[3].u_collar.g_sram.u_sram.u_macro/wd_in[18]                       2.2  751.4
  40.3 slack (MET)

Partition hold at FF is thin on a scan input into a spare flop::

  hold/func/FF  0.003651 ns, test_scan_in[5] to u_total_apply.spare[39]$_DFFE_PP_/SI

The flow's closure left this path at +10.0 ps against its hold margin of
10 ps. Sign-off counts the input delay from another register's clock
arrival (90.2 ps against the flow's 96.8 ps), so the port's hold paths lose
about 6.6 ps between the two.

The top's worst setup path runs from partition 5's drain output to its
lane input register, with three hold buffers (85 ps) that the fast corner
needs::

  u_part5/clk_core_gated to u_part5/drain_valid[0]   444 ps (partition view)
  ... hold22182, hold22313, hold22699 (BUFx2)        85 ps
  gen_part_lanes[5].gen_lane[0].u_lane.u_input.out_data[13]$_DFFE_PP_/D
  0.0103 slack (MET)

The root gate's enable path of release 2.1 comes next in the flow's
report, at +9.3 ps (``u_clk_root.enable[4]`` to lane 4's input skid
register). The top's hold at FF, +12.4 ps, is on the register port.

What follows
------------

The plan's two changes still go in, since each takes time out of a path
that this run shows within 11 ps of the limit at the top or within 5 ps of
the SRAM bar: the take condition formed beside the add, and the copy of
each gate enable on the spine's balanced clock. The partition's hold on
its input ports needs the 6.6 ps that the flow and sign-off read apart.

A session of our own with FF alone loaded picked sign-off's reference
register (90.2 ps) and read the scan input's hold at +3.3 ps, which
confirms the cause. A hold repair in such a session, ahead of the closure,
brought that path to +12.7 ps but cost the SRAM paths 9 ps at SS (30.3 ps
in the flow), because that session cannot see setup at SS. The closure at
both corners with a hold margin of 17 ps in place of 10 ps (commit
018c924) gave, on the same placed and routed partition, sign-off hold at
FF of +15.4 ps, setup at SS of +42.5 ps and 39.5 ps on the SRAM paths.

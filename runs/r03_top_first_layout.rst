r03: first layout of the top
============================

The top went to GDS on the partition views of r02. The spine synthesized to
36,944 cells with 10,413 flops and 556 inferred clock gates.

.. image:: img/firn_top_r1_congestion.png

Congestion (design-review R6). Global routing left 7 gcell edges over
capacity, and 6 after repair, each short by one track. Ten microns above the
spine's centre, 814 signal nets cross in the netlist, against 980 in the
plan. The routed wires there fill 26% of the M5 tracks (296 wires), 23% of
M7 (203) and 49% of M3 (754). Inside the spine the 99th-percentile gcell
reaches 0.90 of its tracks, at the merge near the two shard rows of the
centre (the red spots above). The plan's rule of under half the M5 and M7
tracks would allow a spine of about 45 um. We kept 55.3 um (56 um on the
partitions' placement grid), because M3 near the merge is at 49% and the
spine also carries the hold buffers, the clock trunk and the M7 straps.

``epoch_done`` (design-review R11). Its register is fenced within 4 um of
its pin. After global route it has +146.1 ps of setup and +39.0 ps of hold in
``func``, and +140.8 ps and +35.1 ps in ``bist``.

Timing failed on the event inputs alone: all 208 endpoints
``evt<p>_*`` into ``u_part<p>``, by up to 122 ps at SS after the clock tree
and -79.4 ps after extraction. The partition's slow view asked for the event
data 343 ps before its free clock pin, because the inputs fanned into the
queue registers with hold padding on them (r02). Every other path met; the
worst was ``drain_data`` of partition 7 into its S1 register, at +6.9 ps.

=========================  ======================  =============
stage (SS)                 setup WNS / TNS (ps)    hold WNS (ps)
=========================  ======================  =============
placement, ideal clocks    +18.4 / 0               +11.3
clock tree                 -119.0 / -21,798        +10.0
global route               -121.7 / -22,030        +11.1
detailed route, extracted  -79.4 / -11,284         +5.3
=========================  ======================  =============

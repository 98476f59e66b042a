r04: both levels after the event capture register
=================================================

Commits bbf629a (capture register on the event port, the sweep waiting two
cycles longer after an open) and 0af1691 (event minimum input delay -20 ps)
were taken through both levels in the main build (``make part top``, 6 and 8
threads).

.. image:: img/firn_part_r2_final.png

=================  =====================  =====================
stage              firn_part setup/hold   firn_top setup/hold
=================  =====================  =====================
placement          +41.8 / -25.2          +31.4 / +11.2
clock tree         +31.9 / +10.2          +6.1 / +0.7
global route       +37.0 / +10.0          +6.4 / +1.3
detailed route     +38.5 / +12.1          +6.4 / -0.8
final, extracted   +45.5 / -6.6           +6.4 / -0.8
=================  =====================  =====================

The 208 failing event paths of r03 are gone, and the top meets setup by
6.4 ps at SS. Both levels route with no violation. Hold is short by 6.6 ps
in the partition after fill and extraction, on collar test registers into
memory pins, and by 0.8 ps at the top; the flow had no repair stage on
extracted wires, which is the next change. The partition's cells are 12
memories, 2,347 flops, 11,417 other cells and 2,736 taps, with SLVT at 17%;
the top's 8 partitions, 10,413 flops, 39,531 other cells and 13,554 taps,
with SLVT at 13%.

Not yet run on these layouts: flat timing across both levels, IR drop at the
top, per-mode timing in the flow (the flow times one constraint file with
the test pins free; sign-off times each mode).

r01: cell count at the first synthesis
======================================

Both levels were synthesized at 709 ps at SS with the full RTL and
``DRAIN_LANES = 2`` (commit 00729d4, ``make part_synth top_synth``). The
partition is synthesized with its memories as macros, the top with the
partition as a black box.

=========  ===============  =========  ===========  =====================
level      synthesized      flops      instances    all copies
=========  ===============  =========  ===========  =====================
firn_part  10,953           2,347      8            87,624
firn_top   37,856           10,413     1            37,856
total                                               125,480
=========  ===============  =========  ===========  =====================

The plan estimated 29,000 cells a partition and 35,000 for the spine, about
267,000 in all. The spine came out near its estimate. The partition came out
at 38% of it, because its queues are short (four entries a lane and one
early-take slot) and its banks share one adder for forwarded updates.

``DRAIN_LANES`` may be 1 or 2. Two lanes is the larger design and so the one
nearest 270,000 cells. One lane would remove a lane queue and an output
register from every partition and halve the spine's lane inputs, taking the
count further from the target. ``DRAIN_LANES`` therefore stays at 2. The
specification's size of about 270,000 cells is not reached, and no logic was
added to reach it. After placement, with taps, clock buffers and hold
buffers, a partition holds about 16,500 cells without fill and the top about
57,000 (r04).

r02: first layout of the partition
==================================

The partition went from synthesis to GDS on the first full RTL (2,321 flops,
11,100 cells), on 6 threads in about two minutes.

==========================  ========  ======================  =============
stage                       util.     setup WNS / TNS (ps)    hold WNS (ps)
==========================  ========  ======================  =============
floorplan, ideal clocks     60.0%     +17.8 / 0               -148
placement                   61.3%     +23.2 / 0               -146
clock tree                  63.1%     +30.0 / 0               -150
global route                63.7%     +14.1 / 0               -140
detailed route, extracted   63.9%     -0.0 / 0                -129
final, extracted            63.9%     +20.7 / 0               -128
==========================  ========  ======================  =============

Routing was clean (0 violations, no overflow), and setup was met. Hold failed
on almost every event input. The worst path ran from ``evt_valid`` through
the event queue's accept logic into about 120 queue registers. The
partition's constraints then closed hold against an input delay of -150 ps,
which the plan had taken from the design review's case of an unbalanced
tree. Padding 120 fan-out paths by 150 ps at FF costs about 300 ps at SS,
which the 250 ps event budget cannot give, so repair stopped at -128 ps with
about 2,360 hold buffers.

Two changes followed (r04). The event port now goes into a capture register
before any logic, so padding lands on 26 flops. The minimum input delay is
-20 ps, because the top's tree balances every partition's branches to its
mean within 20 ps, and the flat timing at the top checks that assumption. In
a trial with -50 ps and the old RTL the partition closed hold with 870 hold
buffers.

The outline grew from the 62% target to fit the memory column: two rows of
banks and the total macros, a keep-out apart, need 122.1 um of height, more
than the 121.3 um that 62% of this netlist would give. The die is 79.5 x
125.3 um, aspect 1:1.58, and not the 92 x 147 um that the plan estimated
from 29,000 cells.

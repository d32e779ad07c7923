Partition size against box-tester lanes
=======================================

We synthesized the partition at both accepted lane counts with the flow's
synthesis script and the implementation view of the constraints, and the top
once with the partition as a black box. Areas are those that synthesis
reports, SRAMs included (8,053 um2 of Liberty area).

=======  =======  ======  =====  ============  =========================
level    LANES    cells   flops  area (um2)    synthesis estimate of WNS
=======  =======  ======  =====  ============  =========================
rt_part  3        48,128  7,696  14,299        -130 ps
rt_part  2        40,399  7,261  13,441        -110 ps
rt_tile  (box)    16,189  6,120  2,529         -61 ps
=======  =======  ======  =====  ============  =========================

Three lanes cost 7,729 cells (19%) more than two. By cell count alone two lanes
would be chosen, since 40,399 lies nearer the 26,000-cell estimate than 48,128,
and both stay nearer after scan, repair and hold buffers are added (each grows by
about the same 6,000 to 8,000 cells as placed). We keep three anyway. With two, a
node takes three cycles in the box tester, the tile reaches at most 8 / 3 = 2.67
node tests a cycle, and neither the requirement that the tile sustain four node
tests a cycle nor the specification's goal of 3.95 can be met. The choice costs
about 7,700 cells a partition, 62,000 for the tile, and about 1,100 um2 of core
a partition at 53% utilization.

Both partition counts lie well over the plan's estimate of 26,000 cells
(the limit ceiling is 52,000, and synthesis may hold 1.5 times that), so the
core grows by about a quarter (see the placement record). The top is near its
estimate of 15,000.

The synthesis estimate of WNS includes no repair. Its worst paths at three
lanes ran from ``rst_n`` to ``upd_ready`` and ``fill_ready``: the partition
gates its ready outputs with the reset input, a path from port to port that
gets only 909 - 30 - 380 - 400 = 99 ps. This went to the RTL's owners. The
SLVT share is 0%, since synthesis is not offered SLVT cells.

Not checked here: equivalence (see the equivalence record), and any timing
after placement.

Top timing and slews: from run rt_tile to the timing ECO
=========================================================

The top's sign-off run ``rt_tile`` (database of ``tile-route-4``) failed setup at
SS in func and off by 86.3 ps on 156 endpoints, and 182 pins over their slew limit,
all at the far row's clamp inputs (worst 563 ps against 320 ps). Flat timing
missed setup by 93.7 ps.

What the paths said
-------------------

Grouped by start and end, the 156 endpoints were:

======  ===========================================================================
count   paths
======  ===========================================================================
64      ``upd_data`` to ``u_update_router.entry_q``
61      ``leaf_ready`` to ``u_leaf_arbiter.out_data_q`` (the enable of 61 bits)
22      ``res_ready`` to ``u_result_arbiter.out_data_q``
3       ``u_dispatch.allowed_q`` to the column slots' clock gates
6       others: ``fill_valid`` to the fill path's gate and ready, ``u_part_7/idle``
======  ===========================================================================

The input paths lose on two counts. A port's budget counts from a register's clock,
and the 5% derates stretch its 920 ps latency with no common path to credit: the
``leaf_ready`` path launched at 926 ps and was captured at 828 ps. And the same
paths carry hold cells, seven on ``leaf_ready`` (about 170 ps at SS), for the same
derates at FF (``tile-cells.rst``).

The clamps had stayed wherever the column fence let the placer put them, up to
90 um along the strip from their pins, so a far partition's output ran over the near
partition and then along the strip behind its BUFx12f.

Changes, each judged on the routed top
--------------------------------------

- Clamps under their pins (tile-route-5): each clamp gate is fixed in the strip's
  top rows straight below its partition pin.
- A timing ECO stage on the routed top (``flow/tile/timing_eco.tcl``): slew, setup
  with SLVT offered, and hold repaired on the extracted wires, unchanged cells
  locked, the changed nets routed again. SLVT is barred from every earlier stage.
- The fill path's input gate enabled by ``ready_q`` (tile-route-6): behind
  ``fill_valid`` the gate, 340 ps ahead of the registers on the tree, left 22 ps
  for the logic and missed by 39.6 ps.
- The far row's nets held to their pins' half-perimeter plus 10 um (tile-route-7):
  the global router had spread them along the whole partition width, 74 mm of
  sideways wire over 4,104 nets.
- The ECO keeps the port nets as they are and repairs slew with 20% of each limit in
  hand, after the sign-off command read slews 18% above ours.

=============  ===================  ==================  ======================  =====
run            setup at SS, routed  after the ECO       hold at FF (after)      slews
=============  ===================  ==================  ======================  =====
tile-route-4   -89.1 ps             (no ECO)            +9.9 ps                 182
tile-route-5   -98.3 ps             -39.6 ps (TNS -62)  +8.8 ps                 67
tile-route-6   -55.1 ps             +2.5 ps             +7.8 ps                 59
tile-route-7   -45.8 ps             +1.8 ps             +7.7 ps                 7
tile-route-8   -55.0 ps             +1.2 ps (2 rounds)  +5.8 ps                 1
=============  ===================  ==================  ======================  =====

Setup and hold are our extraction at both corners (``6_final_summary.rpt``); slews
are the pins over their limit in our final report (182 is the sign-off command's
count on tile-route-4). The sign-off command's slack and electrical checks on
tile-route-6 read setup at -6.7 ps on two endpoints (``fill_data[518]`` to
``u_fill_path.ready_q``) and 146 pins over at SS, and found ``leaf_ready`` meeting
logic without its port buffer; the last two led to the changes of tile-route-7.

On the final grid (tile-route-8) the partitions' clocks first came out 28 to 77 ps
after the top's: an M7 supply strap of the new grid covered every partition's
clock pin (tile-cts-14), which the floorplan now prevents. The balance of the tree
groups then aimed at the mean of SS and FF, as balancing at SS alone left the
partitions 11 to 47 ps late at FF (tile-cts-15), and the floor on the distance went
from 40 to 50 ps after three trials left 41.7 to 46.6 ps. The timing ECO runs two
rounds, the second on the extraction of the first, and gives a far partition input
that still misses its slew limit a wide M7 rule (12 nets, then 1).

Not done: the clock-gate enable from ``u_dispatch.allowed_q`` kept its place in the
tree and closed with SLVT in the ECO, and no useful skew was added to the column
registers. The partitions' port budgets were not changed.

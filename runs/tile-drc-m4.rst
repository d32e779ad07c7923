M4 tip spacing inside the partitions
====================================

The top's sign-off run ``rt_tile`` on the database of ``tile-route-4`` failed its
DRC on one rule that stock blocks do not break::

    rule/M4.S.2  60 of 'Min. horizontal spacing between M4 : 40nm' at (767.40, 220.81) in rt_tile,
                 (767.44, 220.81) in rt_tile, (767.40, 223.11) in rt_tile and 57 more; stock blocks have none
    note: the deck ran on 617 of the die's 3081 windows; --seed draws others

Cause
-----

All 60 markers lie inside partitions (``u_part_1`` to ``u_part_5``) and at only
two places of the partition, in its own coordinates: x = 55.482 and 55.520 um at
the pin edge of the data SRAM ``u_node_cache.g_data[0].u_data_sram.u_ram`` (R0
at 55.458 um), and x = 168.936 and 168.973 um at the pin edge of the tag SRAM
``u_node_cache.u_tags.u_tag_sram.u_ram`` (R0 at 168.912 um). The marker at
(767.40, 220.81) is at the tag SRAM of ``u_part_3``. Both shapes of every pair
belong to the partition:

- The router's M4 wire onto an SRAM signal pin, which ends 24 nm into the SRAM.
  At (767.40, 220.81) this is ``net3064`` into ``wd_in[47]`` of the tag SRAM, on
  M4 from 168.801 to 168.936 um at y = 140.736 to 140.760 um (partition
  coordinates).
- The M4 of a VDD_RT via of the partition's grid, at 168.973 to 169.019 um and
  y = 140.724 to 140.748 um. The M5 strap at x = 168.972 um runs right over the
  tag SRAM's pin edge, and the grid puts a via wherever it crosses one of the
  SRAM's M4 supply bars. The bar is centred 12 nm off the M4 track, so the via
  faces the wire end over 12 nm at a gap of 37 nm (38 nm at the data SRAM), under
  the 40 nm of M4.S.2.

The partition's own run passes because its SRAMs are black boxes there. The
sign-off command draws their LEF pins as metal and ignores markers inside them
as the abstract's own. The kit's SRAM LEF puts its signal pins (0 to 0.024 um
from the edge) 24 nm short of its supply bars (from 0.048 um), so the same two
shapes merge into the pins there. The raw markers are in that run's window reports, for
example at x = 55.482 and 55.506 um. In the tile the SRAMs are not the top's
instances, the partition's GDS holds them as empty cells, and the tile's run
counts what is left.

The windows that were not drawn hold the same pattern. Over the whole merged
GDS, ``flow/tile/check_m4_tips.py`` finds 320 pairs (640 markers as the deck
writes them), 40 in each of the eight partitions: 33 at the data SRAM and 7 at
the tag SRAM. No pair involves a top wire. Every partition origin is a whole
number of track steps on M3 to M7, the partition's nearest M4
lies 1.33 um inside its west edge and 1.34 um inside its east edge, and no top M4
shape comes within 40 nm of a partition outline. A routing keep-out along the
partition edges or a different placement step would therefore change nothing.

Fix
---

The partition floorplan (``flow/part/floorplan.tcl``) now takes out, right after
the grid is built, every supply via from M4 to M5 whose M4 would come within
40 nm of an SRAM signal pin that it faces along a track. Applied to the grid of
``part-finish-3`` it removes 42 vias (33 at the data SRAM, 9 at the tag SRAM).
Each of those SRAMs keeps its other three VDD_RT straps and all its VSS straps.

We showed the fix on the snapshot without rebuilding. The same lines were run on
the routed DEF of the partition, which was then streamed again and merged into
the tile's GDS by the flow's own stream scripts.

===============================================  ===============  ==============
figure                                           tile-route-4     vias taken out
===============================================  ===============  ==============
M4 pairs under 40 nm, whole tile (own check)     320              0
M4.S.2 markers, the platform's KLayout deck on   80               0
both pin-edge bands of ``u_part_3``
other rules in those two bands                   stock only       stock only,
                                                                  fewer
partition drop, router's analysis at SS with     1.01% VDD_RT,    unchanged
default activity                                 0.99% VSS
===============================================  ===============  ==============

In the two bands M4.S.3 went from 110 markers to 30 and V4.M5.AUX.2 from 246 to
171, and no new rule appeared.

The partition has since been rebuilt with the change. Its floorplan took out 33
vias, and the routed partition (186.786 um wide) has no M4 pair under 40 nm in its
own GDS. Merged in place of the old partition into the tile of ``tile-route-4``,
which only stands in for a new tile, it passes the own check.

Not checked: the tile has not been built on the new partition, and neither
level has had a sign-off run with the change, so the sign-off drop of the
partition (0.408% on VDD_RT in run ``rt_part``) is still to be confirmed. The
drop figures above come from a different power estimate and only show that the
worst point did not move. The platform deck was run on the two bands only, not
on the whole tile.

DRC windows
-----------

The sign-off command does not stop its DRC at a time-out. On ASAP7 it checks 36
of the die's 10 um windows or a fifth of them, whichever is more, drawn by seed
and weighted towards the windows with the most signal wire, so 617 of 3,081 is
the whole draw. ``patience`` multiplies each tool's time-out (90 minutes for one
window's deck) and does not change the draw, and no window came near that time.
The 617 windows took 40 s each on average (133 s at most), six at a time, for
4,195 s of deck time and 5,421 s for the whole check. Drawing all 3,081 would take
about 5.7 hours at ``-j 6``. The command cannot be made to do that. ``--seed``
only draws another fifth, so the M4 rule is held over the whole tile by the own
check instead.

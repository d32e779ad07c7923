Partition routing, finish and views
===================================

Run part-route-1 routed the clock-tree database of part-cts-3, and
part-finish-1 filled it, streamed the GDS and wrote the views, both through
``make -f Makefile -f flow/part/backend.mk part-finish part-views`` at four
threads. The chain from the placed database to the views took about three minutes
of wall time, and a second call of make rebuilt nothing.

Global route. The first routes overflowed 2,446 tracks on 1,110 gcell edges;
the router's own rounds cleared them all, and the stage went on with none
left. The router named its tightest spot at (34.2, 99.2) um, at 118% of what
the detailed route can fill, with 0.7% of the die above 100%.

Usage is 11% on M2, 24% on M3, 22% on M4, 19% on M5 and 16% on M6. The tightest
spot is at the pin edge of the ray store's static SRAM, where its hold cells
stand. Repair on the global routes added 1,541 cells, nearly all hold cells,
although only 11 endpoints missed hold: the repair also pads endpoints that meet
the margin narrowly. The worst slacks there were +23.9 ps (setup) and +7.1 ps
(hold), above the floors of -20 and -5 ps, so the detailed route started.

Detailed route. 3,435 violations after the first pass, none after the seventh
optimization pass, in 16 s. No antenna violation (the kit has no antenna
rules). Wire length 401,397 um, 490,018 vias.

=====================  ==========  ===========  ============
figure                 4_cts       5_route      6_final
                       (estimate)  (extracted)  (extracted)
=====================  ==========  ===========  ============
setup WNS SS, ps       +19.4       +24.7        +24.7
hold WNS FF, ps        +5.5        +6.3         +6.3
hold WNS SS, ps        +21.4       +20.4        +20.4
cells, fillers out     50,310      51,844       51,844
cell and SRAM area     14,862      14,951       14,951
=====================  ==========  ===========  ============

Setup came out 5 ps better on extracted wires than on the placement estimate.
The worst setup path runs inside the box tester, from the ray origin register
to an axis difference register; the worst hold endpoint at FF is a child select
register.

Finish. 372,074 fillers fill the rows (RVT and LVT, since a gap beside an LVT
cell needs an LVT filler: the first try with RVT fillers alone stopped the
stage). The grid of VDD_RT and VSS is in one piece. The GDS has 2,076,388
shapes on V1, and the nine SRAMs are empty cells, since the kit ships no
layout for them. The picture is ``build/part/6_final.png``.

Views. The abstract is 186.732 x 146.88 um. The models' clock-to-output from
``clk`` to ``res_valid`` at the smallest load is 453 ps at SS, 317 ps at TT and
238 ps at FF, the partition's clock tree included.

Port buffers (part-route-2, part-finish-2). The first whole sign-off run
(``signoff-part-1.rst``) failed seven ports that meet a gate with no buffer.
The routing stage now buffers every such port after its repairs, which were
seven, and the detailed route routes them with the rest. Setup fell from +24.7
to +17.6 ps, on the path from ``nreq_ready`` through its new buffer; hold at FF
went from +6.3 to +7.0 ps, DRC stayed at 0, and the partition has 51,851 cells.

Output drivers (part-route-3, part-finish-3). The top's first global routes
showed the far row's outputs reaching their clamps with up to 948 ps of slew
behind a BUFx4, and no top cell may buffer a partition output ahead of its
clamp. The routing stage now makes every output leave through a BUFx12f: a
buffer that drives the port alone is resized, anything else gets one in front
(136 inserted, 4 resized). Setup fell from +17.6 to +11.6 ps at SS, hold at FF
from +7.0 to +5.9 ps, DRC stayed at 0, and the partition has 51,980 cells, 20
under the ceiling. The sign-off command's run ``rt_part`` on this database
passed every check but its own record row (+16.5 ps setup at SS, +6.6 ps hold
at FF, drop 0.408% on VDD_RT and 0.486% on VSS, 32.9 mW).

Not run here: the sign-off command's own extraction, DRC and LVS (see
``signoff-part-1.rst``); equivalence of the routed netlist with the equivalence
checker; the scan and off modes, which only sign-off times.

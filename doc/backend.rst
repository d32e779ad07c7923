Partition back end
==================

The partition (``rt_part``) is taken from its placed database to a routed,
filled layout, a GDS and the views that the top and the shader cluster read: an
abstract LEF and one Liberty model for each of SS, TT and FF. Every stage reads
the database of the stage before it, writes its own database and DEF, and is
timed again in a session of its own. The stages are plain OpenROAD Tcl in
``flow/part/``; ``flow/part/backend.mk`` holds the make targets, which the
Makefile includes, and the tool calls are in ``tools/``.

===============  =====================================  ===============================
target           what it does                           output (under build/part/)
===============  =====================================  ===============================
``part-cts``     clock tree, setup and hold repair      ``4_cts.*``
``part-route``   global route, repair, detailed route   ``5_1_grt.*``, ``5_2_grt_repair.*``,
                                                        ``5_route.*``
``part-finish``  fillers, netlist, extraction, timing,  ``6_final.*`` (odb, def, v, spef,
                 GDS and picture                        gds, png)
``part-views``   abstract LEF, Liberty at SS, TT, FF    ``views/``
===============  =====================================  ===============================

The settings of all four stages are in ``flow/part/backend.tcl``, grouped by
stage. Each stage restarts only when the content of its inputs changes, as the
front-end stages do.

Corners
-------

The clock tree and routing stages load two corners, ``slow`` (SS) and ``fast``
(FF), and every repair works on both: setup is met at SS, hold at SS and FF. The
SRAM views have one (typical) corner, and both corners read them; the
constraints give their cell delays 10% each way. Timing after the tree always
has propagated clocks and the constraints read again with the tree built, so
that the port budgets count from the registers' mean clock arrival.

Clock tree
----------

The tree is built from BUFx4, BUFx8 and BUFx12f with a BUFx16f root, and clock
wires are estimated on M5. Its skew is bounded at 40 ps, because the port
registers must stay near the mean arrival that the port budgets count from.

The SRAM clock pins stay on the clock net, and the tree builder balances them
with the registers. We first took them off the net and hung each on a copy of
the nearest last-level buffer afterwards, but the SRAM clock pins sit at the
north end of the SRAMs' pin edges, 53 to 113 um from the nearest leaf that is
not behind a clock gate, and the SRAMs were then clocked 110 to 135 ps after the
registers (runs part-cts-1 and part-cts-2 in ``runs/part-cts.rst``). Hold repair
paid for that at every SRAM input. A tree builder that gives the SRAMs a tree
of their own would do the same, so the stage stops when an SRAM clock pin
arrives more than 30 ps from the registers' mean at either corner.

Once the tree stands, the 3 um hold-buffer strips along the SRAM pin edges are
opened, and every tree buffer within half a strap pitch (2.7 um) of a row end at
an SRAM moves that far inward. Such a row's rails are fed from one side only,
through the nearest M5 strap, on an M1 rail of 70 ohm/um: two leaf buffers at
one such end, 1.1 um from the strap, read 0.502% of drop on VDD_RT against the
0.5% bar, where the rest of the partition stayed under 0.3% (the sign-off run
on ``part-finish-6``, stopped once its drop check had failed; nine moves on
``part-finish-7``). The
constraints are then read again, and setup is repaired with a 10 ps
margin, then hold with a 5 ps margin and the HB delay cells free. Hold repair
is what most of the cells after placement are for: at the SRAM inputs, and at
register inputs where the tree's spread of arrivals (78 ps across the whole
partition, derates included) meets a short path, such as a scan input driven
straight by the previous flop.

Routing
-------

Signals and clocks route on M2 to M6, and nothing of the partition is above
M6. Global routing stops the stage on any overflow left after its own rounds,
and writes a congestion report. On the global routes the stage repairs slew and
capacitance, setup and hold again, legalizes, and updates the routes of what it
changed. Every port must meet a buffer, not logic. Each input already has one
from placement: a BUFx4 fixed at its pin, with the pin's own net kept from the
repairs, so that the top drives the pin and a short wire. Placed by its loads, the
first cell behind a ``fill_data`` pin had stood 99 um inside (a hold buffer), the
pin read 22 fF in the partition's model, and behind the 160 um M7 run over the near
partition the far partitions' ``fill_data`` pins missed their slew limit at the top
by up to 89 ps (sign-off run ``rt_tile`` on ``tile-route-8``); with the pin buffers
the same pin reads 1.1 fF (run ``part-finish-6``, 889 pin buffers, the farthest
4.6 um from its pin). Every output leaves through a BUFx12f, which drives the top's
clamp over the near partition: a buffer that drives the output alone is resized to
it, and anything else gets one in front of the port. The detailed route starts only when the worst setup slack is above
-20 ps and the worst hold slack above -5 ps at global route. Antennas are
checked before and after the detailed route; the kit's technology LEF has no
antenna rules, so nothing is found. The stage fails on any violation that the
detailed router leaves and then writes ``5_route_failed`` for inspection.

Finish and GDS
--------------

Every gap in the rows gets a plain filler (RVT or LVT to match its neighbours,
whose implants differ), and every cell's supply pins must be on the grid. The
final database and DEF are written before extraction, because extraction drops
the router's patches from the design it runs on. The timing session after the
stage extracts the parasitics with the platform's rules and writes
``6_final.spef``.

The GDS is streamed from the final DEF by KLayout (``flow/part/stream.py``),
with the platform's layer map and the cells' layouts from the kit's RVT and LVT
GDS. The kit ships no layout for the fakeram or fakeregfile macros, so the nine
SRAMs stay empty cells under their own names and places, which sign-off takes
as black boxes. Any other cell left without a layout stops the stream, and so
does a stream without vias on V1, which is how a DEF read with the wrong LEF
paths shows.

Views
-----

``write_abstract_lef`` blocks every layer that the partition uses over its
whole outline, so the top routes over it on M7 only. Each Liberty model is
written in a session with only its corner loaded, because with several loaded
every model gets the slow corner's clock-to-output, which hides hold misses at
the top. The model reads the final SPEF and the partition's implementation
constraints without ``set_driving_cell``, which would otherwise add the driving
buffer's delay to every input arc. The clocks are propagated, so the clock arcs
carry the partition's own insertion delay (about 300 ps at SS, 160 ps at FF).

Results
-------

Run part-finish-7 is the released layout (``runs/closure-second-pass.rst``); the
clean rebuild of release 1.0 repeats it cell for cell (``runs/release-1.0.rst``).
Its own column is timed with the layout tool's extraction, 5% derates and the
constraints' uncertainties. The sign-off column is the sign-off command's whole
run ``rt_part`` on it (SIGNOFF PASS, 28 checks). Slacks are in ps.

=================================  ================  ==============  ==============
figure                             target            part-finish-7   sign-off
=================================  ================  ==============  ==============
setup WNS, SS                      0 or better       +24.6           +33.1
hold WNS, FF                       0 or better       +14.2           +15.3
hold WNS, SS                       0 or better       +35.9           +35.6
router violations                  0                 0               0
DRC violations                     0                                 0
LVS                                clean                             clean
static drop, VDD_RT and VSS        0.5% at most                      0.354%, 0.370%
power at peak load                                                   33.2 mW
clock tree latency, SS                                               311 (mean)
clock skew                         40 at most                        23.0
cells synthesized                  78,000 at most                    40,799
cells routed (taps in)                               55,752
die area                           28,100 um2 at     27,435 um2      27,435 um2
                                   most
signal wire length                                                   398,631 um
=================================  ================  ==============  ==============

The figures rest on the SRAMs' single typical view and are estimates.

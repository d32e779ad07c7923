Tile back end
=============

The top (``rt_tile``) is taken from its placed database through the clock tree,
global and detailed routing and fill to a GDS in which the routed partition's
GDS stands in for each of the eight partition instances. The stages are plain
OpenROAD Tcl in ``flow/tile/`` (``cts.tcl``, ``route.tcl``, ``finish.tcl``,
with ``timing.tcl`` after each and the shared settings in ``backend.tcl``), and
``flow/tile/backend.mk`` holds the make targets. Each stage restarts only when
the content of its inputs changes, as in the partition's back end.

===============  ======================================  ============================
target           what it does                            output (under build/tile/)
===============  ======================================  ============================
``tile-cts``     port buffers, clock trees, partition    ``4_cts.*``
                 branches, setup and hold repair
``tile-route``   global route, repair, detailed route    ``5_1_grt.*``,
                                                         ``5_2_grt_repair.*``,
                                                         ``5_route.*``
``tile-finish``  fillers, netlist, extraction, timing,   ``6_final.*`` (odb, def, v,
                 merged GDS and picture                  spef, gds, png)
===============  ======================================  ============================

Corners and views
-----------------

Every stage loads SS and FF, each with the partition's timing model of that
corner from the routed partition (``build/part/views``). The models carry the
partition's own clock tree in their clock arcs (236 to 288 ps at SS, 135 to
159 ps at FF), so the top's tree can be balanced against the partitions'
registers and not only their clock pins. The partitions' abstract is the same
as the one that the floorplan and placement read.

Clock tree
----------

A core register in the top talks to a partition register in one cycle each
way, so the top's registers must be clocked about as late as the partitions'
registers, that is one partition insertion delay after the partitions' clock
pins. The tree builder reads the insertion delay from the models and builds the
``clk`` tree to match. ``hclk`` reaches only the register block.

Each partition's clock gate drives a BUFx16f at the strip's top, right under the
partition's clock pin, and that buffer drives the pin on M7 at 0.16 um, five
times the layer's width. For the far row this wire is 160 um long over the near
partition, where no cell can stand; at the default width it gave the pin a
348 ps slew, over the partition's limit of 301.6 ps. The tree builder prices
the wide wire as a narrow one and starts the far branches too early, so the
stage then adds buffers in front of each early partition's clock buffer until
the partition's registers lie within 12 ps of the top's register mean at SS.
The stage stops when any partition lies further than 40 ps from the top's
registers at either corner.

After the tree the constraints are read again with the tree built, so that the
port budgets count from the registers' mean arrival, and setup is repaired at
SS with a 10 ps margin, then hold at both corners with a 5 ps margin and the HB
delay cells free. Every tile port that switches gets a BUFx4 at the port first,
which later repairs keep.

Routing and finish
------------------

Signals route on M2 to M7 and clocks on M5 to M7; M8 and M9 carry the supplies
alone. Global routing stops the stage on overflow. Repair on the global routes
follows, and the detailed route starts only with the worst setup slack above
-20 ps and the worst hold slack above -5 ps at both corners. Finish fills the
rows with RVT and LVT fillers, checks that every supply pin is on a net and
that VDD, VDD_RT and VSS are each in one piece, and writes the final database
before the timing session extracts it.

The GDS is streamed from the final DEF by KLayout (``flow/tile/stream.py``) with
the kit's cell layouts, and the partition's GDS (``build/part/6_final.gds``) is
merged in under its own cell name. The partition's via cells are renamed with
the partition's name in front, since the top's generated vias can carry the
same names with other shapes. The SRAMs inside the partition stay empty cells,
which sign-off takes as black boxes.

Results
-------

The runs are recorded in ``runs/tile-route.rst``. The detailed route has not
been run: at global route (run ``tile-route-1``) timing stays far from the
floors. Slacks are in ps, on the layout tool's estimates.

====================================  =============  ==============================
figure                                target         measured (run)
====================================  =============  ==============================
far partition clock pin slew, SS      301.6 at most  348 (tile-cts-1), 90 to 136
                                                     on global routes with the
                                                     wide M7 wire
partition registers from the top's    40 at most     -9 to +19 on the stage's own
                                                     estimate (tile-cts-4), -128
                                                     to +61 on global routes
                                                     (tile-cts-7)
top register clock mean, SS                          777 (placement), 933 (global)
global route overflow                 0              0 (tile-route-1)
setup WNS, SS, at global route        -20            -898.6 (tile-route-1)
hold WNS at global route              -5             -190.5 (tile-route-1)
cells after repair, taps in           30,000 (top's  63,215 (tile-route-1)
                                      own logic)
====================================  =============  ==============================

Most failing endpoints are bounds whose input delays follow the tree's latency
(the resets, ``rt_pwr_good``, ``scan_en`` and the ``clk`` and ``hclk``
crossings), then the clock gating checks of the partition and column clock
gates, whose enables come from registers clocked 550 ps later than the gates.
The run record gives the paths and the changes that come next.

Not run: detailed routing, fill, the merged GDS, the picture of the routed
tile, extraction and the sign-off run of the top. The figures rest on the
partition's models and the SRAMs' single typical view, and are estimates.

Ray traversal tile: specification
=================================

The tile walks rays through a six-wide bounding volume hierarchy (BVH) for one
shader cluster. Eight identical traversal partitions (``rt_part``) do the work,
each with 64 rays in flight, its own 16 KB node cache and nine SRAMs. They sit on
the switched supply VDD_RT under the always-on top (``rt_tile``, on VDD), which
feeds them rays, collects results and leaf references, shares one node request and
fill link to the cluster's L1, and holds the AHB-Lite register block and the power
sequencer with its clamps. The GPU has 48 shader clusters with one tile each.

Traversal is stackless. Each ray keeps a six-bit mask of unvisited children for
each of 21 levels (the trail) and backtracks by fetching its parent again over the
node's parent pointer. A node is one 64-byte line (:doc:`interface`, "Node"),
laid out as the reference document "Bandwidth-Efficient BVH Layout for Incremental
Hardware Traversal" proposes in its sections on the node layout and addressing
scheme: quantized child planes against a frame, and clustered children addressed
from one base pointer.

The target is ASAP7 at 1.1 GHz (909 ps) at the SS corner (0.63 V, 100 C).

Documents
---------

=======================  ====================================================
document                 contents
=======================  ====================================================
:doc:`interface`         ports, link formats, registers, operation, resets
:doc:`partition`         the partition's pipeline, units and traversal
:doc:`box_tester`        the box test arithmetic
:doc:`node_cache`        tags, miss queue, hit queue, fills
:doc:`top`               dispatch, arbiters, register block, power sequencer
:doc:`protocol_models`   the Murphi models of the miss and fill rules
:doc:`reference_model`   the reference model and the test cases
:doc:`verification`      the testbench and its runs
:doc:`flow`              constraints, synthesis, partition floorplan and
                         placement
:doc:`floorplan`         the tile floorplan, grid, bumps and placement
:doc:`backend`           the partition's clock tree, routing and views
:doc:`integration`       what the shader cluster must provide
:doc:`design_review`     faults found in the plan and their tests
=======================  ====================================================

Throughput
----------

On cache hits a partition starts a node every ceil(6 / LANES) cycles, which is
two cycles with the planned three box-tester lanes. Eight partitions then test
four nodes a cycle. The scheduler can pick a ray every cycle, so the spare picks
serve misses, replays after fills and tag writes. A ray's hit step, from pick to
the write of its new state, takes at most 19 cycles (limit 20), with up to four
cycles of waiting in the hit queue (:doc:`partition`, "Hit step").

The leaf link carries one reference a cycle for the whole tile, so four node tests
a cycle need at most one leaf hand-off in four node tests. Typical scenes give
about one in nine.

Clocks and modes
----------------

=========  ==========  ===================================================
clock      period      reaches
=========  ==========  ===================================================
``clk``    909 ps      the top's core side and, through one clock gate per
                       partition in the top, every partition
``hclk``   2.5 ns      the register block only, asynchronous to ``clk``
=========  ==========  ===================================================

Setup uncertainty is 30 ps and hold uncertainty 10 ps. Setup is checked at SS and
hold at SS and FF, with 5% on-chip variation.

=========  ==================================================================
mode       what is timed
=========  ==================================================================
``func``   both clocks at speed, ``scan_en`` and ``test_mode`` low
``shift``  every clock at 10 ns, ``scan_en`` and ``test_mode`` high
``off``    both clocks at speed with every partition isolated; the top serves
           AHB and keeps its own registers
=========  ==================================================================

Control bits cross from ``hclk`` to ``clk`` through two-flop synchronizers, and
counters and status return as held values with a toggle handshake. ``rst_n``,
``hresetn`` and ``rt_pwr_good`` each have a synchronizer. Every flop but the reset
synchronizers resets synchronously, because ASAP7's scan flops have no
asynchronous reset.

Scan and clock gating
---------------------

The design has full scan with 35 chains: four in each partition, two on ``clk``
and one on ``hclk`` in the top. No chain leaves its supply or its clock. Clock
gates (the kit's integrated clock gate, test enable on ``scan_en``) sit on the
wide register groups that load with an enable (fill, ray and node registers) and
on each partition's clock in the top. In ``test_mode`` the top holds the clamps
open, the partition clocks on, the partition resets released and ``rt_pwr_en``
high, each by a gate after the last flop, so scan shift never depends on a
scanned register.

Floorplan
---------

The tile is about 2:1, with two rows of four partitions above a south strip that
holds the top's logic. Every tile pin is on the south edge.

Partition size. The nine SRAMs take 8,237 um2 (one 64x256 at 1,556, three 64x64
register files at 234, one 128x64 at 361, four 256x128 at 1,404). At the
estimated 26,000 cells of 0.15 um2 on average (3,900 um2) and 53% utilization, the
core is (3,900 + 8,237) / 0.53 = 22,900 um2, for example 171 x 134 um. The 84 um
tall data SRAMs fit along the east and west edges beside the frame transform.

South strip. All horizontal top routing crosses the strip. The worst cut lies
between columns 1 and 2 and carries about 1,440 wires before the column
arbitration. At 50% of the M4 (48 nm pitch) and M6 (64 nm pitch) tracks, a height
h gives 0.5 x h x (1 / 0.048 + 1 / 0.064) = 1,440 wires at h = 79 um, so the strip
is 80 um tall with the VDD bump row along its middle and each column's registers
and arbiters below that column.

Tile outline. 4 x 171 + 3 x 12 + 4 = 724 um wide and 80 + 2 x 134 + 12 + 2 =
362 um tall (0.26 mm2), 2.0:1. Channels between partitions are plain (no cells)
and 12 um wide at most.

As built, the partition synthesizes to about 40,800 cells at three lanes, far
above the estimate, mostly in the box tester and the node cache (runs
synth-lanes-3 and part-place-4). The cell counts of the requirements (26,000 a
partition, 223,000 for the tile) were estimates. With LANES at 3, kept for four
node tests a cycle, the partition is 40,799 cells synthesized and 55,752 routed
(run part-finish-7, the released layout), and the top 15,288 synthesized and
55,331 routed (tile-route-12g).
Synthesis is held to 1.5 times the locked cell count; placed and routed counts are
no ceiling, and the top's growth in layout is accounted for by class in
``runs/tile-cells.rst``. The same 53% then gives a 184.6 x 144.7 um core,
a 186.8 x 146.9 um partition and a 787.5 x 387.7 um tile, still 2.03:1
(:doc:`floorplan`).

=========  ================================================================
layers     use
=========  ================================================================
M1-M6      partition signals (M2-M6) and the partition's grid; supply pins on
           M6
M7         top signals, north-south over the partitions to the far row
M8, M9     supplies only
=========  ================================================================

Partition pins are all on the south edge, so the far row is reached on M7
straight over the near partition: about 150 um with no repeater, under 60 ps at
SS by estimate. SLVT cells are at most 35% of the cells at each level.

Timing budgets
--------------

========================  ================================================
budget                    figure
========================  ================================================
tile port paths           909 - port delay - 30 ps, less 5% derate
top to partition          strip register to partition register in one cycle
partition outputs         the top's clamp gate is inside the output budget
hit step                  at most 20 cycles, by an RTL assertion
========================  ================================================

The partition's port delays are derived in :doc:`flow`.

Power
-----

The UPF has two domains: the top on VDD and the partitions on VDD_RT, which the
package regulator switches. Isolation is at the parent, by the RTL's own clamp
gates in the top. There are no level shifters, since both supplies are 0.70 V.

Bumps sit on a 50 um grid: VDD_RT and VSS alternate over the partitions, VDD and
VSS alternate in a row over the south strip. M9 and M8 carry all three nets, M7
drops them to the partitions' M6 pins, and each partition's M5 and M6 grid reaches
its rails and SRAMs. The limit is 3% of 0.70 V at 1.25 times peak power. Static
drop scales with current, so that is 2.4% at the workload's peak power, split
0.5% inside a partition and 1.9% from the bumps to the partition pins and the
top's cells, on each of VDD_RT, VDD and VSS.

SRAM read power for the analysis is 2.0 mW for a 256x128, 1.6 mW for the 64x256
and 0.8 mW for the 128x64 and each 64x64, 12.8 mW a partition. The kit's SRAM
Liberty charges about 3 mW a macro on every edge whatever the enable, so the power
and drop runs use run-time copies of those views with internal power removed and
timing unchanged, and the macro read powers above are added.

Power estimate (replaced by the first power run): 13 mW of SRAM and 20 mW of
logic a partition, 15 mW of top, 280 mW for the tile (1.1 W/mm2).

Sequencing
----------

Power-down stops dispatch, drains the tile, isolates the partitions, stops their
clocks, asserts their reset and drops ``rt_pwr_en``. Power-up raises
``rt_pwr_en``, waits for power-good, runs the clocks under reset and releases
reset, isolation and dispatch in that order. :doc:`top` gives the states, their
timings and the error cases.

Tile floorplan and power grid
=============================

The tile is two rows of four hardened partitions above a south strip that holds
the top's own logic. Partition ``u_part_k`` of the near row and ``u_part_k+4``
of the far row form column k, numbered west to east. Every tile pin is on the
south edge, and every partition pin is on the partition's south edge, so the far
row is reached on M7 straight over the near partition. The partitions are on
VDD_RT, which the package regulator switches; the strip is on VDD, which is
always on. The scripts are in ``flow/tile/`` and the targets in
``flow/tile/tile.mk``.

Outline
-------

The top reads the partition's size from its abstract, which is written from the
placed partition. The figures below are from run ``tile-place-6``, where the
partition measured 186.732 x 146.880 um (its core and a 1.08 um margin).

Partitions are placed on a step of 0.576 um in x and y. That is the least common
multiple of the M3, M5 and M7 track pitches (36, 48 and 64 nm) and of M4 and M6
(48 and 64 nm), so a partition's pins and straps stay on the top's tracks. The
step from one column to the next is the partition and a 12 um channel, rounded
down to that step, so a channel can only come out narrower than 12 um:

=====================  ==============================================  ==========
item                   derivation                                      um
=====================  ==============================================  ==========
column step            floor((186.732 + 12) / 0.576) x 0.576           198.720
channel, columns       198.720 - 186.732                               11.988
row step               floor((146.880 + 12) / 0.576) x 0.576           158.400
channel, rows          158.400 - 146.880                               11.520
west and east margin   2 um rounded up to the step                     2.304
near row at            80 um strip rounded up to the step              80.064
tile width             2 x 2.304 + 3 x 198.720 + 186.732               787.500
tile height            far row's top, rounded up to rows, + 2.16       387.720
=====================  ==============================================  ==========

The tile is 787.500 x 387.720 um (0.305 mm2), 2.03:1. Against the
plan's estimate of 724 x 362 um it has grown with the partition (187 x 147 um
against 171 x 134 um).

Every partition is placed R0. Mirroring the east columns (MY) moves their ray
and result pins to the east end of the partition, away from the tile's ray pins
at the west end, and brings their fill pins nearer the tile's fill pins. One
placement of each in run ``tile-place-1``, with the same netlist and views
(before the partition outputs were kept free of buffers, see "Placement"),
settled it:

==============================  ============  ============
figure                          R0 (east)     MY (east)
==============================  ============  ============
legalized wire length, um       1,767,460     1,785,520
global route wire length, um    1,971,462     1,997,224
setup WNS, func mode, ps        -616.8        -614.5
setup TNS, func mode, ps        -33,568       -48,708
worst M4 cut of the strip       57%           56%
==============================  ============  ============

R0 is 1% shorter and loses less in total, so ``east_orientation`` stays R0.

South strip and channels
------------------------

The strip's height comes from the worst horizontal cut of the top's wiring,
about 1,440 wires between columns 1 and 2 before the column arbitration. At half
of the M4 and M6 tracks, a strip h um tall carries
0.5 x h x (1 / 0.048 + 1 / 0.064) wires, which gives 79 um, so the strip is
80 um. Standard-cell rows exist only there: the core spans the tile so that the
grid covers it, and every row above the strip's top (78.84 um, one row halo
below the near row) is removed. The channels and that halo are also placement
blockages. Taps are 25 um apart.

Pins
----

The 1,156 signal pins are spread evenly over the south edge from 4 um inside
each corner, 0.675 um apart, on M3 and M5 in turn, each on a track of its layer.
The order is the file ``flow/tile/pin_order.txt``: one interface a line, west to
east, a bus from bit 0 upward. The floorplan script places the pins from it and
the check compares the placed pins against it.

============  =====  =================  ==========================================
interface     pins   x, um              ports
============  =====  =================  ==========================================
rays          290    4.0 to 199.0       ``ray_valid``, ``ray_ready``, ``ray_data``
results       34     199.7 to 222.0     ``res_*``
leaves        66     222.7 to 266.5     ``leaf_*``
updates       50     267.2 to 300.3     ``upd_*``
clock         2      301.0 to 301.6     ``clk``, ``rst_n``
fills         522    302.3 to 653.9     ``fill_*``
requests      34     654.6 to 676.9     ``nreq_valid``, ``nreq_credit``,
                                        ``nreq_data``
ahb           84     677.5 to 733.6     ``hclk``, ``hresetn``, AHB-Lite
regulator     2      734.2 to 734.9     ``rt_pwr_en``, ``rt_pwr_good``
test          72     735.6 to 783.5     ``test_mode``, ``scan_en``, ``scan_in``,
                                        ``scan_out``
============  =====  =================  ==========================================

Power intent
------------

``constraints/rt_tile.upf`` has the supply ports and nets VDD, VDD_RT and VSS,
the domain ``PD_TOP`` (the top, on VDD) and ``PD_RT`` (the eight partition
instances, on VDD_RT), and power states for VDD (on) and VDD_RT (on and off).
There is no power switch in the tile. Isolation is at the parent: the top's own
clamp gates (``rt_clamp``) on VDD, enabled by ``clamp_enable`` from the power
sequencer, hold every partition output low, except ``idle``, which is held high.
The UPF describes them as two strategies with ``-location parent`` and no
library cells, so no isolation cell is added. A ``-no_shift`` strategy states
that no level shifter is needed, since both supplies are 0.70 V.

The floorplan stage reads the UPF with ``read_upf``, which takes every command
in it. The layout tool's own report of the crossings between supplies (run by
hand on the floorplan of run ``tile-place-1``) found 4,613 crossings, and the
1,096 partition outputs among them lacked isolation in its view, because
synthesis had merged the clamp gates into the logic behind them. Synthesis now
keeps ``rt_clamp`` as a module of its own, so every partition output drives
exactly one clamp gate (``gen_part[p].u_clamp``, an AND2 a bit, and
``gen_part[p].u_clamp_idle``, an OR2). Naming those cells to the strategies
with ``use_interface_cell`` has not been done yet.

Plain OpenROAD's ``read_upf`` lacks ``upf_version``,
``create_supply_port``, ``create_supply_net``, ``connect_supply_net``,
``set_domain_supply_net`` and ``add_power_state``; it stops at the first of
them.

Power grid
----------

The grid has two regions. The strip (y up to 78.84 um) is the VDD domain, and the
rest of the tile (both rows and their channels) is the partitions' domain.
Straps of a region stop 1 um short of its edge.

=====  ==========  ==========================  ============================
layer  width, um   strip (VDD, VSS)            partitions (VDD_RT, VSS)
=====  ==========  ==========================  ============================
M1     0.018       rails at the row pitch
M2     0.018       rails at the row pitch
M5     0.12        5.4 um pitch
M6     0.288       5.4 um pitch                the partitions' own pins
M7     0.544       10.8 um pitch               a VDD_RT and VSS pair every
                                               9.936 um (20 a column step),
                                               via to M6
M8     1.8         6 um pitch a net            6 um pitch a net
M9     1.6         7.5 um pitch a net          7.5 um pitch a net
=====  ==========  ==========================  ============================

Every 7.5 um of M9 holds a VSS strap over the whole height and a supply strap, VDD
over the strip and VDD_RT over the partitions. A VDD strap ends 2 um short of the
VDD_RT strap above it, and each VSS strap of the strip is joined to the VSS strap
above it by a short piece of M9 (105 of them), which makes the ground one piece of
metal. Over the partitions, one M7 pair stands across every partition's middle and
the others at the same pitch, so that every partition gets the same pattern: the
sign-off drop analysis loads a partition at the middle of each M6 supply pin, and
with a pitch that did not divide the column step the stretch of pin to the nearest
strap carried the whole current (``runs/closure-ir.rst``). No M7 strap stands
within 0.4 um of a partition's clock pin, which the floorplan checks. The vias
between M6 and M7 have a cut pitch of 0.078 um and those between M8 and M9
0.114 um, to keep the cut spacing of the kit's rules. M8 and M9 have no resistance
in the kit's views, so the floorplan sets 8.4 and 8.9 mohm/um before checking the
grid. Each of VDD, VDD_RT and VSS is connected in one piece
(``check_power_grid``). The drop on this grid is in ``runs/closure-ir.rst`` and
``runs/signoff-closure.rst``.

Bumps
-----

``flow/tile/bumps.py`` writes the bump map ``flow/tile/bumps.csv`` (net, x and
y in um) from the floorplan, and the feed points for the sign-off drop analysis
(``power.sources``) into ``build/tile/power_sources.toml``. Bumps are on a
50 um grid: 16 columns centred on the tile (x = 18.777 um upward), a row along
the strip's middle at y = 40 um with VDD and VSS in turn, and six rows over the
partitions (y = 90 to 340 um) with VDD_RT and VSS alternating in both
directions. A row at 390 um would put its pads past the die. That gives 8 VDD,
48 VDD_RT and 56 VSS bumps. The feed points of a bump are on the M9 straps of
its net under its 16 um pad, three points 5 um apart along each, 336 in all.
The bump map depends on the tile's size, so it is rebuilt with the partition,
and ``make tile-check`` fails when the committed map is not the floorplan's.

Placement
---------

After the floorplan, the top's flops are swapped for scan flops (the flops of the
reset synchronizers keep their asynchronous reset and stay off the chains). Each
column's logic is fenced in a band 16.2 um tall at the top of the strip, under
the column: its partitions' clamps and clock gates, its column registers and
merges, and its copies of the controls, found by name, and then every gate whose
loads all lie in that fence or that column's partitions. A column holds about
450 um2 of cells, so the band is 15% full before repair. The shared logic stays in
the lower 62 um of the strip. The half-tile registers of the outgoing links and the
half-tile event sums are not fenced; the placer puts them between their columns and
the shared logic. The six synchronizers of ``rst_n`` share a fence 12 um wide and
2.16 um tall at the ``rst_n`` pin (x = 301.6 um). Repair builds the net into their
clear pins from short segments of small buffers, to keep its edges sharp, at about
1.3 ps/um, so that net is kept a few microns long, and their outputs, which repair
buffers as any other net, cover the distance to the port gates and the reset tree.
A first global placement orders the chains; chains 32 and
33 on ``clk`` and 34 on ``hclk`` are stitched by location, as in the partition.
Then come timing-driven global placement, without the placer's own repairs,
design repair with a 100 um limit on unbuffered wire, setup repair and
legalization. Timing is taken in a fresh session at SS with ideal clocks,
placement parasitics, the SDC's 5% derates and uncertainty, and the partition's
timing model (written from the placed partition's database at SS, its
constraints less the input drivers, with a BUFx12f standing in for its clock
tree at ``clk``).

Nothing may stand between a partition output and its clamp, since an isolated
partition's outputs float up to it. The nets from partition outputs are
therefore ``dont_touch`` during repair, and synthesis keeps every clamp as a gate
of its own, so the unbuffered net ends at the clamp and repair buffers only
behind it. A far-row output still runs about 160 um over the near partition to
its clamp.

A first fence for each column's registers, in run ``tile-place-3``, made the
paths through the logic that serves all columns longer (WNS -657.7 ps, against
-450.3 ps without any fence), because those paths went from a column to the
shared logic and back within a cycle. The RTL now crosses the strip only from
register to register, one way a cycle, and the fences are back. The runs are
recorded in ``runs/tile-place.rst``.

Run ``tile-place-13`` (netlist: a synthesis of the top with the partition as a
black box, 15,163 cells; partition views from the placed partition):

=====================================  ==============  ====================
figure                                 target          measured
=====================================  ==============  ====================
tile                                   about 2:1       787.5 x 387.7 um,
                                                       2.03:1
channels                               12 um at most   11.988 um (columns),
                                                       11.520 um (rows)
top cells placed, taps aside           30,000 at most  35,451
repair buffers among them                              20,258
setup WNS, impl and func               -45 ps          -18.5 ps
setup TNS, func mode                                   -32.7 ps
hold WNS before the tree                               -8.5 ps
global route overflow, M2 to M7        none on M4,     none on any layer
                                       M6
M4 tracks used, worst cut of strip     50% planned     79%
M6 tracks used, worst cut of strip     50% planned     63%
=====================================  ==============  ====================

By kind of endpoint (func mode):

==================================  ========  ========  ==============================
paths to                            failing   WNS, ps   main cause
==================================  ========  ========  ==============================
top registers                       2         -18.5     the partition field of a fill
                                                        at the pins (x = 652 um) into
                                                        the look-ahead of
                                                        ``fill_ready`` (x = 303 um),
                                                        and a far partition's
                                                        ``ev_miss`` into its event
                                                        flop
partition pins                      0         +95.7
tile ports                          0         +36.9
``rst_n`` bound (909 ps)            0         +124.6
scan ports and pins                 0         +354.6
==================================  ========  ========  ==============================

The wires across the strip, which failed in run ``tile-place-10`` by up to
418 ps, now pass: everything that flows from the columns to the shared logic
stops in a register in the middle of its half (the top's design document,
"Data paths"). The two paths that still fail are short of the cycle by their
ports and by the partition's output timing, not by the strip.

The top has 35,451 cells against 30,000. The column registers of rays, updates
and fills now hold the complement of their data, which saves 1,683 placed cells
(run ``tile-place-15`` placed the same RTL without it). Most repair buffers are
still on the wide data paths: about 3.7 a bit from a column register to its two
partitions (12,500), one at each partition pin to meet repair's slew target for
partition inputs, a BUFx12f for the far pin, one in front of both and, for a
fifth of the flops, one to the scan input of the next flop in the chain; and
5.7 a bit from the input registers over 600 um to the four columns (4,500).

Congestion
----------

Global routing of the placed top (the placement of run ``tile-route-8``) on M2 to
M7 ends with no overflow on any layer. ``flow/tile/strip_cut.py`` counts, at every
gcell edge along the strip, the nets whose horizontal routes cross it:

=====  ======  ===================  ====================
layer  tracks  between columns 1,2  worst cut
=====  ======  ===================  ====================
M2     2,190   661 (30%)            1,150 (53%), x = 587
M4     1,642   749 (46%)            1,008 (61%), x = 463
M6     1,231   407 (33%)            564 (46%), x = 477
=====  ======  ===================  ====================

The plan's 50% of the M4 tracks was the rule that sized the strip's height, not a
requirement. At 61% the top routes with no violation, and its timing closes after
the timing ECO (``runs/signoff-closure.rst``), so the strip keeps its 80 um. In run
``tile-place-13`` the worst cuts were 79% of M4 and 63% of M6.

Checks
------

``flow/tile/check_tile.py`` holds the placed tile to the targets that the
sign-off command does not measure at the top: eight partitions of ``rt_part``,
each column straight above its near partition, orientation R0 (or MY in the east
columns where set), every channel above 0 and at most 12 um, the near row above
the strip, the aspect ratio between 1.9 and 2.1, every standard cell in the
strip, every signal pin on the south edge in the order of the pin file, signal
routing on M2 to M7 (settings, pins, and the global route's guides), no signal
wire on M8 or M9, the supply nets reaching M8 and M9, and the bump map's grid
and pattern. ``make tile-check`` also runs it on a copy of the placed DEF with
``u_part_5`` moved 1 um east and ``ray_data[1]`` moved west of ``ray_data[0]``,
and fails unless that copy fails:

.. code-block:: text

   FAIL  column 1: u_part_5 straight above u_part_1
   FAIL  far row, channel between columns 0 and 1: 12.484 um (at most 12)
   FAIL  south-edge pins west to east in the file's order (1 out of order, first ['ray_data[1]'])

Not run for these figures
-------------------------

The figures of this document come from the floorplan and placement runs named
beside them. For those runs the clock tree, detailed routing and sign-off of the
top were not run, nor any drop analysis of the grid, and the partition's timing
model came from its placed database with ideal clocks. All of these were run
later: the top's back end is in ``doc/tile_backend.rst`` and the signed-off
figures are in the release records (``runs/release-1.2.rst``). Every timing
figure still rests on the SRAMs' single typical view and is an estimate.

Implementation flow
===================

The tile is built in two levels. The partition (``rt_part``) is synthesized,
floorplanned, scanned and placed on its own and then placed eight times in the
top (``rt_tile``), which sees it as a hard block. Both levels are timed at SS
(0.63 V, 100 C) for setup and at SS and FF for hold, with 5% on-chip variation
and the clock uncertainties of the specification (30 ps setup, 10 ps hold).
Which tool runs each step is in ``tools/README.rst``; the Makefile calls the
steps by name and restarts each stage only when the content of its inputs
changes.

==================  ==============================================  =========================
target              what it does                                    output (under build/)
==================  ==============================================  =========================
``part-synth``      synthesis of the partition                      ``part/synth/``
``part-floorplan``  core, SRAMs, keep-outs, taps, grid, pins        ``part/1_floorplan.*``
``part-scan``       scan flop swap                                  ``part/2_scan.*``
``part-place``      placement, chain stitching, repair, timing      ``part/3_place.*``
``part-picture``    layout picture                                  ``part/3_place.png``
``part-check``      floorplan and scan targets                      report on the console
``part-equiv``      placed netlist against the RTL                  ``part/equiv/``
``part-early``      sign-off constraint and tap checks              ``signoff/rt_part.early``
``tile-synth``      synthesis of the top, partition as a box        ``tile/synth/``
``tile-place``      partition views, floorplan, grid, scan,         ``tile/1_floorplan.*``,
                    placement of the top                            ``tile/2_place.*``
``tile-timing``     timing of the placed top, impl and func         ``tile/2_place_*.rpt``
``tile-check``      the top's floorplan targets and bump map        report on the console
``tile-early``      sign-off constraint checks of the top           ``signoff/rt_tile.early``
``design``          sign-off lock, design and bench checks          ``signoff/*.design``
``ci``              all of the above, counting passes and failures
``part-finish``     the partition's tree, routing and finish        ``part/6_final.*``
                    (:doc:`backend`)
``part-views``      the partition's abstract and one timing model   ``part/views/``
                    a corner, each in a session of its own
``tile-finish``     the top's tree, routing, routing ECO, timing    ``tile/6_final.*``
                    ECO, port ECO, parent ECO and finish
                    (:doc:`tile_backend`)
``signoff``         both levels to GDS, the sign-off command on     ``signoff/rt_part/``,
                    each, the own checks, the hand-off package      ``signoff/rt_tile/``,
                    and its checks                                  ``handoff/``
``handoff``         the hand-off package (:doc:`integration`)       ``handoff/``
``handoff-check``   the package's manifest, pins, harness and the   ``handoff_check/``
                    parent's view of every port
==================  ==============================================  =========================

Constraints
-----------

The SDC files are in ``constraints/rt_part/`` and ``constraints/rt_tile/``, in
picoseconds and femtofarads. Each mode file sets the clocks and what the mode
holds by case analysis, then sources the level's ``interface.sdc`` with the
derates, drivers, loads and port budgets.

=========  =======================================  ===========================
file       clocks                                   held
=========  =======================================  ===========================
func       ``clk`` 909 ps, ``hclk`` 2.5 ns          ``scan_en`` 0, ``test_mode`` 0
shift      every clock 10 ns                        ``scan_en`` 1, ``test_mode`` 1
off        as func                                  as func
impl       as func                                  ``test_mode`` 0 (top only)
=========  =======================================  ===========================

``impl`` is the view that synthesis and placement work to: the functional
clocks with ``scan_en`` left free, so that the shift paths are seen and get
their hold repair. At the top, ``scan_en`` changes only while the clocks run at
the tester's 10 ns, so in ``impl`` its paths on ``clk`` get 11 core periods with
the hold check kept at the launch edge. Repair then gives it a buffer tree for
slew and load instead of racing it from the east end to 6,000 scan flops and
eight partitions. The sign-off modes are ``func``,
``shift`` and ``off``. In tile-off the clamps and partition clock gates follow
the sequencer's registers, which no port holds, so ``off`` times every
functional path, a superset of what the mode exercises.

Every level has 5% derates early and late on cells and nets. The SRAM views
(fakeram and fakeregfile) are characterized at one corner only, so their cell
delays get 10% each way in the partition.

Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` from the sign-off command's SDC procedures). At the top they are the
specification's: rays and results 364 ps, leaf references and updates 410 ps,
node requests and fills 455 ps, AHB-Lite 1.25 ns on ``hclk``. Scan ports get
400 ps on the clock of their chain (``hclk`` for chain 34, ``clk`` for the
rest). The ``clk`` chains' scan ports sit at the east end and reach partitions
across the whole tile, and they are used only in the shift mode, at 10 ns. In
``func``, ``off`` and ``impl`` they therefore get 11 core periods
(``constraints/rt_tile/scan_ports.sdc``), with the hold check kept at the
launch edge.

Exceptions
~~~~~~~~~~

Inside one clock the only exceptions are the multicycle paths of the scan
ports and of ``scan_en`` above. In ``func`` and ``off`` they rest on the case
analysis of ``scan_en`` at 0, which deselects every scan input, and in
``impl`` on the shift mode's 10 ns clock; no testbench assertion covers them
yet. Between clocks and at asynchronous pins each path keeps a bound of 909 ps
(``set_max_delay -ignore_clock_latency``) and loses only its hold check. These
pins also get a port delay of zero on their clock, so that ``check_setup``
finds every input and output constrained; the bound replaces their setup
check:

- ``clk`` to ``hclk`` and back: control bits cross by two-flop synchronizers
  and held values under a toggle handshake, so the bound only keeps the bits
  of a value together.
- ``rt_pwr_good`` in and ``rt_pwr_en`` out, which the regulator drives and
  samples with no clock.
- ``rst_n`` and ``hresetn`` at the top in ``func`` and ``off``, which enter
  reset synchronizers. In ``shift`` the test mode passes both around their
  synchronizers, so they are timed as inputs on their clocks instead.

The partition's ``rst_n`` comes from the top's sequencer on ``clk`` and is an
ordinary input with a budget.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered on one side of the boundary: in the
partition, or in the top's column registers in the south strip. A far-row
partition is reached over about 150 um of M7 straight across the near
partition, and every partition output passes the top's clamp gate before its
first register. The top keeps 380 ps of each input and 400 ps of each output,
and the partition gets the rest of the 879 ps that the setup uncertainty
leaves.

The top's side, at SS from the kit's Liberty and the platform's wire values
(M7: 12.5 ohm and 0.147 fF a micron):

=========================================  ========  =========
item                                       input     output
=========================================  ========  =========
column register, clock to output           65        
strip wiring and a repeater                40        40
driver into 150 um of M7 (22 fF)           35        
150 um of M7, RC                           21        21
clamp gate                                             30
first level of column arbitration                      40
register setup (scan flop)                             55
tree skew against the partition's mean     40        40
5% derate on the above                     10        11
total, ps                                  211       237
budget, ps                                 380       400
=========================================  ========  =========

The partition's side of the same paths is short: a port register is about
65 ps from its clock to the pin driver, and its setup is 55 ps, against 479 ps
(outputs) and 499 ps (inputs). So the margin is split towards the top, which has
the long wire, the clamp and the arbitration, and the partition keeps enough for
a gate or two at a port. The partition's outputs see 25 fF (the M7 run and the
clamp input) and its inputs a BUFx4 driver; the tile's ports see 10 fF and a
BUFx4.

A port path that runs straight through the partition from an input to an
output would get only 909 - 30 - 380 - 400 = 99 ps; the current RTL has none.
At placement in ``part-place-4`` the worst path from an input had 99 ps to
spare and the worst path to an output 191 ps.

Synthesis
---------

Synthesis reads the SS Liberty of RVT and LVT cells, RVT first so that flops
and clock buffers are RVT, and the SRAM views last. SLVT is left out, so its
share is 0% against the limit of 35%. Flops without a scan twin (DFFHQx4,
DFFLQx4) are barred, registers keep their RTL names and polarity, and the
RTL's clock gates are kept. The top is synthesized with ``rt_part`` as a black
box, and keeps ``rt_clamp`` and ``rt_reset_sync`` as modules of their own:
every clamp bit stays one gate that the power intent and the layout can find,
and case analysis on ``test_mode`` cuts each reset synchronizer's test bypass,
so the raw reset reaches only the synchronizers.

Partition floorplan
-------------------

The core is sized at the floorplan from the synthesized netlist with every flop
counted at the area of its scan twin: (cells + SRAMs) / core = 53%, with the
width over the height kept at the plan's 171:134. The nine SRAMs take
8,237 um2. In run ``part-place-4`` the cells take 5,918 um2, so the core is
(5,918 + 8,237) / 0.53 = 26,700 um2, or 184.6 x 144.7 um. That is 17% more than
the plan's 22,900 um2, because the partition has about 41,000 cells against the
planned 26,000. With a margin of 1.08 um from core to die on each side, a
partition is 186.8 x 146.9 um, and the tile outline becomes
4 x 186.8 + 3 x 12 + 4 = 787 um by 80 + 2 x 146.9 + 12 + 2 = 388 um (2.03:1).

The top's copies of the partition see it through an abstract LEF and a
timing model of each corner, each written in a session of its own from the
placed partition (``flow/tile/part_views.tcl``). The placed partition has no
clock tree yet, so a BUFx12f is put at ``clk`` in that session as the tree's
root; otherwise the model's clock pin carries every register's clock pin
(1.6 pF), and the top's placement timed each partition clock gate's enable for
a tree to drive it. With ideal clocks the model's arcs do not change.

``make part-picture`` draws the placed partition into
``build/part/3_place.png``.

The SRAMs sit on the north, east and west edges, with their pin edges (M4, all
on one side of each macro) toward the logic. Orientation is R0 (pins west) or
MY (pins east), never mirrored in y.

==============================  ===============  ============================
SRAM                            place            orientation, pins
==============================  ===============  ============================
ray store static, 64x256        north-west       MY, east
ray state register file, 64x64  west edge        MY, east
trail register file (lower)     west edge        MY, east
tag SRAM, 128x64                north-east       R0, west
trail register file (upper)     east edge        R0, west
data SRAMs 0 and 1, 256x128     north, pair      R0 and MY, back to back
data SRAMs 2 and 3, 256x128     north, pair      R0 and MY, back to back
==============================  ===============  ============================

The 84 um tall data SRAMs hang from the north edge as two back-to-back pairs,
so the frame transform sits in the channel between the pairs and below them,
next to all four data outputs. The three channels between the west column, the
pairs and the east column share what is left of the width:
(W - 33.25 - 16.72 - 4 x 16.72 - 2 x 2.16) / 3, which is 21.2 um at a width of
184.6 um. A channel must be at least 15 um so that its rows are long enough to
get taps. SRAMs that stand back to back or one above the other are 2.16 um
apart, with no rows between them.

A 3 um strip along every SRAM pin edge, starting past the row halo and the
endcap, is a placement blockage until the clock tree, so that the hold buffers
of the SRAM inputs (about 1,300 a partition) find room at the pins.

All 1,027 signal pins are on the south edge, on M3 and M5, grouped by interface
from west to east: rays and results, leaf references and updates, ``clk`` and
``rst_n``, fills and node requests, control and events, scan. The supply pins
are the M6 straps of VDD_RT and VSS.

Power grid: M1 and M2 rails at the row pitch, M5 straps (0.12 um) and M6 straps
(0.288 um) at 5.4 um, connected M1-M2, M2-M5 and M5-M6; the SRAMs' M4 supply
bars are taken down by the M5 straps that cross them. Where a strap crosses an
SRAM's pin edge, the vias that would stand within 40 nm of a signal pin are taken
out again (42 on the grid of run ``part-finish-3``), because the wires that end on
those pins would break M4's tip-to-tip spacing (M4.S.2) in the tile's DRC, which
sees the partition's metal without the SRAMs' pins. Signals route on M2 to
M6. Taps are 25 um apart with a 1.08 um row halo at the SRAMs.

Scan
----

After the floorplan, every DFFHQN flop is replaced by its scan twin (SDFH of the
same drive and flavour) under its own name, with SE on ``scan_en``. After a first
global placement the flops of each clock are cut into bands of equal count from
west to east, one per chain, and each chain runs north along the west half of
its band and back south along the east half, so that it starts and ends near
the scan pins. The partition has four chains, all on ``clk``; a chain through a
clock gate stays on its clock because the gates' test enable is ``scan_en``.
SDFH has only an inverted output, so every chain inverts at each flop.

Placement and timing
--------------------

Placement runs a first global placement for the chain order, stitches the
chains, places again driven by timing, repairs slew, capacitance and fanout,
repairs setup, and legalizes. Repair keeps the synchronous-reset gates that
synthesis put in front of the registers; when it rebuilt them, the equivalence
checker could no longer pair the registers from the reset. Timing at placement is taken in a fresh session
from the saved database with ideal clocks, placement parasitics, the 5%
derates and the setup uncertainty. The target is a worst setup slack no worse
than -45 ps before the clock tree.

Checks
------

``flow/check_floorplan.py`` reads the scan-swapped and the placed DEF and the
flow's settings and checks the utilization at the floorplan (53% within one
point), every SRAM (on the north, east or west edge, R0 or MY, inside the core,
no overlap, pin edge toward logic), the hold-buffer strips and that no cell
stands in one, the pins (signals on the south edge on M3 or M5, supplies on
M6), the routing layers (M2 to M6, nothing above M6 in the grid), and the
chains (traced from each ``scan_in`` through SI and QN, repair buffers
included, to its ``scan_out``: four, every scan flop on one, each on a single
clock, lengths within 10%).

The placement stage fails on a constraint that matches nothing, on anything
that ``check_setup`` reports (an unconstrained endpoint among them), on an
illegal placement, on a supply pin left off the grid and on a grid that is
not in one piece.

Results
-------

Run ``part-place-4`` (LANES = 3, the run of ``make ci`` from a clean build
folder), recorded in ``runs/``:

================================  ================  ===================
figure                            target            measured
================================  ================  ===================
partition cells, synthesized      26,000 (est.)     40,775
partition flops                                     7,129
partition cells, placed (taps)                      46,160 (3,251)
top cells, synthesized            15,000 (est.)     16,251
core                              171 x 134 (est.)  184.6 x 144.7 um
utilization at the floorplan      53%               53%
utilization placed, taps in                         54.3%
setup WNS at placement            -45 ps or better  +37.8 ps
setup TNS at placement                              0
scan chains                       4, one clock      4 x 1,782 on ``clk``
SLVT share                        35% at most       0%
equivalence, placed vs RTL        equivalent        equivalent
early sign-off, both levels       no failure        PARTIAL, no failure
floorplan check                   no failure        67 of 67 passed
================================  ================  ===================

These are the front end's figures as the placement run gave them; the timing
rests on the SRAMs' single typical view and is an estimate. The partition's
clock tree, routing and sign-off are in :doc:`backend`, the top's in
:doc:`tile_backend`, and the released figures of both levels, from one clean
rebuild, in ``runs/release-1.0.rst`` and the README.

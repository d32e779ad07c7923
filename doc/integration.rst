Integration notes
=================

These notes are for the shader cluster that places the tile. The tile is one hard
macro with two supplies, every pin on its south edge, and the views listed under
"Hand-off".

Resets
------

``rst_n`` resets the tile's whole core side. The cluster must reset with the same
``rst_n`` the L1's request and response state for this tile (its credit count and
any fill still owed) and the primitive unit's state for this tile (leaf references
it holds and updates it owes). After a core reset the tile starts with 16 credits
(``NREQ_CREDITS``) and no fill or update outstanding. ``hresetn`` resets only the
register block, which clears CTRL, so the tile stops dispatch and powers down.

Primitive unit
--------------

The primitive unit answers each leaf reference with updates that name the tile
ray slot and bits 3:0 of the ray id, and it ends with exactly one update with the
leaf-done bit. A hit update writes the hit distance without comparing it, so it
must carry a distance below every distance sent before for that ray and below the
ray's t_max. An update for a slot that does not hold that ray is dropped and
counted.

L1
--

The L1 returns one credit for each node request that it has taken into its buffer
(at most one credit a cycle), and one fill for each request, in any order,
carrying the request's partition and miss slot. It must hold a fill while
``fill_ready`` is low.

Regulator
---------

``rt_pwr_en`` high asks for VDD_RT. The regulator raises ``rt_pwr_good`` once
VDD_RT is in range and lowers it when VDD_RT leaves that range. ``rt_pwr_good`` is
synchronized in the tile, so it may change at any time. In ``test_mode``,
``rt_pwr_en`` is held high, and scan tests must start once ``rt_pwr_good`` is
high.

Port order
----------

Every pin is on the south edge. West to east, the interfaces are: rays and
results, leaf references and updates, ``clk`` and ``rst_n``, fills and node
requests, AHB and ``hclk``, the regulator, and test. The full order, fixed at
the RTL freeze (commit 2dbd5bb), is in "Pin order" of the interface notes.

Hand-off
--------

The tile's GDS, LEF and Liberty abstracts, the UPF, the bump map and the pin
order, built by ``make handoff`` from a clean checkout.

Hand-off package
----------------

``make handoff`` writes the package to ``build/handoff/`` from the final
databases of both levels (``build/tile``, ``build/part`` and the partition's
views). It starts no layout stage, so the tile must have been finished first.
``HANDOFF_TILE`` and ``HANDOFF_PART`` point it at another run's folders.
``manifest.tsv`` lists every file with its sha256 and a note, and the commit it
was built from, with a note when the tree differed from that commit.

=====================================  ===============================================
file                                   content
=====================================  ===============================================
``rt_tile.gds``                        the tile with the eight partitions merged in.
                                       The SRAMs stay empty cells, since the kit ships
                                       no SRAM layout.
``rt_tile.lef``                        abstract: outline, signal pins on the south
                                       edge in the recorded order, VDD, VDD_RT and VSS
                                       on M9, and every layer from M1 to M9 blocked
                                       over the whole outline
``rt_tile_SS.lib`` (TT, FF)            timing model of the functional mode, one
                                       corner each, marked as an estimate in its
                                       header
``rt_tile_func_SS.sdc`` (shift, off;   each mode's constraints at each corner, naming
TT, FF)                                tile ports only
``clock_arrivals.tsv``                 the register each port budget counts from, and
                                       its clock arrival at each corner
``rt_tile.v``, ``rt_part.v``           final netlists of the top and the partition
``rt_tile.spef``, ``rt_part.spef``     their extracted parasitics. The kit has one
                                       extraction corner, which serves every Liberty
                                       corner.
``rt_tile.upf``                        power intent
``bumps.csv``                          bump map (net and pad centre in um)
``pin_order.txt``                      the south-edge order, one interface a line
=====================================  ===============================================

The netlists, parasitics and GDS are build products and are never committed.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own from the routed, extracted tile
with its clock tree propagated, because with several corners loaded the fast
model gets the slow corner's delays. The partitions are read as their own models
of the same corner, which cover their inside, so no partition parasitics are
needed. The constraints are the functional mode's without ``set_driving_cell``,
since the writer would count the driving cell into every arc.

The parent must read a model with the tile's 5% on-chip variation on cell delays
(the exported SDC carries it). The clock-to-output arcs are written without it
and the setup and hold arcs with it. Without the derate the outputs read 60 ps
better at SS than the tile's own timing does.

All three models rest on the partitions' models, which in turn rest on the SRAMs'
typical-only timing views, so every figure from them is an estimate.

Port budgets
~~~~~~~~~~~~

The tile's constraints count each port budget from the clock arrival at one
register of the tile, the one nearest the mean arrival of its clock
(:doc:`tile_backend`, "Clock tree"). A parent cannot name a pin inside the
tile, so the exported SDCs give the same budgets against the clock pin. An input delay adds
the reference register's arrival (late for max, early for min), and an output
delay takes it off (early for max, late for min). At SS, for example, ``ray_valid``
has 364 ps after the reference register, and the reference sits 781.6 to 888.8 ps
after the ``clk`` edge at the pin, so the exported maximum input delay is 1252.8 ps
(tile-route-12g).

The arrivals count from an edge of 50 ps at the tile's clock pins. The tile's own
constraints put the budgets' BUFx4 in front of every input, clocks included, but
the buffer that drives ``clk`` and ``hclk`` is the parent's clock tree: timed into
the routed clock net it read 14 ps less at TT than into the Liberty pin's lumped
load, so neither the exported constraints nor the harness below count it. The
data inputs keep the BUFx4. The parent gets the whole budget only if its
registers on these links are clocked at the tile's reference arrival, that is
with the tile's insertion delay balanced in its clock tree.

======  ======================  ======================
corner  ``clk`` arrival (ps)    ``hclk`` arrival (ps)
======  ======================  ======================
SS      807.8 to 918.3          266.8 to 309.7
TT      569.5 to 646.0          194.1 to 224.0
FF      433.0 to 493.3          151.9 to 175.1
======  ======================  ======================

The shift and off constraints use the functional mode's arrivals, since the tree
is the same. No model is written for them, so in those modes the parent has
budgets but no arcs. Statements on pins inside the tile, such as the off mode's
case analysis on the clamps and the partition clock gates, are left out of the
exported files, and each file's header counts them.

The tile's own timing credits every port path with the part of the clock tree that
its register shares with the reference register: up to 91.2 ps at SS, 66.3 ps at TT
and 51.2 ps at FF. A parent captures and launches in its own registers and gets no
such credit, so the hand-off check below times each port without it and fails on a
negative slack. The tile's parent ECO (:doc:`tile_backend`) swaps cells on the paths
that were under 10 ps at SS for their SLVT twins. On the released layout no port has
negative slack as a parent times it, in any mode or corner:

======  ==========================================  ==========================================
corner  least setup slack (ps), harness and flat    least hold slack (ps), harness and flat
======  ==========================================  ==========================================
SS      +10.3 (``nreq_valid``), +10.5               +38.2 (``fill_valid``), +39.7
        (``ray_data[48]``)
TT      +128.6 (``nreq_valid``), +131.8             +26.5 (``fill_data[335]``), +27.9
FF      +193.7 (``fill_data[517]``), +194.8         +8.6 (``fill_data[335]``), +10.0
======  ==========================================  ==========================================

The harness times the functional mode. In the off and shift modes, which have no
model, flat timing without the credit gives the same least slacks for the ports that
they time, except setup in shift mode, which has a 10 ns clock. These figures are
from ``make handoff-check`` on tile-route-13.

Resets and asynchronous pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``hresetn`` may be asserted at any time and are released through
synchronizers in the tile. The constraints bound each of their wires, and
``rt_pwr_good``'s, to one ``clk`` period from the pin and give them no hold or
removal check. ``rst_n`` also resets the primitive unit's state for this tile and
the L1's credits and owed fills (see `Resets`_), so the parent must drive all
three from the same reset. ``rt_pwr_en`` is a level and is bounded the same way.
These pins carry no budget in the comparison below. Their ``set_max_delay``
bounds in the exported SDC still count from the pin, so a path from ``rst_n`` to
a ready output reads more lenient there than in the tile's own timing.

Power-down and the ports while off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clearing the tile-on bit drains the tile: dispatch stops, and once every count of
rays in flight is zero, every register of the top's links is empty, no fill is
owed and every partition has read idle for 4 cycles, the sequencer closes the
clamps, stops the partition clocks, asserts their reset and lowers ``rt_pwr_en``.
It stays off until power-good has been seen low and 256 cycles have passed
(:doc:`top`, "Power sequencer", has the states and their timing).

While the partitions are off, VDD and the top stay up and the top serves AHB.
``ray_ready``, ``fill_ready`` and ``upd_ready`` are low, every partition output is
clamped to its idle value inside the top, and the top's output registers finish
the handshakes they hold, so ``res_valid``, ``leaf_valid`` and ``nreq_valid`` can
stay high until taken. No tile port floats or goes unknown. The regulator must
drop ``rt_pwr_good`` at least 4 ``clk`` cycles before VDD_RT leaves its range. If
power-good falls while the tile is on, the rays inside the partitions are lost.
Fills and updates still owed are then taken and dropped. ``fill_ready`` and
``upd_ready`` are not held low by the isolation meanwhile, and take them at the
rates of the throughput table (:doc:`top`, "Throughput"). Power-up waits until no
fill is owed, no leaf reference is owed an update, the leaf, node request, update,
fill and ray column registers are empty, and the half-tile and output registers of
leaf references and node requests are empty. A leaf reference of a dead partition
held at the pins is offered until it is taken, and power-up also waits for its
leaf-done update.

Bumps and supplies
~~~~~~~~~~~~~~~~~~

The bump map holds 112 pads of 16 um on a 50 um grid: a row of 8 VDD and 8 VSS
pads, alternating, along the middle of the south strip (y = 40 um), and 48 VDD_RT
and 48 VSS pads, alternating, over the partitions. Each pad lies over M9
straps of its own net, which are the supply pins of the abstract. VDD must stay
up whenever the cluster uses the tile's AHB port. VDD_RT is switched by the
package regulator on ``rt_pwr_en``. Both are 0.70 V nominal, so there are no
level shifters. The tile's static drop limit of 3% of 0.70 V (at 1.25 times peak
power) counts from the bumps inward, and the drop above the bumps is the parent's.

What the abstracts leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The models time the functional mode only, and the writer leaves out path
  exceptions with ``-through`` or ``-to`` (the ``rt_pwr_en`` bound and the
  ``clk`` to ``hclk`` crossing bounds).
- The common-path credit on output paths described above.
- A pin's load is one lumped capacitance. A driver reads slower into it than into
  a long routed net behind the pin, so the clock pins are left to the parent's
  tree, and every register-block input whose net ran over 10 um has a buffer at
  its pin (:doc:`tile_backend`, "Routing and finish"). Clock-domain inputs with a
  long net remain (``ray_data[42]``, 107 um to its first cell): the harness
  reads them up to 3.6 ps better in hold at SS than flat timing does.
- The LEF has no antenna data, so nets into the tile need their own antenna
  check at the parent.
- The GDS has no SRAM layout, and the models no power figures.

Checks of the abstracts
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` checks the package and fails on any mismatch, missing
file or line that it cannot read:

- Manifest: every file is present with the sha256 that the manifest gives.
- Pins: the abstract's signal pins against the final DEF and ``pin_order.txt``
  (name, direction, layer, shape, south edge, order), its supply pins against the
  DEF's, every bump pad over an M9 shape of its net, and obstructions on every
  layer that the tile wires.
- Harness: the abstract and each corner's model placed as one macro in a parent
  outline, with parent ports right under the tile's pins, timed with the
  exported functional SDC, against flat timing of the routed tile (its netlist
  and parasitics with the partition models, the tile's own SDC). Each port's
  setup and hold slack must agree within 5 ps, or 2% of the flat path's data
  arrival where that is larger. The flat slacks are read without common-path
  credit, which the parent cannot have. Clocks, resets and the regulator pins
  are left out.
- Parent's view: no port's setup or hold slack is negative, in the harness or in
  the flat timing without common-path credit, at SS, TT and FF. The off and
  shift modes are judged on the flat timing alone.

``make handoff-check-spoilt`` shows each check failing on spoilt copies: a
manifest with another hash for ``pin_order.txt``, the abstract with ``ray_valid``
moved 0.5 um east and with ``res_valid`` renamed, the SS model with the
clock-to-output delays of ``nreq_valid`` raised by 50 ps, a slack file with a
word for a number, ``res_valid`` at -1 ps of setup in both the harness and the flat
timing, and ``fill_ready`` at -1 ps in the off mode's flat timing.

Results in the clean rebuild of release 1.2 (tile-route-13 with part-finish-7,
``runs/release-1.2.rst``) are below. The manifest and pin checks passed (1,156
signal pins, 112 pads), and no port had negative slack in the parent's view in any
mode. The check printed the same tables as on the build in which tile-route-13 was
made, where ``make handoff-check-spoilt`` also ran and caught all seven spoilt
copies; the rebuild did not run it. The largest differences are those of release
1.0, since the parent ECO changed no path that sets one.

======  ===========  ====================  ====================  ======
corner  port checks  setup, largest        hold, largest         result
                     difference (ps)       difference (ps)
======  ===========  ====================  ====================  ======
SS      2,294        -5.9 (23.7 allowed)   +3.6 (21.9 allowed)   pass
TT      2,294        -4.5 (16.7 allowed)   -4.9 (14.1 allowed)   pass
FF      2,294        -3.8 (12.7 allowed)   -3.9 (10.9 allowed)   pass
======  ===========  ====================  ====================  ======

Before the two changes above, on tile-route-12e, ``upd_valid`` hold missed at TT
and FF (the harness read 14.8 and 11.4 ps less than flat timing, against 14.6 and
11.1 allowed): the harness's clock pin, driven by the budgets' BUFx4 into the
lumped pin load, arrived 13.6 ps later at TT than on the routed net. With the clock
pins as ideal edges, ``hwdata`` and ``scan_in[34]`` hold missed by up to 1.1 ps
over the 5 ps floor on tile-route-12f, for the same reason on their own long
nets, until the port ECO buffered them at their pins. The GDS is the tile flow's
merged stream, copied, and no DRC or LVS was run on the package itself. The
package has not been read by the cluster's own tools.

Tile back end
=============

The top (``rt_tile``) is taken from its placed database through the clock tree,
global and detailed routing and fill to a GDS in which the routed partition's
GDS stands in for each of the eight partition instances. The stages are plain
OpenROAD Tcl in ``flow/tile/`` (``cts.tcl``, ``route.tcl``, ``finish.tcl``,
with ``timing.tcl`` after each and the shared settings in ``backend.tcl``), and
``flow/tile/backend.mk`` holds the make targets. Each stage restarts only when
the content of its inputs changes, as in the partition's back end.

=====================  ======================================  ============================
target                 what it does                            output (under build/tile/)
=====================  ======================================  ============================
``tile-cts``           port buffers, clock trees, partition    ``4_cts.*``
                       branches, setup and hold repair
``tile-route``         global route, repair, detailed route    ``5_1_grt.*``,
                                                               ``5_2_grt_repair.*``,
                                                               ``5_route.*``
``tile-eco``           routing ECO on the router's violations  ``5_eco.*``
``tile-timing-eco``    timing ECO in three rounds on the       ``5_timing.*``
                       extracted route
``tile-port-eco``      a buffer at the pin of each register-   ``5_ports.*``
                       block input whose net runs far
``tile-parent-eco``    SLVT twins on the port paths that a     ``5_parent.*``
                       parent times short of setup
``tile-finish``        fillers, netlist, extraction, timing,   ``6_final.*`` (odb, def, v,
                       merged GDS and picture                  spef, gds, png)
=====================  ======================================  ============================

Corners and views
-----------------

Every stage loads SS and FF, each with the partition's timing model of that
corner from the routed partition (``build/part/views``). The models carry the
partition's own clock tree in their clock arcs (236 to 288 ps at SS, 135 to
159 ps at FF), so the top's tree can be balanced against the partitions'
registers and not only their clock pins. The partitions' abstract is the same
as the one that the floorplan and placement read.

What each mode times
--------------------

The layout stages read ``constraints/rt_tile/impl.sdc``. The sign-off command
times the top in three modes, ``func``, ``shift`` and ``off``, each from its own
file beside it. All four read ``interface.sdc`` for the derates, the drivers and
loads, the port budgets and the bounds on the crossings between ``clk`` and
``hclk`` and on the regulator pins.

.. list-table::
   :header-rows: 1
   :widths: 9 17 22 52

   * - mode
     - clocks
     - held by case analysis
     - what is timed
   * - ``func``
     - ``clk`` 909 ps, ``hclk`` 2,500 ps
     - ``scan_en`` and ``test_mode`` at 0
     - Every functional path: the top, the partitions through their timing
       models, and the paths between them through the clamps, which follow the
       sequencer's ``isolate_q`` flops. The resets into their synchronizers
       have a 909 ps bound and no hold check. The scan ports of the ``clk``
       chains get 11 periods.
   * - ``shift``
     - both at 10 ns
     - ``scan_en``, ``test_mode``, ``rst_n`` and ``hresetn`` at 1
     - Every path at 10 ns, the chains among them, with the clamps open and the
       partition clocks on. No reset path is timed.
   * - ``off``
     - as ``func``
     - as ``func``, ``clamp_enable`` at 1 on every clamp and every partition
       clock gate's enable at 0
     - The top that serves AHB with every partition isolated and stopped. Every
       clamp output is constant, so no partition output, scan outputs included,
       reaches a register or port of the top, and no partition register is
       clocked. The scan inputs, ``scan_out[32]`` and ``scan_out[33]`` get 11
       periods, and the clamps hold ``scan_out[0]`` to ``scan_out[31]`` at 0.
       The partitions' own reset state on the way up, with their clocks running
       behind closed clamps, is timed in ``func``.
   * - ``impl``
     - as ``func``
     - ``test_mode`` at 0
     - The functional and the shift paths of every scan flop at 909 ps, with
       ``scan_en`` and the scan ports of the ``clk`` chains at 11 periods. Read
       by synthesis, the layout stages and the placement report, and not a
       sign-off mode.

The multicycle paths on the scan ports carry their reasons in ``func.sdc`` and
``off.sdc``. Every scan input reaches exactly one SI pin of a scan flop, through
buffers only (we checked the netlists of run ``tile-route-4``), and with
``scan_en`` at 0 no flop takes SI. The case analysis alone does not remove
these paths, because each SI check of the ASAP7 scan flops has an unconditional
version besides the ones conditional on SE, and the partition's timing model
checks ``scan_in`` without a condition. At one period they would miss by 655 ps
(``scan_in``) and 897 ps (``scan_out``) at SS, in a timing session of our own on
run ``tile-route-4`` with the sign-off command's parasitics.

In ``off`` we hold the isolation at each clamp's own isolate input
(``gen_part*.u_clamp/_002_/A``, the inverter in front of the AND clamps, and
``gen_part*.u_clamp_idle/_1_/A``), not at ``u_power_seq.isolate_q``.
``isolate_q[0]`` also drives ``deliver``. Held there, it turns off the clock gates
of the dispatch, update and fill column registers, and the timer counts 3,456
endpoints behind them as unconstrained, the partitions' ray inputs among them.
The clamp cells' names come from synthesis, so a netlist that renames them fails
the sign-off command's sdc check (a name that matches nothing) rather than
losing the case analysis.

The partition clock gates are held off in ``off``
(``gen_part*.u_clock_gate.u_icg/ENA`` at 0), as the sequencer does before it
lowers ``rt_pwr_en``. The sign-off command sees each partition as its timing
model and accepts it: the constrained check passes (sign-off run
``h_offmode/s1``). The multicycle path on the partitions' ``rst_n`` is left out of
``off``, where it would match no path. The flat timing of both levels finds the
57,112 partition registers without a clock in this mode, as it should, and counts
those findings apart from the rest.

On the routed tile of run ``tile-route-4``, the sign-off command's timing
sessions of run ``h_offmode/s3`` give (slacks in ps, endpoints with a setup
check):

=====  ======  =====================  =====================  =========
mode   corner  setup                  hold                   endpoints
=====  ======  =====================  =====================  =========
func   SS      -86.3                  +23.5                  22,330
func   FF      +154.5                 +8.5                   22,330
shift  SS      +589.8                 +23.5                  21,020
shift  FF      +761.2                 +8.5                   21,020
=====  ======  =====================  =====================  =========

These sessions were run with the partitions still clocked in ``off``, and the
``off`` rows, which then matched ``func``, are left out; the sign-off run of this
pass times ``off`` as it is now (``runs/signoff-closure.rst``).

Clock tree
----------

A core register in the top talks to a partition register in one cycle each
way, so the top's registers must be clocked about as late as the partitions'
registers, that is one partition insertion delay (237 to 289 ps at SS, 135 to
161 ps at FF, from the models) after the partitions' clock pins. We build the
``clk`` tree in three parts and balance them by hand:

- The trunk. A BUFx16f root midway between the west and east columns drives
  four taps: the west and east partition branches (the clock gates of columns 0
  and 1, and of columns 2 and 3), the top's own clock gates, and the top's
  ungated registers. The root stands midway so that both partition branches see
  the same wire, since a wire's delay does not scale with the corner as a cell's
  does.
- The partition branches. Each partition clock gate (an ICGx4, since an ICGx1
  took 86 ps to drive the next buffer at SS) drives a BUFx16f at the strip's top
  right under the partition's clock pin, and that buffer drives the pin on M7 at
  0.16 um, five times the layer's width.
- The tree builder, told to build only the listed nets: the trunk and its taps,
  the net behind each of the top's 14 clock gates, and ``hclk``. It sees no
  partition pin, so it no longer pads the top's registers with chains of single
  buffers against the partitions' insertion delay, which gave one tree 20 cells
  deep and a 300 ps spread over the top's registers (run ``tile-cts-a``).

The tree builder balances each net alone, so the groups behind the trunk come
out at different times: each partition (its pin plus the model's insertion
delay), the registers behind each of the top's clock gates, and the top's
ungated registers. The stage then times the trunk on global routes and puts
BUFx4 cells in front of every group that is early, one at a time, until each
lies within 12 ps of the latest group at SS. It reports the partitions' distance
from the top's register mean at both corners, and in a normal run stops when
that exceeds 40 ps.

After the tree the constraints are read again with the tree built, so that the
port budgets count from the registers' mean arrival. Slew and load, setup at SS
with a 10 ps margin, and hold at both corners with a 5 ps margin and the HB
delay cells free are then repaired on global routes. Every tile port that
switches gets a BUFx4 at the port first, which later repairs keep.

Routing and finish
------------------

Signals route on M2 to M7 and clocks on M5 to M7; M8 and M9 carry the supplies
alone. Global routing stops the stage on overflow. Repair on the global routes
follows, and the detailed route starts only with the worst setup slack above
-200 ps and the worst hold slack above -5 ps at both corners. The estimates on
global routes read setup 58 to 150 ps worse than the extracted route
(``tile-route-5`` and ``-6``), and a slot clock gate's subtree 267 ps there
against 185 ps extracted (``tile-route-9``), so the setup floor allows for that
offset and the timing ECO closes what is left. A first full pass
(``FIRST_PASS=1``; the default is 0) goes on past a missed floor and past
routing violations, and says so in the log (``FIRST PASS, FLOOR MISSED``).

The detailed router leaves a few violations on a crowded strip. The ECO stage
(``make tile-eco``, ``flow/tile/eco.tcl``) takes the wires off every signal net
named in the violation report, routes those nets again from incremental global
routes, and repeats for up to three rounds.

The timing ECO stage (``make tile-timing-eco``, ``flow/tile/timing_eco.tcl``) then
works on the extracted wires in three rounds, each on the extraction of the one
before, with the constraints read again each time, since the port budgets count
from the register nearest the registers' mean clock arrival and the rounds move
the clocks (with the reference chosen once, the stage's own timing read -9.0 ps
where its last round had begun at +10.0 ps, ``tile-route-12d``). A round repairs slew and load with 20% of each limit in hand, setup with
SLVT offered (SLVT is barred from every earlier stage) aiming for 20 ps, and hold
with the HB delay cells free aiming for 10 ps; unchanged cells are locked while
the new and resized ones are legalized, and only the nets of changed cells are
routed again. Port nets keep their buffers. Slew and load are repaired with
``test_mode`` free of its case analysis, since a net held constant has no slew to
repair and the sign-off command still limits it (an INVx1 on the test-mode
inverter's 113 um net read 378 ps at SS there), and again after each round's hold
cells. Hold repair keeps the setup margin
as well, and where an endpoint still misses the setup margin its hold cells are
swapped for the next faster ones while its hold stays above the hold margin: the
hold cells that earlier stages put on the input ports' paths for FF had left
``fill_data[341]`` 13.0 ps short of setup at SS with 29.6 ps of hold in hand. The margins come from the sign-off
command's parasitics on ``tile-route-8``, which read up to 26 ps less setup at SS
(a hold cell left driving 12.8 fF) and up to 9.4 ps less hold at FF than ours.

Before the repairs, the first round works on the clock tree with what the
extracted route shows:

- Port registers. The sign-off command holds the registers on port paths (the
  first register behind each input and the last in front of each output) within
  5% of the period of their mean clock arrival. The extracted route clocks the
  808 port registers behind the input gates of the dispatch and the fill path
  earlier than the global routes of the tree stage did, and the arbiters' output
  registers on the register tap later: the sign-off run on ``tile-route-8`` read
  59.0 ps at SS, from -33 to +64 ps about the mean. While the spread at SS is
  over 38 ps on our extraction (which read 63.6 ps there), the earliest gated
  group of port registers gets one more BUFx4 in front of its gate.
- Clock gates whose enable misses setup. A column slot's gate takes its clock a
  subtree of about 200 to 250 ps ahead of its registers, and its enable comes
  through the dispatch's logic. Such a gate gets BUFx4 cells in front of its
  clock pin, as many as its enable needs and no more than the paths out of its
  registers can give, and in front of port registers only while their spread stays
  within the aim. The registers behind such a gate carry 30 ps of hold uncertainty
  in the stage's session instead of the constraints' 10 ps, because the derates on
  the longer clock branch read wider on the sign-off command's parasitics: into the
  column 0 ray slot, whose gate took five cells, ours read +11.7 ps of hold at SS
  and the command's -7.3 ps (``tile-route-12e``).

Tried in this pass and dropped: a tap of its own for the ungated port registers,
balanced like the other groups (``tile-route-9`` to ``-11``). It clocked the output
registers and the sources of the slot gates' enables late, and the output paths
and a slot gate's enable missed by 23 to 31 ps after the ECO. Evening the top's
groups at SS before balancing the top against the partitions left the gated
groups 21 to 53 ps early on the extracted route, and the fill inputs missed by
30 ps on hundreds of endpoints (``tile-route-10``).

The port ECO stage (``make tile-port-eco``, ``flow/tile/port_eco.tcl``) comes last
before the finish. The tree stage gives a port a buffer only where its net meets
something other than a buffer, so an input whose first cell is a repair buffer deep
in the strip keeps a long net at its pin. The parent's driver then sees that wire's
resistance on the routed tile, and one lumped capacitance in the tile's Liberty
model: the hand-off harness read ``hwdata`` and ``scan_in[34]`` up to 7.3 ps better
in hold than the flat timing did, over the 5 ps floor of the tolerance that the
``hclk`` ports get (``tile-route-12f``). The stage puts a BUFx4 at the pin of each
register-block input (the AHB-Lite inputs and the ``hclk`` scan input) whose farthest
sink lies over 10 um away, 29 of 49 on ``tile-route-12g``, legalizes them with every
other cell locked and routes their nets again. Those inputs have over 700 ps of setup
in hand at SS. The clock-domain inputs are left as they are: their tolerance counts
2% of an arrival that includes the tile's insertion delay, the harness agrees with
them, and some are short of setup at SS.

The parent ECO stage (``make tile-parent-eco``, ``flow/tile/parent_eco.tcl``)
follows it. The port budgets count from one register inside the tile, so the tile's
own timing credits a port path with the part of the clock tree that its register
shares with that reference, up to 75 ps at SS on the outputs. A parent captures and
launches in its own registers and gets no such credit, so it sees each port's slack
without it (:doc:`integration`, "Port budgets"). On ``tile-route-12g`` that left
``nreq_valid`` at +3.6 ps of setup at SS in flat timing and -0.1 ps in the hand-off
harness, and ``fill_ready`` at +7.0 and +2.5 ps. The stage times the functional
constraints without common-path credit at SS and, for each port under 10 ps, swaps
the cells on its worst path for their SLVT twins, one at a time from the end of the
path. A swap stays only if the port gains and no endpoint behind the cell drops below
the timing ECO's hold margin of 10 ps at FF, or below its own hold where that was
already less. A twin has the same footprint and pins, so no cell moves and no net is
routed again. The swaps are listed in ``5_parent.log``.

Finish fills the rows with RVT and
LVT fillers, checks that every supply pin is on a net and that VDD, VDD_RT and
VSS are each in one piece, and writes the final database before the timing
session extracts it.

The GDS is streamed from the final DEF by KLayout (``flow/tile/stream.py``) with
the kit's cell layouts, and the partition's GDS (``build/part/6_final.gds``) is
merged in under its own cell name. The partition's via cells are renamed with
the partition's name in front, since the top's generated vias can carry the
same names with other shapes. The SRAMs inside the partition stay empty cells,
which sign-off takes as black boxes.

Results
-------

Run ``tile-route-13`` is the released layout: ``tile-route-12g`` with the two cells
of the parent ECO swapped, which changes no figure of this table. The clean rebuild
of release 1.2 repeats it bit for bit (``runs/release-1.2.rst``). The runs before it
are recorded in ``runs/tile-route.rst``, ``runs/closure-timing.rst``,
``runs/closure-second-pass.rst`` and ``runs/parent-view.rst``. Our column is the
layout tool's extraction after each stage; the sign-off column is the command's
whole run ``rt_tile`` of that rebuild (SIGNOFF PASS, 29 passed). Slacks are in ps.

========================================  ============  ==============  ==============
figure                                    target        tile-route-13   sign-off
========================================  ============  ==============  ==============
setup WNS, SS                             0             +6.1            +7.5
hold WNS, FF                              0             +9.7            +2.1
hold WNS, SS                              0             +24.3           +26.9
port skew, SS (FF)                        45.5 at most  27.4            23.6 (39.4)
global route overflow                     0             0
violations after detailed routing                       32
violations after the routing ECO,         0             0               0
timing ECO rounds and port ECO
DRC violations                            0                             0
static drop, VDD, VDD_RT, VSS             1.9% at most                  0.711%, 1.104%,
                                                                        1.152%
power at peak load                                                      280.4 mW
cells, synthesized                        45,000 at     15,288          15,288
                                          most
cells, routed (taps in)                                 55,331
die area                                  312,000 um2   305,350 um2     305,350 um2
                                          at most
signal wire length                                                      2,021,056 um
========================================  ============  ==============  ==============

The power and the drop come from the workload window at peak load, with 3.984
node tests and 0.280 fills a cycle (``runs/peak-load.rst``).

The worst setup path at SS runs from the dispatch's input register into the
column 3 ray slot, whose clock gate took delay cells in the timing ECO; the worst
hold path at FF runs from the update router's column 2 slot into ``u_part_6``'s
``upd_data`` pin (``runs/release-1.0-paths.txt``). Our extraction reads the worst
hold at FF 7.6 ps better than the command's; the timing ECO keeps 10 ps of hold
margin, and 30 ps behind a gate that took delay cells, for such differences. The top is far over its planned cell count, mostly hold and repair
buffers on the column data; ``runs/tile-cells.rst`` accounts for it by class.

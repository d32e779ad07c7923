Own sign-off checks
===================

The sign-off command judges most of what the tile must meet. A few targets of the
requirements ("Verification and sign-off") and of the architecture ("Power intent,
scan and clock gating", "Floorplan", "Budgets") are outside what it measures, and
these checks cover them: a scan shift through every chain, a run from all-X in which
no control output stays unknown after reset, the off/on run on the final netlists,
flat timing across both levels, the utilization, channel, pin order, SLVT and
IR-split targets, and one DRC rule over the whole merged tile.

The two simulations run on the final netlist of each level, in the four-state
simulator, with the kit's cell models and without their timing. The tile's
netlist is read with the partition's final netlist under each ``u_part_k``. The
commands are in ``checks.mk``, and the simulator's command line is in ``tools/``.

================  ============================================================
target            what it runs
================  ============================================================
``scan-sim``      chain trace and scan shift, partition and tile
``xcheck``        reset from all-X, partition and tile
``targets``       ``flow/check_targets.py``
``offon``         the testbench's off/on run on the final netlists
``flat-timing``   ``flow/flat_timing.tcl`` on the tile, every mode and corner
``isolation``     ``flow/check_isolation.py`` on the tile's netlist and DEF
``m4-tips``       ``flow/tile/check_m4_tips.py`` on the merged tile GDS
``own-checks``    all seven
``*-spoilt``      each check on a spoilt copy of its input, which must fail
``bench-faults``  the testbench on two copies of the RTL with a one-line fault
                  each, which it must catch
================  ============================================================

Each simulation target takes one level too (``scan-sim-rt_part``,
``xcheck-rt_tile``). ``flat-timing-rt_part`` times the partition alone with the same
script, and ``flat-timing-estimate`` times the unrouted top with stand-in parasitics.
Output goes to ``build/checks/``.

Cell models
-----------

The platform ships RVT models only. ``tests/gatelevel/cell_models.py`` writes one
file of models at run time into ``build/checks/``, with an LVT and an SLVT copy of
every cell under its own name. Every flop output gets a 20 ps delay. Without it, a
zero-delay clock tree of uneven depth lets a flop see its neighbour's new value in
the same edge, which would shift two places at once. Clock gates and the clock tree
keep zero delay.

Scan shift
----------

``tests/scan/chains.py`` traces every chain in the netlist. It starts at
``scan_in[k]`` and follows buffers, inverters, the SI and QN pins of each scan
flop and, in the tile, the partition's own chains and the clamp gate after each
partition's scan output, until it reaches a scan output. A chain that forks, stops,
reaches a flop twice or leaves by another index fails, as does any scan flop on no
chain. The flop count of each chain at its own level must equal the stitching report
in the placement log (``scan_stitch: chain N on CLOCK, M flops``). Every ASAP7 scan
flop has only QN, so a chain inverts once a flop, and the trace counts those and any
inverter on the way.

The testbench ``tests/scan/scan_tb.sv`` holds ``scan_en`` (and ``test_mode`` in the
tile) high, runs every clock at 10 ns, and shifts a different pseudo-random stream
into every chain at once. Each scan output must stay unknown for exactly the chain's
length minus one edges, because the chain starts from X, and then give the stream
back, inverted when the chain's inversion count is odd, for 128 bits. In the tile,
``rt_pwr_en`` must also be high at every edge of the shift, since test mode holds
the regulator on whatever the chains put into the sequencer (design review R7).
This stands in for the scan-shift step of the bench's ``power_faults`` run on the
final tile netlist, which the sign-off command simulates with RTL partitions
(``signoff/pending``). On the routed tile of ``tile-route-9`` the enable was high at
all 3,311 edges; with test mode cut from its gate (``tests/gatelevel/spoil.py ...
test-low rt_pwr_en``) it was low at 1,967 of them and the check failed.

Results, as run on the routed partition and the routed tile of run
``tile-route-4``:

=====================  ======  =====================  ==========  ============
level                  chains  flops a chain          inverting   result
=====================  ======  =====================  ==========  ============
``rt_part``            4       1782, 1783, 1782,      1 and 3     pass
                               1783
``rt_tile``            35      0 to 31 as above,      odd         pass
                               32: 3183, 33: 3184,    lengths
                               34 (``hclk``): 355
=====================  ======  =====================  ==========  ============

All 63,762 scan flops of the tile are on a chain. The tile run takes about five
seconds of simulation.

Reset from all-X
----------------

``tests/gatelevel/bench.py`` writes the level's ports, its instance and the tasks
that drive them from the netlist, and ``tests/xcheck/xcheck_tb.sv`` runs it. Every
flop and SRAM starts unknown. Both resets are asserted from time zero with the
clocks running (``clk`` at 0.909 ns, ``hclk`` at 2.5 ns), ``rst_n`` is released
after 32 cycles and ``hresetn`` on the next falling ``hclk``. Valid inputs stay low
and ready inputs high, the bus is idle, and every data input takes a new random
value each cycle. At the tile, the testbench writes CTRL with 0x0000ff02 (tile on,
every partition enabled) 100 cycles after reset, a regulator model raises
``rt_pwr_good`` 20 ns after ``rt_pwr_en``, and STATUS is read at the end. It must
show power state 3 (on), with every bit known.

Every single-bit output is a control output, and each must be known at every
falling ``clk`` edge for 1,000 cycles after ``rst_n`` is released.

===========  =====================================================  ==========
level        control outputs                                        result
===========  =====================================================  ==========
``rt_part``  ``ev_fill_drop``, ``ev_miss``, ``ev_node_test``,       pass
             ``ev_upd_drop``, ``fill_ready``, ``idle``,
             ``leaf_valid``, ``nreq_valid``, ``ray_ready``,
             ``res_valid``, ``upd_ready``
``rt_tile``  ``fill_ready``, ``hreadyout``, ``hresp``,              pass
             ``leaf_valid``, ``nreq_valid``, ``ray_ready``,
             ``res_valid``, ``rt_pwr_en``, ``upd_ready``
===========  =====================================================  ==========

In the tile run ``rt_pwr_en`` rose 264 ns into the run and STATUS read 0x0000ff0b
(on, every partition idle). No rays were offered, so the run says nothing about
unknowns that only traffic could show.

Off/on run
----------

The specification asks for one off/on cycle inside a 5,000-cycle run of the
workload on the final netlists, with no unknown past a clamp and no ray lost or
duplicated. ``make -f checks.mk offon`` runs the testbench's own ``offon`` run
(``tb/``) on the tile's netlist with the partition's final netlist under each
``u_part_k``, in four states from all-X, with the kit's cell models and the SRAM
models of ``sim/models``. The run dispatches 600 rays of the workload case, asks
for tile-off over the bus after 1,500 cycles, waits for power state off, and turns
the tile on again 300 cycles later. The bench's scoreboard wants exactly one correct
result for every ray, and its counters and status must agree with the bench at the
end.

A netlist has no supplies, so we model VDD_RT in ``tests/offon``:

- ``offon_watch.sv`` is bound into ``rt_tile``. It takes VDD_RT as down from time
  zero, and again from each fall of ``rt_pwr_en`` until power-good has risen. That
  is the widest window that the regulator allows.
- ``power_model.py`` writes a module from the partition's netlist that is bound
  into every ``rt_part``. While VDD_RT is down, every partition output is forced
  unknown, so each clamp sees X at its input. At power-up, every SRAM word and read
  register is made unknown, and for the partition's first two clock edges every
  flop's D is forced unknown and every clock gate's enable high. Every flop
  therefore starts unknown, and only the partition's reset can make it known again.

We first made the flops unknown through each cell model's notifier, which the kit's
flop primitive turns into X. The simulator then ran at about two cycles a second
instead of several hundred, because it slows down once a testbench writes into a
cell model, so the model works on the cells' pins instead.

The watch checks every falling ``clk`` edge from four cycles after ``rst_n`` rises:
``ray_ready``, ``res_valid``, ``leaf_valid``, ``upd_ready``, ``nreq_valid``,
``fill_ready`` and ``rt_pwr_en`` must be known, and ``res_data``, ``leaf_data`` and
``nreq_data`` too while their valid is high. ``hreadyout`` and ``hresp`` are checked
on ``hclk`` alike. It also fails a run shorter than 5,000 cycles, a run without a
power-down and two power-ups, a run in which the clamps never saw an unknown input,
and one in which fewer than 90% of the flop outputs were unknown after power-up.

The run below used the routed top's netlist ``build/tile/6_final.v`` (run
``tile-route-13``) and the partition's ``build/part/6_final.v`` (run
``part-finish-7``) of the clean rebuild of release 1.2, within its ``make
signoff``, with the workload case that keeps the caches missing
(``runs/peak-load.rst``):

====================================  ============================================
item                                  as run
====================================  ============================================
run length                            5,955 cycles
VDD_RT down (``rt_pwr_en`` falls)     cycle 3,851
VDD_RT up again                       cycle 4,612
cycles with X at the clamp inputs     1,208
flop outputs unknown after power-up   114,080 of 114,080 (7,130 flops, 8
                                      partitions, two power-ups)
rays, results                         600 taken, 600 results, none lost
leaf references, node requests        1,653 and 1,088
unknown outputs                       none
verdict                               ``BENCH PASS``, ``OFFON PASS``
wall time                             8.8 s on three threads
====================================  ============================================

Flat timing
-----------

The sign-off command times each level alone, with the partition as a Liberty model
in the top. ``flow/flat_timing.tcl`` times the tile flat instead, with every
partition as its netlist and its own parasitics, so that a path across the
boundary is timed from register to register on both levels' wires and clock trees.
It runs in the router's timer, one session for each mode (``func``, ``shift``,
``off``) and corner (SS, TT, FF), since several corners in one session mix their clock
latencies. Each session reads:

- the ASAP7 Liberty of that corner for RVT, LVT and SLVT cells, and the SRAM views
  of ``build/flow/lib``, which have one typical corner and are read in every session;
- the partition's final netlist and the top's netlist, linked as ``rt_tile``;
- the top's SPEF, and the partition's SPEF once for each ``u_part_k`` under that
  instance (``read_spef -path``);
- the tile's SDC of the mode, with propagated clocks. The script then sets the
  partition's 10% derate on the SRAM views each way, which the top's SDC lacks.

It writes the worst setup and hold slack with their totals, the ten worst paths of
each path group, the ten worst paths through partition pins, and the annotation and
constraint reports to ``build/checks/flat/rt_tile/MODE_CORNER_*.rpt``. A session
fails on:

- a missing netlist, SDC or Liberty file (the session stops there);
- a missing SPEF (the session goes on with those wires unannotated, so the rest
  can still be read);
- a driver with a load and without parasitics, or with only part of them. Open
  outputs (unused SRAM bits, the spare carry of an adder) get no wire from
  extraction, and tie cells carry no timing, so these two are only counted;
- a cell that no Liberty file holds, which would otherwise link as an empty box;
- any warning or error in the session's log, such as a line that the SPEF reader
  cannot parse or an SDC object that matches nothing;
- anything that ``check_setup`` reports, such as an unconstrained endpoint, except
  an input that drives nothing (``htrans[0]``, which an AHB-Lite subordinate may
  ignore);
- negative setup or hold slack.

When both SPEFs are read, the timer joins the top's wire and the partition's at the
partition pin. Without the top's SPEF, it warns that it left the partition's ports
out and that the loads of the 1,027 port nets are not joined to their drivers, and
the session fails.

The port budgets count from the register nearest the registers' mean clock arrival
(``at_mean_arrival``, from the file of the sign-off command that the SDC sources). At the top that mean covers
the top's own registers, the partitions being models there. In a flat session the
procedure would take the partitions' 57,000 registers into it as well, and on
``tile-route-12e`` the ports in ``func`` at SS then read 12.1 ps short against
+13.7 ps on the top's own timing. So in a flat session of the tile, once the SDC
has sourced that file, ``flow/flat_timing.tcl`` puts in its place an
``at_mean_arrival`` that chooses among the top's registers alone, in the same way,
and prints the register it chose; the session fails if the SDC sourced no such
procedure. In ``off`` the isolation and the stopped partition clocks come ahead of the
port budgets in the SDC, since otherwise the procedure had chosen a partition register
whose clock the case analysis then stopped (-817 ps against an ideal clock on
``tile-route-8``).

We checked the script on the partition alone (``flat-timing-rt_part``) against the
sign-off command's run ``rt_part_full`` on the same database. The script reads the
flow's SPEF and the sign-off command extracts its own, which explains the few
picoseconds at SS:

============  =================  ==================  =================
mode, corner  setup (ps)         hold (ps)           sign-off, setup
                                                     and hold (ps)
============  =================  ==================  =================
func, SS      +11.6              +19.5               +16.5, +16.7
func, FF      +250.1             +7.1                +250.3, +6.6
shift, SS     +9,102.6           +19.5               +9,107.5, +16.7
shift, FF     +9,341.1           +7.1                +9,341.3, +6.6
============  =================  ==================  =================

The ``off`` mode gives the ``func`` figures at both levels. A partition session
takes about two seconds, and a tile session 15 to 18 seconds and 2 GB.

On the released top (run ``tile-route-13``) and partition (``part-finish-7``), in
the clean rebuild of release 1.2, ``make -f checks.mk flat-timing`` gives (all nine
sessions within ``make signoff``, ``runs/release-1.2.rst``):

============  ============  ===========  =============================================
mode, corner  setup (ps)    hold (ps)    verdict
============  ============  ===========  =============================================
func, SS      +4.7          +24.3        pass
func, TT      +133.7        +19.3        pass
func, FF      +193.2        +8.3         pass
shift, SS     +557.8        +24.3        pass
shift, TT     +681.0        +19.3        pass
shift, FF     +742.1        +8.3         pass
off, SS       +4.7          +24.3        pass
off, TT       +133.7        +19.3        pass
off, FF       +193.2        +8.3         pass
============  ============  ===========  =============================================

The ``off`` mode gives the same worst figures as ``func``; which paths set them in
each mode was not compared. The figures equal those of releases 1.0 and 1.1: the
parent ECO's two cells lie on port paths, not on the worst ones.

On the first routed top (run ``tile-route-4``) the check had failed setup at SS in
``func`` and ``off`` by 93.7 ps (TNS -8,273 ps), the top's own misses, which its
sign-off run showed too. The first run of the script on that database found the
reset synchronizers' removal checks in ``shift`` failing by 95 ps, a mode that the
flow never times; ``shift`` now holds both resets released by case analysis.

``flat-timing-estimate`` writes stand-in parasitics from a global route of the
top's newest database (``flow/tile/estimated_spef.tcl``) for a top that is not yet
routed. Its figures are estimates and never a pass of the check.

Targets
-------

``flow/check_targets.py`` reads the built databases and reports:

- SLVT cells as a share of all standard cells at each level (taps and fillers
  left out), at most 35%. It counts the newest DEF of each level.
- The partition's utilization at the floorplan, 53% within one point, from the
  floorplan check's own output.
- The tile's seven channels, at most 12 um each, and the south-edge pin order, from
  the tile check's own output. Other failures of that check are listed as notes.
- The static IR drop on each rail, from the newest sign-off report of each level
  that ran its ir check (``build/signoff/rt_part*`` and ``rt_tile*``): the
  partition's share at most 0.5%, the top's at most 1.9%, and their sum at most
  2.4%. VDD has only the top's share. A missing report, rail or figure fails.

=============================  ================================  ==========
target                         as run                            result
=============================  ================================  ==========
SLVT share, partition          0 of 48,584 cells (LVT 16,855)    pass
SLVT share, top                0 of 35,451 cells (LVT 3,365)     pass
partition utilization          53.0%                             pass
channels                       11.988 um between columns,        pass
                               11.520 um between the rows
pin order                      1,156 pins, west to east in       pass
                               the recorded order
IR drop split                  no report with the ir check at    fail
                               either level
=============================  ================================  ==========

The IR split fails until a full sign-off run of each level has written its report.
The partition's full run passed its ir check while these checks ran, but had not
written its report yet, and the top has no routed database.

Isolation
---------

``flow/check_isolation.py`` holds the final tile to the isolation strategies of
the power intent (``constraints/rt_tile.upf``). It reads the tile's netlist and
DEF, the partition's abstract for the direction of its pins, and the platform's
cell LEFs. For each output of each ``u_part_k`` (137 a partition) it requires
that:

- exactly one strategy of the UPF covers the output, which gives its clamp value
  (1 for ``idle``, 0 for the others);
- every load of the output's net is a two-input gate of that partition's own
  clamp (``gen_part[k].u_clamp`` or ``gen_part[k].u_clamp_idle``), so no buffer,
  register, port or other partition sees the output before its clamp does;
- the gate's other input is driven through simple gates from
  ``u_power_seq.isolate_q[k]`` and ``test_mode`` alone;
- with ``isolate_q[k]`` at 1 and ``test_mode`` at 0 the gate gives the clamp
  value whatever the partition drives, and with ``isolate_q[k]`` at 0 it passes
  the partition's value.

In the DEF, each of these nets must connect the same pins as in the netlist. Every
clamp gate and every cell on a clamp's isolation input must be placed, its supply
pins must be on VDD and VSS (the strategies' isolation supplies) under the DEF's
supply connections, and its VDD pin must lie on a VDD followpin rail of its row.
An input that is missing or cannot be read fails the check.

The partitions' scan outputs are checked like any other output. Each passes an
AND clamp to 0, which ``test_mode`` holds open, so chains 0 to 31 shift through
the clamps (the chain trace follows them there) and read 0 while their partition
is isolated.

``make -f checks.mk isolation`` on the routed tile of run ``tile-route-4``, with
``ISOLATION_NETLIST``, ``ISOLATION_DEF`` and ``ISOLATION_PART_LEF`` set to its
files, takes about 7 seconds:

==========================================  ==========================  ======
item                                        as run                      result
==========================================  ==========================  ======
outputs reaching only their own clamp       1,096 of 1,096 (8 x 137)    pass
clamp value while isolated, pass when not   1,088 to 0, 8 (``idle``)    pass
                                            to 1
isolation inputs                            from ``isolate_q[k]`` and   pass
                                            ``test_mode``, 77 cells
DEF nets of the outputs                     same pins as the netlist    pass
cells on VDD and VSS, VDD pin on a VDD      1,173 (1,096 clamp gates,   pass
rail                                        77 on isolation inputs)
==========================================  ==========================  ======

``make -f checks.mk isolation-spoilt`` writes three faulty copies around the
clamp gate on ``u_part_0``'s ``nreq_valid`` and requires the check to fail on
each for its own reason:

=============================================  ===================================
spoilt copy                                    caught by
=============================================  ===================================
netlist with the gate taken out, its output    ``nreq_valid`` reaches two AND2
nets driven from the partition's output        gates before a clamp, and the DEF
                                               no longer agrees
netlist with the gate's isolation input tied   the isolation input is driven from
to 1 (``tests/offon/open_clamp.py``)           a constant
DEF with the gate flipped in its row (N to     its VDD pin sits on the VSS rail
FS)
=============================================  ===================================

The check follows the RTL's names for the clamps and the isolation flops, so a
clamp that synthesis moved out of ``gen_part[k].u_clamp`` would fail as a load
before the clamp. It judges the structure and the rails in the DEF, not the
order of the power-down sequence, which the off/on run covers, and not the
merged GDS.

Seen to fail
------------

Each ``*-spoilt`` target builds a faulty copy of the input and requires the check
to fail on it:

=============================================  ===============================
spoilt copy                                    caught by
=============================================  ===============================
partition, one flop's SI tied low              trace: chain 2 stops after
                                               ``u_box_tester.boxes_q[249]``
partition, the same flop's SE tied low         simulation: chain 2, 63 of 128
                                               bits wrong, output known 844
                                               edges early
partition, chain 0 given one flop too many     simulation: chain 0, 60 bits
                                               wrong, known 1 edge early
partition, ``idle_q`` fed from its own output  simulation: ``idle`` unknown in
(no reset reaches it)                          all 1,000 cycles
partition DEF with every RVT cell made SLVT    targets: SLVT 65.3%
``tests/cases/ir_over``: reports with          targets: VSS 0.49 + 1.95 =
0.49% (partition) and 1.95% (top) on VSS       2.44%
tile, the clamp gate on ``u_part_0``'s         off/on run: ``nreq_valid``
``nreq_valid`` held open                       unknown from cycle 29, while
                                               the partitions are still down
tile without the top's SPEF                    flat timing: SPEF missing,
                                               42,593 loaded drivers without
                                               parasitics
partition SPEF without its first net           flat timing: one loaded driver
                                               without parasitics
partition SPEF with a line that is not SPEF    flat timing: the reader stops
                                               with a syntax error
partition netlist with one cell renamed to     flat timing: the link fails
``BUFx2_ASAP7_75t_Q``, which no Liberty holds
partition SDC with ``clk`` at 850 ps           flat timing: setup -47.4 ps
partition SDC without the output delays of     flat timing: 10 findings of
``idle`` and ``ev_*``                          ``check_setup``
=============================================  ===============================

Since the two shares' limits add up to exactly 2.4%, the sum can only fail when a
share does. The reports in ``tests/cases/ir_over`` hold only the fields that the
script reads, in the sign-off command's format. No real report with IR figures has
been read yet.

The flat timing copies are timed as the partition alone in ``func`` at SS, apart
from the tile without its SPEF.

M4 tips in the merged tile
--------------------------

The sign-off DRC of the tile draws a fifth of its 10 um windows. It sees the
partition's metal without the SRAMs' pins, which the partition's own run draws and
judges. ``flow/tile/check_m4_tips.py`` holds one rule over the whole merged GDS:
M4 shapes that face each other along a track must be 40 nm apart (M4.S.2). It
names each pair by where it lies (in which partition and at which SRAM's pin
edge, between a top wire and a partition, or among the top's wires), and it checks
that every partition, as placed, puts its M3 to M7 tracks on the top's. ``make -f
checks.mk m4-tips`` runs it on the final GDS and DEFs, and ``make signoff`` runs it
with the other own checks.

It takes about 45 seconds and fails on any pair, on any origin off the tracks, and
when the GDS, the DEFs or the partition's instances cannot be read.
``m4-tips-spoilt`` runs it on two spoilt copies of the merged GDS, written by
``flow/tile/spoil_m4_tips.py``: one with a 0.2 um M4 stub 30 nm past the end of a
top wire, which it reports as one pair, and one with a partition moved 12 nm
north, which it reports as off the M4 and M6 tracks and at no place of the DEF.
Both fail on the final layouts that the check itself passes (0 pairs, every
partition on the tracks, ``runs/check-scope.rst``'s build). Earlier, on the GDS of
run ``tile-route-4`` it fails with 320 pairs, 40 in each partition, all at the pin
edges of the data SRAM ``g_data[0]`` and the tag SRAM (``runs/tile-drc-m4.rst``).
It passes on the same GDS with the partition's vias at those edges taken out, and
fails again when ``u_part_3`` is moved up by 12 nm.

Not covered
-----------

- The scan shift, the reset from all-X and the off/on run were last run on the
  released tile and partition, in the clean rebuild of release 1.2 (the layouts
  of ``tile-route-13`` and ``part-finish-7`` built again); all three pass. The tile's chains 32 and 33 hold 3,183 and 3,184
  flops, with the column enable copies.
- The simulations have no cell delays, so they show logic and connectivity, not
  shift timing, which the sign-off command times in its shift mode.
- The reset run is idle. Unknowns that appear with traffic and across the
  power-down sequence are covered by the off/on run, which has one off/on cycle.
  Off requests at other points of the traffic are only in the RTL testbench.
- The off/on run models the loss of VDD_RT, not the ramp of the supply, and its
  supply window is set by ``rt_pwr_en`` and power-good, not by the regulator's own
  timing.
- Flat timing of the release: see the table above and ``runs/release-1.0.rst``.
- The M4 tip check is not run by make; on the release's merged GDS it passes
  (0 pairs, every partition on the top's tracks).

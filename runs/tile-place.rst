Top placement
=============

Runs of the top's flow through global placement, all on one synthesis of
the partition (placed, WNS +40.5 ps) and the top RTL of the day, with timing
taken at placement in a fresh session (ideal clocks, placement parasitics, 5%
derates, 30 ps setup uncertainty). The target is a setup WNS no worse than
-45 ps and at most 30,000 placed cells in the top, taps aside. Cells in
``runs.csv`` count every instance (4,966 taps and the eight partitions in).

=============  ========  ==========  ===========  =======  ======================
run            WNS ps    TNS ps      cells, taps  repair   change
                                     aside        buffers
=============  ========  ==========  ===========  =======  ======================
tile-place-2   -1,004.4  -75,449     33,648       17,075   first flow, new RTL
tile-place-3   -657.7    -110,882    37,818       19,312   constraints, clamps,
                                                           clock pin, fences
tile-place-4   -766.3    -364,747    38,051       8,897    no noise cures
                                                           (12,700 inverters)
tile-place-5   -450.3    -55,030     36,613       18,070   no fences
tile-place-6   -367.1    -52,622     37,631       19,128   clamp fences only
tile-place-7   -411.7    -6,423      39,626       20,950   column registers and
                                                           handshakes, fences
tile-place-8   -231.9    -921        36,359       17,694   no repair inside
                                                           global placement
tile-place-9   -273.0    -8,344      36,144       17,467   column cones fenced
tile-place-10  -418.1    -3,721      36,079       17,382   wire length limit
tile-place-11  -58.5     -153        35,641       20,402   half-tile registers,
                                                           event sums, column
                                                           copies without reset,
                                                           complement registers
tile-place-12  -367.2    -2,407      35,746       20,344   own synchronizer for
                                                           ``nreq_valid``, core
                                                           reset fenced at pin
tile-place-13  -18.5     -33         35,451       20,258   result takes and
                                                           enables registered,
                                                           all rst_n
                                                           synchronizers at pin
tile-place-14  -25.8     -40         35,308       20,104   wire length limit
                                                           180 um (not kept)
tile-place-15  -8.7      -9          37,134       17,610   column registers
                                                           holding true data
                                                           (not kept)
=============  ========  ==========  ===========  =======  ======================

tile-place-2. The flow of tile-place-1 (see the floorplan document) on the
current RTL and partition: tile 787.500 x 387.720 um, 1,156 pins 0.675 um
apart. The worst paths ran from far-row partition outputs into clamps that
synthesis had merged into the column logic and the placer had put far away::

    u_part_7/leaf_valid (rt_part)      98.8 fF   838 ps slew   456.9
    _27495_/Y (AO332x2_ASAP7_75t_L)                           1242.1   1699.0
    ...                                                  -1004.4 slack (VIOLATED)

Scan outputs of the partitions missed by up to 832 ps against their 400 ps
port budgets, ``cache_inv`` and ``root_line`` by up to 369 ps, and
``check_setup`` listed ``rst_n``, ``hresetn`` and ``rt_pwr_good`` without an
input delay and ``rt_pwr_en`` without an output delay. During timing-driven
placement the placer reported a worst slack of -6.25 ns, at the enable of a
partition's clock gate: the partition's timing model carried its whole
unbuffered clock net (1,627 fF) on its ``clk`` pin, and the placer timed the
gate's enable for a tree that would have to drive it.

tile-place-3. We changed five things at once:

- Constraints. ``scan_en`` (implementation view) and the scan ports of the
  ``clk`` chains (func, off and the implementation view) get 11 core periods,
  the 10 ns that they have in the shift mode, with their hold check kept at
  the launch edge. The resets and the regulator pins get a zero port delay on
  their clock next to their ``set_max_delay`` bound.
- Synthesis keeps ``rt_clamp`` and ``rt_reset_sync`` as modules, so each clamp
  bit is one AND2 (OR2 for ``idle``) and the raw reset reaches only the
  synchronizers.
- The partition's timing views show a BUFx12f at ``clk`` (2.2 fF) in place of
  the unbuffered net; the arcs are unchanged (``scan_en`` setup 405.4 ps before
  and after).
- Each column's registers were fenced in a 27 um band under the column, and
  each partition's clamps and clock gate in a 5.4 um band above it.

``check_setup`` is clean, no scan path fails, and the -6.25 ns is gone from
timing-driven placement. The worst paths now cross the tile between the
fenced column registers and the logic that serves all columns, for example
``u_nreq_arbiter.gen_column[0].u_merge.data_q[24]`` to ``out_data_q[24]``
(-657.7 ps), and the dispatch's column valid bits through the central choice
and back (-500.5 ps).

tile-place-4. The layout tool buffers nets into and over hardened blocks
against switching neighbours, which no sign-off limit asks for. With that off
(a setting of the tool, ``tools/README.rst``) repair used 12,700 inverters in
place of the buffers, the count did not fall, and WNS went to -766.3 ps,
because the sharper edges had been helping the far-row wires. We put the
setting back.

tile-place-5. Without the fences WNS was -450.3 ps and TNS -55,030 ps, against
-657.7 and -110,882 with them, so the column fences cost more on the paths
through the shared logic than they saved on the column stages. The clamps,
left free, were on average 130 um from their partition pins and up to 489 um.

tile-place-6. Only the clamps and clock gates are fenced, in the 5.4 um band
under their column. WNS is -367.1 ps and TNS -52,622 ps. The worst paths now
start at a partition's ready output and end in logic that serves all
partitions in the same cycle::

    u_part_0/ray_ready (rt_part)                   26.1 fF   318.3
    gen_part[0].u_clamp/_138_/Y (AND2x2)                     122.7    441.1
    ... 50 fF of wire to the dispatch's choice ...
    u_dispatch.gen_count[0].count_q[5]/D                             -367.1

    u_part_7 (upd_ready) to u_update_router.gen_column[3].data_q[20]  -322.0

These are RTL paths: the partition output goes through its clamp straight
into the dispatch's choice over all eight partitions and its per-partition
counts, and into the update router's shared state, across up to 600 um. The
flow document's output budget for the top (400 ps) allows only the clamp, one
level of column arbitration and a register. Of the 35 partition inputs that fail (worst
-159.5 ps), 32 are ``root_line`` and ``cache_inv``, which still come from one
register or gate for all eight partitions; each column needs its own register
below it. The other open path is the reset assertion from ``rst_n`` to
``ray_ready`` (-109.9 ps against 545 ps), through ``u_port_reset``, which
serves handshake outputs from x = 4 to 651 um.

The top has 37,631 cells placed, taps aside, against 30,000. Of the 19,153
repair cells, about 16,600 drive the wide data paths: the fill and ray column
registers into the partitions (about 3.6 cells a bit, 11,700 in all) and the
fill and ray input registers into the four columns (4,900). Most are placed by
the placer's own design repair during timing-driven placement (1,972 um2).

Global routing of tile-place-6 on M2 to M7 ends with no overflow. The worst
strip cut is 58% of the M4 tracks (x = 554 um) and 44% of M6. The floorplan
check passes (all targets), and fails as it should on the copy with a moved
partition and pin.

Not run or not checked: the clock tree, routing, extraction and sign-off
timing. Hold (-8.5 ps) is before the tree. The partition's views rest on its
placed database with ideal clocks and on single-corner SRAM views, so every
figure here is an estimate. Equivalence of the top was not run.

tile-place-7. The RTL now keeps every partition output out of the logic that
serves several partitions in the same cycle, and the column registers are fenced
under their columns again, with the clamps, in a band 16.2 um tall at the strip's
top:

- Rays, updates and fills go through a new column register (``rt_column_slot``).
  The partition's ready only clears the column register's valid. The shared
  logic keeps a busy bit per column, set when it loads the column and cleared by
  the column's emptied flop a cycle after the take.
- The rays in flight are counted from the choice to the registered result take,
  not from the partition's ray handshake, so ``ray_ready`` no longer reaches
  ``u_dispatch.gen_count``.
- The result, leaf and node request arbiters drain a column register from a flop
  (``drain_q``) and leave that column out of the choice until it has taken
  effect.
- Each column has its own copy of ``root_line``, ``cache_inv`` and the partition
  reset, and registers its partitions' event pulses (``rt_column_control``).
- Each pair of links has its own port reset synchronizer.
- The fill input register takes one fill a cycle: its ready looks one cycle ahead
  (see the top's design document, "Fills").

The 13 unit tests of the top pass with seed 1 in the four-state simulator and in
Verilator, and the 11 runs of the tile testbench pass in Verilator
(``make bench``). The workload run measures 3.992 node tests a cycle (3.993
before) with a leaf share of 0.108. The tile testbench was not run in the
four-state simulator.

The partition pins, which failed by up to 159.5 ps, now pass (+87.4 ps), and so
do the tile ports (``ray_ready`` +15.3 ps, ``rst_n`` to ``ray_ready`` no longer
among the worst). TNS fell from -52,622 to -6,423 ps. The 74 failing endpoints
are all top registers, the worst the output registers, which take a column
register's data across the strip::

    u_nreq_arbiter.gen_column[0].u_merge.data_q[13]/QN   125.2
    rebuffer430 ... rebuffer426 (BUFx3, 68.0 fF)           628.7
    _27780_/Y (OA332x1)                                    1211.1
    u_nreq_arbiter.out_data_q[13]/D                  -411.7 slack

The last buffer drives 68 fF, about 450 um of unbuffered wire. Repair cells
rose to 20,950. The placer's repair during timing-driven placement added
1,982 um2 (+122%), and most of the buffers on the column buses stand below the
fence band, because the gates that synthesis flattened out of the column
modules (the inverter behind every flop among them) have no module name and were
kept out of the fence.

tile-place-8. Global placement no longer keeps its own repairs
(``-keep_resize_below_overflow 0``), so ``repair_design`` runs once on the final
places. Repair buffers fell to 17,694 and the top to 36,359 cells; WNS is
-231.9 ps and TNS -921 ps with 12 failing endpoints. The worst path starts at
``u_part_7/leaf_valid`` (43.1 fF, 414 ps slew) and ends in the leaf merge's
``valid_q``: repair had rebuilt the merge's valid logic, and the placer put the
new gate next to the shared ``drain_q`` flops 260 um west, so the path went there
and back. The reset path to ``nreq_valid`` missed by 39.2 ps.

tile-place-9. Every gate whose loads all lie in one column's fence or
partitions now joins that fence (6,355 gates in 7 passes), so the merges' logic
and the inverters behind the column flops stay under the column. The column
paths pass, but WNS is -273.0 ps and TNS -8,344 ps, now on the one-way paths
across the strip: column registers into the output registers (up to -273 ps),
column valid bits into the quiet condition and ``isolate_q`` (-266 ps), and the
reset tree into the column copies (-106 ps). Each ends with one small buffer
driving 50 fF or more of wire.

tile-place-10. ``repair_design`` now gets a 100 um wire length limit. TNS is
-3,721 ps with 20 failing endpoints, but WNS is -418.1 ps, at
``u_counters.increment_q``, where the column event registers are summed: the
long nets are split but the chains of BUFx2 and BUFx3 between them still take
about 100 ps per 100 um. The other failures are the output registers (-279 ps
nreq, -239 ps leaf, -125 ps results) and the reset tree into the column copies
(-70 ps). Its global route on M2 to M7 ends with no overflow, but the strip's
worst cut is 78% of the M4 tracks and 64% of M6 (x = 320 um), against 58% and 44%
in tile-place-6, because the fences leave the shared logic the lower 62 um of the
strip. The floorplan check passes, and fails as it should on the spoilt copy.

=====================================  ============  ============
figure                                 tile-place-6  tile-place-10
=====================================  ============  ============
setup WNS, func, ps                    -367.1        -418.1
setup TNS, func, ps                    -52,622       -3,721
failing endpoints, func                245           20
partition pins, worst slack, ps        -159.5        +128.8
tile ports, worst slack, ps            -128.6        +40.9
top cells placed, taps aside           37,631        36,079
repair buffers                         19,128        17,382
repair cells on the column buses       11,700        9,813
repair cells, input to column regs     4,900         4,198
hold WNS before the tree, ps           -8.5          -8.5
M4 / M6 tracks, worst strip cut        58% / 44%     78% / 64%
global route overflow                  none          none
=====================================  ============  ============

Neither target is met. The handshake, ``root_line``, ``cache_inv`` and port
reset paths are closed; what fails now is the wire across the strip. A column
register or event flop under column 3 reaches the result and leaf output
registers at x = 200 to 266 um over about 500 um, and a column 0 register the
node request register at x = 655 um over 560 um. At the 1 ps a micron that
repair achieves with small buffers, that is most of the cycle. The paths need
either a register stage between the far columns and the shared logic (for
example a pair of half-tile merge registers) or a two-cycle path with a proof,
and the summed events a register in the middle of the strip.

The bus repair cells are about 3 a bit from a column register to its two
partitions, even with the register 20 um below the near pin: a BUFx2 after the
flop's inverter, then a BUFx12f for the far pin and a BUFx2 or BUFx3 for the
near one. The far pin sits at the end of 160 um of M7 over the near partition
and takes 10.3 fF (``fill_data``) of its own, and the repair aims at 60% of the
partition's 298 ps input slew limit for inputs of blocks that neighbours could
disturb (``RSZ-9973``). It builds that from small buffers instead of sizing the
flop's inverter. From the input registers to the four columns there are about
5.2 repair cells a bit, for 600 um of wire. A split of the near and far
registers would add two cells a bit (flop and inverter) to save at most one.

Not run or not checked: clock tree, routing, extraction and sign-off timing;
hold is before the tree. Runs 8 and 9 had no global route or floorplan check.
All figures rest on the partition views from its placed database with ideal
clocks and single-corner SRAM views, so they are estimates. Equivalence of the
top was not run.

tile-place-11. The RTL now crosses the strip in two steps wherever data flows
from the columns to the shared logic:

- Results, leaf references and node requests pass a half-tile register
  (``rt_half_merge``) between the column registers and the output register,
  one for columns 0 and 1 and one for 2 and 3. Each drains its two columns from
  its own flops and is drained by a flop of the output register, as the columns
  were before.
- The partition events are summed for each half in registers between the
  column event flops and the counters' adders.
- Each half-tile register reports a registered empty flag to the sequencer's
  quiet condition in place of the column valids.
- The columns' copies of ``root_line`` and ``cache_inv`` have no reset.
- The column registers of rays, updates and fills hold the complement, so
  their flops drive the partition pins from the inverted output and take the
  input register's inverted output, with no inverter on either side.

Synthesis (``synth-top-5``) gave 15,162 cells against 18,677, and the placed top
had 4,128 fewer inverters and 3,020 more repair buffers. WNS went from -418.1 to
-58.5 ps with 4 failing endpoints. Every path between registers on ``clk``
passed (+4.5 ps); what failed was the assertion bound from ``rst_n``::

    rst_n (in)                                                  14.6
    u_ray_port_reset/load_slew... 5 buffers (BUFx2, BUFx4f)    210.5
    u_fill_port_reset/_09_/Y (OA222x2)  at x = 454 um           331.1
    max_length136409/Y (BUFx3)                                  465.7
    fill_ready (out)  at x = 303 um                             512.5   -58.5

``u_fill_port_reset`` served ``fill_ready`` (x = 303 um) and ``nreq_valid``
(x = 655 um), so it stood halfway and both paths ran there and back. The core
reset synchronizer stood at x = 460 um, 160 um east of the ``rst_n`` pin, and
its tree reached the column 0 merges at 888.9 ps against 870.7 (-18.2 ps).

tile-place-12. ``nreq_valid`` got its own synchronizer and the core reset
synchronizer a fence at the ``rst_n`` pin. The column 0 reset paths passed, but
two things failed. ``nreq_valid`` missed by 65.8 ps: the net from the pin into
the synchronizers' clear pins is built by repair from seven BUFx2 and BUFx4f
over 220 um (287 ps), a layout-tool rule for nets ahead of set and reset pins
that keeps their edges sharp. And the placement moved so that the result takes
of column 0 reached the rays-in-flight counts over 430 um, the last BUFx2
driving 60 fF (-367.2 ps)::

    u_result_arbiter.gen_column[0].near_taken_q/QN               65.7
    load_slew117351/Y (BUFx2, 59.9 fF, 309 ps slew)             533.3
    _19270_/Y (NOR2x1)                                          972.3
    u_dispatch.gen_count[0].count_q[5]/D                       1204.4  -367.2

The dispatch's choice also missed by 26 ps at ``gen_count[6].assigned_q``,
through the partition enables from their synchronizers and the eight-way
arbiter.

tile-place-13. Three fixes:

- The result takes pass a second register in their half on the way to the
  counts, so a count goes down two cycles after the take. The counts are now
  held at zero for one cycle after the top stops discarding, because a result
  taken in the cycle of a power loss reaches them that late.
- The dispatch registers its mask of allowed partitions (CTRL's enables, or all
  when none is enabled).
- All six synchronizers of ``rst_n`` share a fence 12 um wide at the ``rst_n``
  pin, so the sharp-edged net is a few microns long and their outputs, which
  repair buffers as any other net, cover the distance.

WNS is -18.5 ps and TNS -32.7 ps, with 2 failing endpoints. The worst reads the
partition field of a fill at the pins (``fill_data[517]``, x = 652 um, 455 ps
input delay) into the look-ahead of ``fill_ready`` (x = 303 um); the other is a
far partition's ``ev_miss`` output, which the partition's view drives over
160 um of the near partition to 626.5 ps with a 328 ps slew, into its column's
event flop (-14.2 ps). The assertion bound from ``rst_n`` passes by 124.6 ps and
``nreq_valid`` by 36.9 ps. The same inputs run again gave the same figures.

tile-place-14. ``repair_design`` with a 180 um wire length limit in place of
100 um (the tool warns that limits under 174 um add delay) saved 143 cells, and
WNS was -25.8 ps. The limit went back to 100 um.

tile-place-15. To measure the complement registers we placed the RTL of
tile-place-13 with the column registers holding true data (synthesis
``synth-top-7``, 19,525 cells). Repair then adds 2,648 fewer buffers, because
the inverter behind each flop served as the first driver of the long wires, but
the placed netlist has 4,181 more inverters, so the complement saves 1,683 placed
cells
(4.5%). WNS was -8.7 ps on the ``ev_miss`` path, and the fill look-ahead had
+15.6 ps against -18.5 ps in tile-place-13. That path passes no column register,
so we take the difference as the placement's variation. The complement stays.

Equivalence. The equivalence checker proved the synthesized netlist of
``synth-top-6`` equal to the RTL in 8 s (``top-equiv-1``), with both clocks,
``scan_en`` and ``test_mode`` held at 0, both resets applied at the start, the
partitions compared at their pins, the scan outputs taken off both sides and
glitch checks off. The placed netlist was not compared.

Functional checks on the RTL of tile-place-13: the 13 unit tests of the top pass
in the four-state simulator (seeds 1 and 7) and in Verilator (seeds 1 and 5), and
the 11 runs of the tile testbench pass in Verilator (``make bench``, seed 1). The
workload run measures 3.996 node tests a cycle (3.992 before) with a leaf share of
0.113. The sign-off command's lock, design and bench checks pass (15 bench
items, 3.996 node tests a cycle), and so do its early checks on the synthesized
netlist (constraints, exceptions, SDC). The tile testbench was not run in the
four-state simulator.

=====================================  =============  =============
figure                                 tile-place-10  tile-place-13
=====================================  =============  =============
setup WNS, func and impl, ps           -418.1         -18.5
setup TNS, func, ps                    -3,721         -32.7
failing endpoints, func                20             2
top registers, worst slack, ps         -418.1         -18.5
partition pins, worst slack, ps        +128.8         +95.7
tile ports, worst slack, ps            +40.9          +36.9
``rst_n`` bounds, worst slack, ps      -70.2          +124.6
top cells placed, taps aside           36,079         35,451
repair buffers                         17,382         20,258
inverters                              6,476          2,322
registers                              6,412          6,732
hold WNS before the tree, ps           -8.5           -8.5
M4 / M6 tracks, worst strip cut        78% / 64%      79% / 63%
global route overflow                  none           none
=====================================  =============  =============

The timing target is met. The cell count is not: the top has 35,451 cells
against 30,000. Of the repair buffers, about 12,500 drive the column registers'
data to the partitions (3.7 a bit: one buffer at each partition pin, a BUFx12f
for the far one, a buffer in front of both, and for 1,314 flops one more to the
scan input of the next flop in the chain, which is up to 80 um away), and about
4,500 drive the input registers' data to the four columns (5.7 a bit over 600
um). The per-pin buffers come from repair's slew target at partition inputs,
60% of the partition's 298 ps limit.

Not run or not checked: clock tree, routing, extraction and sign-off timing;
hold is before the tree. The placed netlist was not compared with the RTL.
The synthesis estimate of its own layout (counters' carry into the upper half,
171 ps short) was not looked at, since the placed timing of that path passes.
All figures rest on the partition views from its placed database with ideal
clocks and single-corner SRAM views, so they are estimates.

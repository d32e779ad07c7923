Top placement
=============

Nine runs of the top's flow through global placement, all on one synthesis of
the partition (placed, WNS +40.5 ps) and the top RTL of the day, with timing
taken at placement in a fresh session (ideal clocks, placement parasitics, 5%
derates, 30 ps setup uncertainty). The target is a setup WNS no worse than
-45 ps and at most 30,000 placed cells in the top, taps aside. Cells in
``runs.csv`` count every instance (4,966 taps and the eight partitions in).

============  ========  ==========  ===========  =======  ======================
run           WNS ps    TNS ps      cells, taps  repair   change
                                    aside        buffers
============  ========  ==========  ===========  =======  ======================
tile-place-2  -1,004.4  -75,449     33,648       17,075   first flow, new RTL
tile-place-3  -657.7    -110,882    37,818       19,312   constraints, clamps,
                                                          clock pin, fences
tile-place-4  -766.3    -364,747    38,051       8,897    no noise cures
                                                          (12,700 inverters)
tile-place-5  -450.3    -55,030     36,613       18,070   no fences
tile-place-6  -367.1    -52,622     37,631       19,128   clamp fences only
tile-place-7  -411.7    -6,423      39,626       20,950   column registers and
                                                          handshakes, fences
tile-place-8  -231.9    -921        36,359       17,694   no repair inside
                                                          global placement
tile-place-9  -273.0    -8,344      36,144       17,467   column cones fenced
tile-place-10 -418.1    -3,721      36,079       17,382   wire length limit
============  ========  ==========  ===========  =======  ======================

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

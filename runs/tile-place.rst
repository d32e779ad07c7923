Top placement
=============

Five runs of the top's flow through global placement, all on one synthesis of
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

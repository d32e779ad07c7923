Own sign-off checks
===================

The sign-off command judges most of what the tile must meet. A few targets of the
requirements ("Verification and sign-off") and of the architecture ("Power intent,
scan and clock gating", "Floorplan", "Budgets") are outside what it measures, and
these checks cover them: a scan shift through every chain, a run from all-X in which
no control output stays unknown after reset, and the utilization, channel, pin
order, SLVT and IR-split targets. Flat timing across the hierarchy is not among them
yet.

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
``own-checks``    all three
``*-spoilt``      each check on a spoilt copy of its input, which must fail
================  ============================================================

Each target takes one level too (``scan-sim-rt_part``, ``xcheck-rt_tile``).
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
back, inverted when the chain's inversion count is odd, for 128 bits.

Results, as run on the partition's final database of part-finish-1 and the placed
tile of the repeated run tile-place-13 (its chains are stitched at placement):

=====================  ======  =====================  ==========  ============
level                  chains  flops a chain          inverting   result
=====================  ======  =====================  ==========  ============
``rt_part``            4       1782, 1783, 1782,      1 and 3     pass
                               1783
``rt_tile``            35      0 to 31 as above,      odd         pass
                               32: 3181, 33: 3182,    lengths
                               34 (``hclk``): 355
=====================  ======  =====================  ==========  ============

All 63,758 scan flops of the tile are on a chain. The tile run takes about five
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
=============================================  ===============================

Since the two shares' limits add up to exactly 2.4%, the sum can only fail when a
share does. The reports in ``tests/cases/ir_over`` hold only the fields that the
script reads, in the sign-off command's format. No real report with IR figures has
been read yet.

Not covered
-----------

- The tile's netlist is the placed one. Both simulations must be run again on the
  routed tile, with its repair buffers in the chains.
- The simulations have no cell delays, so they show logic and connectivity, not
  shift timing, which the sign-off command times in its shift mode.
- The reset run is idle. Unknowns that appear only with traffic, or after the
  power-down sequence, are not covered here.
- Flat timing across the hierarchy is not part of these checks.

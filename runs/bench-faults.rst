Checks for two faults at the top's crossings
============================================

Two one-line changes of the top's RTL passed every run of release 1.2's bench and
so every test of CI:

- ``rt_reg_bridge.v`` line 101: the core side's held copy of the counters and
  status (``held_q``) is left out of ``rst_n``.
- ``rt_dispatch_start.v`` line 54: a rising dispatch enable no longer clears the
  settle count (``settle_q``).

Both show at the tile's ports. In the first, the register block starts its
refresh loop once its own copy of the core reset ends and copies the held values
as they are. For the 3 to 4 ``hclk`` cycles of that round the counters read their
counts from before the reset, then 0 again. The interface specification
("Resets") says that STATUS and the counters read 0 until the first refresh after
``rst_n``, and the counters themselves restart at 0. The bench read the counters
only long after a reset, and in two-state simulation a flop without reset starts
at 0, so only a read within those cycles after a core reset that follows traffic
can see it.

In the second, the reset still clears the count, so the first start after a reset
is right. Every later start skips the two settle cycles that the top's design
document ("Dispatch start and the root pointer") gives, and ``cache_inv``, the copy
of the root pointer and the first ray all come two ``clk`` cycles early. In
zero-delay simulation the root request toggle arrives in the same cycle as the
enable, so the pointer taken is still right and only the length of the start
shows the fault. No run measured it.

The checks
----------

The RTL is unchanged. Only ``tb/rt_tile_tb.sv``, ``tb/rt_tb_runs.svh`` and
``tb/rt_tb_ahb_master.sv`` changed, and ``checks.mk`` gained ``bench-faults``.

- ``core_reset`` reads the counters back to back, one read an ``hclk`` cycle,
  from while ``rst_n`` is low until 20 ``hclk`` cycles after it rises: RAYS alone
  at the first reset, RESULTS, NODE_TESTS, LEAVES and MISSES in turn at the
  second. From two ``hclk`` cycles after ``rst_n`` falls no read may exceed what
  the bench counted since the reset.
- ``fabric_reset`` times the first start after power-up and three restarts with
  the tile on and quiet and a ray already offered, each at its own phase of
  ``hclk`` against ``clk``. From the ``hclk`` edge that completes the enabling
  CTRL write to the ``clk`` edge that takes the first ray must be 9 or 10 ``clk``
  cycles.

On the RTL every start took 9 cycles, with the first ``clk`` edge 0.215 to
0.895 ns after the ``hclk`` edge, and 30 of the 32 reads at each reset were
checked. All twelve runs pass in Verilator (``make bench``, seed 1), and
``core_reset`` and ``fabric_reset`` pass in four states. ``fabric_reset`` takes
11,249 cycles instead of 8,007, and ``core_reset`` 5,400 instead of 4,097: the
reads move its later steps, so 9 rays are left for after the second reset, where
none were before.

Seen to fail
------------

``make -f checks.mk bench-faults`` applies each change with ``sed`` to a copy of
``rtl/`` under ``build/faults/``, checks that exactly that line changed, builds
the bench on the copy and runs the one run. It passes only when the run ends with
``BENCH FAIL`` and the new check's message as its first error:

::

    BENCH ERROR cycle 858: RAYS reads 141 7.67 ns after rst_n rose, above the 0 counted since the core reset
    BENCH ERROR cycle 8058: dispatch start took 7 clk cycles from the CTRL write to the first ray, expected 9 or 10

The target passed from an empty ``build/faults/`` in 51 minutes with ``make -j2``,
nearly all of it in the two Verilator builds of the bench, so it is not part of
CI. With the held copy left out of the reset, four RAYS reads at the first reset
and one read of each of the other four counters at the second show counts from
before the reset. With the settle count not cleared, the first start takes 9
cycles and all three restarts 7. In four states the same two runs fail with the
same first errors (there RAYS reads 141 7.90 ns after ``rst_n`` rose).

Sign-off runs
-------------

``signoff run signoff/LEVEL.toml --only bench,gatesim,mutants,coverage -j 6``,
each with its own ``--out`` (``rt_part.faults``, 06:01 to 06:16 UTC, and
``rt_tile.faults``, 06:01 to 06:19 UTC, on 24 December 2026), on the layouts of
release 1.2 rebuilt from commit 766096f (the final DEFs' SHA-256 sums begin
``83832354`` and ``516fd0b7``, as in the release record):

========================  =====================  =====================
check                     ``rt_part``            ``rt_tile``
========================  =====================  =====================
bench                     pass (15 items)        pass (16 items)
gatesim                   24 of 24, 628 s        24 of 24, 627 s
mutants, all              27 of 30 (27)          30 of 30 (30)
mutants, control          18 of 20 (18)          20 of 20 (20)
coverage, lines           100% (732 of 732)      99.84% (1,251 of 1,253)
coverage, branches        100% (419 of 419)      99.84% (634 of 635)
========================  =====================  =====================

Figures in brackets are release 1.2's. The draw is the same, and the partition's
survivors are 8, 16, 24, 91 and 107 again. Every ``gatesim`` item passes on the
synthesized and the final netlist, so both new checks pass at gate level. The
workload figures are those of release 1.2 (3.984 node tests and 0.280 fills a
cycle, window 1,439 to 5,762 ns), since the workload run did not change.

Not run
-------

- No whole sign-off run was made with this bench. Release 1.2's whole runs and
  its release bars used the bench of commit 766096f.
- The start length is checked at one clock ratio, the bench's default (``clk``
  0.909 ns, ``hclk`` 2.5 ns). A real synchronizer that resolves late adds a
  cycle, which the check allows, so a start that is one cycle too long passes.

Tests for the surviving mutants of the scoped draw
==================================================

The runs ``rt_tile.scope`` and ``rt_part.scope`` of release 1.1's RTL
(``check-scope.rst``) left these changes of the sign-off command's mutant draw
alive: at the tile 6, 102 and 106, at the partition 8, 13, 16, 24, 91 and 107.
The bench now has tests for tile 6, 102 and 106 and partition 13. The RTL, the
constraints and the layouts are those of release 1.1 (commit 01b6d7a); only
``tb/rt_tb_runs.svh``, ``tb/rt_tile_tb.sv`` and ``tb/rt_tb_l1.sv`` changed. The
verification document's section "Tests for the survivors of the scoped draw"
names each test and the run that caught its change.

Runs
----

``signoff run signoff/LEVEL.toml --only bench,gatesim,mutants,coverage -j 4``,
each with its own ``--out`` (``rt_tile.mut``, 22:25 to 22:54 UTC, and
``rt_part.mut``, 23:07 to 23:38 UTC, on 21 December 2026):

========================  =====================  =====================
check                     ``rt_part``            ``rt_tile``
========================  =====================  =====================
bench                     pass (15 items)        pass (16 items)
gatesim                   24 of 24, 1,440 s      24 of 24, 1,140 s
mutants, all              27 of 30 (26)          30 of 30 (29)
mutants, control          18 of 20 (18)          20 of 20 (18)
coverage, lines           100% (732 of 732)      99.84% (1,251 of 1,253)
coverage, branches        100% (419 of 419)      99.84% (634 of 635)
========================  =====================  =====================

Figures in brackets are those of the scope runs with the bench of release 1.1.
The draw is the same: the mutants' numbers and changes match those runs' notes,
and the changes that still survive at the partition are 8, 16, 24, 91 and 107.
Every ``gatesim`` item passes on the synthesized and the final netlist from three
random starts and all ones. The workload figures of the bench check are those of
release 1.1 (3.996 node tests a cycle, window 1,549 to 5,994 ns), since the
workload run did not change.

The bench passed in the four-state simulator in all twelve runs with seed 1
(``make bench-4state``): ``misses`` in 34,716 cycles, ``updates`` in 13,301 and
``deep`` in 7,463. In the bench check above ``misses`` took 34,713 cycles,
``updates`` 13,166 and ``deep`` 7,466. With eight rays a step, the leaf-done sweep
gives the latest result 18 cycles after the last leaf reference with the
leaf-done at once in the four-state run, and 17 in the bench check's run. The
end-ray sweep took 88 updates with the ray parked on its miss and 80 before its
request in both.

Not run
-------

- No whole sign-off run was made with this bench. Release 1.1's whole runs and
  its release bars used the bench of commit 01b6d7a.
- The five partition survivors have no test (the verification document gives the
  reason for each).

Release 1.2: peak load with the fill bus busy, the parent's view, one clean rebuild
===================================================================================

Release 1.2 of ``rt_tile`` was built from commit 7459846, once, from a fresh clone
with an empty ``build/``, in a folder beside the locked limits as the project's
own folder is, so that the lock check judged. This record gives the changes
since release 1.1, the rebuild's run and its figures at both levels against
release 1.1's, the release bars run in the same clone, and what was not run.

Changes since release 1.1
-------------------------

===========  ======================================================================
commit       change
===========  ======================================================================
c83c625      The bench tests four survivors of the scoped mutant draw
             (``runs/mutant-tests.rst``).
c8b0fdc      The interface and top specifications state root capture after an
             abandoned start, the shadow lag, recovery from a loss of power-good
             and other behaviour at the ports and registers (documents only).
d4afe9d      The hand-off check fails on a negative slack in the parent's view of
             the port budgets, in every mode and corner (``runs/parent-view.rst``).
880356f      The top's parent ECO stage gives the last cells before ``fill_ready``
             and ``nreq_valid`` their SLVT twins: the top's layout is now
             tile-route-13, tile-route-12g with two cells swapped.
e2fa918      The workload run's window holds peak load with the fill bus busy,
             and the run fails below 0.2 fills a cycle in it
             (``runs/peak-load.rst``). Both levels take their power and drop
             activity from that window.
14cc870      The ``misses`` test checks the waiter table's replay hold, the
             tile's change 9, which survived the draw with the new workload case.
fe5f20f,     Printing of the hand-off check, run tables and records.
7459846
===========  ======================================================================

No logic that synthesis keeps was added. Both levels' synthesized netlists are bit
for bit those of releases 1.0 and 1.1, and the partition's layout is part-finish-7
again. The top's layout differs from release 1.1's by the two cells of the parent
ECO. The rebuild's final files, for a later rebuild to compare:

================================  ====================================================================
file                              SHA-256
================================  ====================================================================
``build/part/synth/rt_part.v``    ``e83ea2af4f2d029934dbfa69b174bcb84cacf8f0905e59a8bc85a8963bcf2c25``
``build/tile/synth/rt_tile.v``    ``43ffc201dd7af7ab785c55ea7474e0e3d1c938ae035010defaa7a011c409cb08``
``build/part/6_final.def``        ``83832354bf01f421b4e0a0266b644199e58dc40613158b6a98dfc6295d91bde6``
``build/part/6_final.v``          ``938e34e3a3c4557422d9098d796ac9ff0868763cd246ba1d3f750d0d27d5b9c4``
``build/tile/6_final.def``        ``516fd0b7dfd8eff4b14021d9cfbd6deb7a7c22517e298b3a0cb04b3132a0c3cc``
``build/tile/6_final.v``          ``c5c84937e83ac33dd145c20601d7c9ab7186a49be33059c494ea8fb87a0e31f8``
================================  ====================================================================

The partition's files equal release 1.1's, and the top's equal those of the
working build in which tile-route-13 was made.

The rebuild
-----------

::

    git clone <repository> rt_tile && cd rt_tile     # commit 7459846, build/ empty
    make signoff

It started at 03:04 UTC on 23 December 2026, on 15 cores, with no other work on
the machine. Both levels were at GDS at 03:22 UTC (the partition at 03:05). The
top's stages printed, for the parent ECO::

    parent eco: port_fill_ready177994 BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_SL (fill_ready 6.3 to 27.2 ps, hold 91.2 to 86.3 ps)
    parent eco: max_length176052 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL (nreq_valid 3.0 to 13.3 ps, hold 110.0 to 107.5 ps)
    parent eco: 2 cells swapped for their SLVT twins

The partition's sign-off run took from 03:22 to 04:10 UTC::

    SIGNOFF PASS rt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed (2 of 2 items), and the ``record`` check wrote 20 figures
to ``runs/signoff.csv``, all equal to the committed ones, which came from the
partition's whole run on the working build after release 1.1
(``runs/peak-load.rst``). Its figures: setup +33.1 ps at SS and hold +15.3 ps at
FF (func, shift and off alike), die 27,435 um2, 33.11 mW at peak load, drop
0.350% on VDD_RT and 0.370% on VSS, lines and branches 100%, mutants 27 of 30 and
18 of 20 (survivors 8, 16, 24, 91 and 107), ``gatesim`` 24 of 24; the workload
window from 1,439 to 5,762 ns with 3.984 node tests and 0.280 fills a cycle.

The top's sign-off run took from 04:10 to 05:49 UTC::

    SIGNOFF PASS rt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============  =======  ======================================================
check          result   figure, release 1.2 (release 1.1)
=============  =======  ======================================================
slack          pass     setup +7.5 ps at SS, hold +2.1 ps at FF and +26.9 ps
                        at SS, over func, shift and off (the same)
clocks         pass     port skew 23.6 ps at SS, 34.2 at TT, 39.4 at FF (at
                        most 45.5); clock-pin slew 48.4 ps at TT (the same)
electrical     pass     19 items (19)
drc            pass     0 violations; 617 of 3,081 windows drawn (the same)
lvs            pass     7 items (7)
ir             pass     VDD 0.711%, VDD_RT 1.104%, VSS 1.152% (0.646%, 1.108%,
                        1.156%)
power          pass     280.4 mW at peak load, each partition at its own run's
                        33.11 mW (278.7 mW)
crossings      pass     10 items (10)
levels         pass     reads the partition's passing run of the same rebuild
goals          pass     die 305,350 um2 (the same); 3.984 node tests a cycle
                        (3.996)
mutants        pass     30 of 30 and 20 of 20 (29 and 18)
coverage       pass     lines and branches 99.84% (99.84%)
gatesim        pass     24 of 24 (24 of 24)
=============  =======  ======================================================

Both levels' power and drop come from the workload window from 1,439 to 5,762 ns
(4,750 cycles of ``clk``), in which the eight partitions test 3.984 nodes a cycle
and the fill pins take 0.280 fills a cycle. Release 1.1's window held 3.996 node
tests and 0.135 fills a cycle, the fills of first use only. The top's ``record``
check wrote 21 figures: the workload figures above, the off/on run's 6,081 cycles
(RTL) and 280.368 mW changed in ``runs/signoff.csv``, and ``bench_fills_per_cycle``
is new there. Every other figure equals release 1.1's.

The own checks then ran in the same ``make signoff`` and passed, from 05:49 to
05:53 UTC: scan shift of 4 chains in the partition and 35 in the tile, with
``rt_pwr_en`` high at all 3,311 edges of the shift; reset from all-X with 11 and 9
control outputs known; the target checks (SLVT 0% and 0.4%, 181 of 50,357 top
cells; channels 11.934 and 11.520 um; the south-edge order; the drop sums 0.711%,
1.453% and 1.522% against 2.4%, read from the two runs above); the off/on run on
the final netlists (5,955 cycles, one power-down and two power-ups, 600 rays in and
600 results, all 114,080 flop outputs unknown after power-up; 6,103 cycles on
release 1.1's case); flat timing in all nine sessions (func +4.7 ps setup and
+24.3 ps hold at SS, +133.7 and +19.3 ps at TT, +193.2 and +8.3 ps at FF; shift
and off as in release 1.1); the isolation check (1,096 clamps); and the M4 tip
check over the whole merged GDS (0 pairs under 40 nm, every partition on the
top's tracks).

The hand-off package was then built and checked. The manifest lists 22 files,
each matching its SHA-256. It names commit 7459846 with the tree dirty: by then
the ``record`` checks had rewritten ``runs/signoff.csv`` and ``make readme-image``
had redrawn the two pictures in the clone, neither of them an input of the
package. The pin check passed (1,156 signal pins). The parent harness agreed with
flat timing at every corner, 2,294 port checks each with none failed, and no port
had negative slack in the parent's view in any mode or corner (2,294 port checks
in ``func`` and ``shift``, 2,166 in ``off``). The check printed the same tables,
line for line, as on the build in which tile-route-13 was made
(``runs/parent-view.rst``): least setup slack +10.3 ps at SS (``nreq_valid``,
harness) and least hold slack +8.6 ps at FF (``fill_data[335]``, harness).

``make signoff`` ended at 05:54 UTC, after 2 hours 50 minutes, with::

    rt_part: SIGNOFF PASS rt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rt_tile: SIGNOFF PASS rt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    sign-off: 0 steps failed

The pictures that ``make readme-image`` drew from the rebuild's databases are
pixel for pixel those of release 1.1, and are committed as drawn.

Release bars
------------

The release bars ran next in the same clone, on the rebuild's ``build/`` with no
stage redone, one level after the other. The clone was first brought to commit
eea2081, which adds this record's first version and changes only documents,
pictures and ``runs/`` (``runs/signoff.csv`` as the ``record`` checks had
written it), so that its tree was clean::

    signoff run signoff/rt_part.toml --release -j 6 --out build/signoff/rt_part.release
    signoff run signoff/rt_tile.toml --release -j 6 --out build/signoff/rt_tile.release

The partition's ran from 05:58 to 06:54 UTC, with a CI run on the machine for its
first 20 minutes::

    SIGNOFF PASS rt_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that passed in the rebuild's run passed again with the same number of
items, and every one of its 111 figures equals that run's except the RTL
simulation time (19.87 s here, 19.36 s there). The ``record`` check, not
applicable in a run with ``--record``, passed here: 22 items, every recorded
figure measured and within its tolerance of ``runs/signoff.csv``. The lock check
passed (2 of 2).

The top's ran from 06:54 to 08:38 UTC::

    SIGNOFF PASS rt_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Here too every check passed again with the same number of items, and every one of
its 122 figures equals the rebuild's run except the RTL simulation time (25.38 s
here, 19.00 s there). The ``record`` check passed with 23 items, the lock check with 2 of 2, and
the ``levels`` check read the partition's passing run of the rebuild
(``build/signoff/rt_part``). Neither run changed a file in the clone.

Exit criteria
-------------

=====================================================  ====================================
criterion                                              figure
=====================================================  ====================================
both levels close in func, shift and off with the      rt_part and rt_tile SIGNOFF PASS,
UPF applied                                            and SIGNOFF PASS with --release;
                                                       flat timing passes in every mode and
                                                       corner
off/on four-state run on the final netlists            pass: 5,955 cycles, one off/on
                                                       cycle, no unknown past a clamp,
                                                       600 rays in and 600 results
static drop within the limit from the bump map,        VDD 0.711%, VDD_RT 1.453%, VSS
both levels summed, at peak load with the fill bus     1.522% (at most 2.4%), at 3.984 node
busy                                                   tests and 0.280 fills a cycle
port budgets as the shader cluster times them          no negative slack in the parent's
                                                       view, every mode and corner
SLVT share, channel width, south-edge order            0% and 0.4%; 11.934 um; in order
=====================================================  ====================================

Not run or not met
------------------

- ``make handoff-check-spoilt`` and the other spoilt-copy checks are not part of
  ``make signoff`` and were not run in the rebuild's clone.
- The DRC deck drew a fifth of each die's windows (617 of 3,081 at the top, 57 of
  285 in the partition). Outside them only the tile's M4 tip rule was checked.
- The package's GDS was not run through DRC or LVS on its own, and no tool of the
  cluster has read the package.
- All timing rests on the SRAMs' typical-only views and is an estimate.
- The top's hold slack at FF is +2.1 ps in sign-off (+8.3 ps in flat timing), a
  thin margin for any later change to the top's layout.
- The partition's mutant draw leaves five survivors in its 30 and 20 (8, 16, 24,
  91 and 107), with no better test in this release's bench.

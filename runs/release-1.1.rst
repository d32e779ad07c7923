Release 1.1: the top signed off, and one clean rebuild
======================================================

Release 1.1 of ``rt_tile`` was built from commit 01b6d7a, once, from a fresh clone
with an empty ``build/``, in a folder beside the locked limits as the project's
own folder is, so that the lock check judged. This record gives the changes
since release 1.0, the rebuild's run and its figures at both levels against
release 1.0's, the release bars run in the same clone, and what was not run.

Changes since release 1.0
-------------------------

===========  ======================================================================
commit       change
===========  ======================================================================
23028ec      The partition's checks are live from its reset until ``scan_en``
             rises and off from then until the next reset (``runs/check-scope.rst``,
             design review D6). ``rt_tile:gatesim`` leaves ``signoff/pending``.
cdaa49f      The layout and synthesis stages default to 8 threads, the count the
             signed layouts were built with.
01b6d7a      ``make signoff`` counts a level whose verdict is not SIGNOFF PASS as
             a failed step and prints both verdict lines; the M4 tip check runs
             among the own checks. The README names releases by commit.
===========  ======================================================================

No logic that synthesis keeps was added. Both levels' synthesized netlists are
bit for bit those of release 1.0's commit 09b12c7, each synthesized at 8
threads, and the rebuild's are the same again:

===========  ====================================================================
netlist      SHA-256 (release 1.0 at 09b12c7, and release 1.1's rebuild)
===========  ====================================================================
``rt_part``  ``e83ea2af4f2d029934dbfa69b174bcb84cacf8f0905e59a8bc85a8963bcf2c25``
``rt_tile``  ``43ffc201dd7af7ab785c55ea7474e0e3d1c938ae035010defaa7a011c409cb08``
===========  ====================================================================

The layouts therefore went through no flow again. The rebuild's final files, for
a later rebuild to compare:

=============================  ====================================================================
file                           SHA-256
=============================  ====================================================================
``build/part/6_final.def``     ``83832354bf01f421b4e0a0266b644199e58dc40613158b6a98dfc6295d91bde6``
``build/part/6_final.v``       ``938e34e3a3c4557422d9098d796ac9ff0868763cd246ba1d3f750d0d27d5b9c4``
``build/tile/6_final.def``     ``15f9f42886c2862bea2bacfc6e0e03c56d4bee04fb70b718ef1dc7745a45ec05``
``build/tile/6_final.v``       ``9a4083f9bf07e1210ab60ddbe8187f778e52049c03e4b6df8939c8b63bc615b4``
=============================  ====================================================================

The rebuild
-----------

::

    git clone <repository> rt_tile && cd rt_tile     # commit 01b6d7a, build/ empty
    make signoff

It started at 16:29 UTC on 15 cores. Both levels were at GDS after 35 minutes
(the partition after 3). The partition's sign-off run took from 17:04 to 18:38
UTC::

    SIGNOFF PASS rt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed (2 of 2 items), and the ``record`` check wrote 19 figures
to ``runs/signoff.csv``, all equal to the committed ones.

The top's sign-off run took from 18:38 to 21:40 UTC::

    SIGNOFF PASS rt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============  =======  ======================================================
check          result   figure, release 1.1 (release 1.0)
=============  =======  ======================================================
slack          pass     setup +7.5 ps at SS, hold +2.1 ps at FF and +26.9 ps
                        at SS, over func, shift and off (the same)
clocks         pass     port skew 23.6 ps at SS, 34.2 at TT, 39.4 at FF (at
                        most 45.5); clock-pin slew 48.4 ps at TT (the same)
electrical     pass     19 items (19)
drc            pass     0 violations; 617 of 3,081 windows drawn (the same)
lvs            pass     7 items (7)
ir             pass     VDD 0.646%, VDD_RT 1.108%, VSS 1.156% (the same)
power          pass     278.7 mW at peak load (the same)
crossings      pass     10 items (10)
levels         pass     reads the partition's passing run of the same rebuild
goals          pass     die 305,350 um2 (at most 312,000); 3.996 node tests
                        a cycle (at least 3.95)
mutants        pass     29 of 30 and 18 of 20 (28 and 18)
coverage       pass     lines and branches 99.84% (99.84%)
gatesim        pass     24 of 24: every run on the synthesized and the final
                        netlist from three random starts and all ones
                        (23 of 24, ``power_faults`` open on its ``tool:`` row)
=============  =======  ======================================================

At the partition every figure equals release 1.0's: setup +33.1 ps at SS, hold
+15.3 ps at FF, die 27,435 um2, drop 0.370% at most, 33.2 mW, mutants 26 of 30
and 18 of 20 (the new expressions can move the draw; release 1.0's draw was
not kept to compare),
coverage 100%, ``gatesim`` 24 of 24. It has one check more than in release
1.0's rebuild, the lock, which judged here.

The own checks then ran in the same ``make signoff`` and passed, with the
figures of release 1.0: scan shift of 4 chains in the partition and 35 in the
tile; reset from all-X with 11 and 9 control outputs known; the target checks
(SLVT 0% and 0.4%, channels 11.934 and 11.520 um, the south-edge order, the drop
sums 0.646%, 1.462% and 1.526% against 2.4%); the off/on run on the final
netlists (6,103 cycles, one power-down and two power-ups, 600 rays in and 600
results, all 114,080 flop outputs unknown after power-up); flat timing in all
nine sessions (func +4.7 ps setup and +24.3 ps hold at SS, +133.7 and +19.3 ps at
TT, +193.2 and +8.3 ps at FF; shift and off alike); the isolation check (1,096
clamps); and, new in ``make signoff``, the M4 tip check over the whole merged
GDS (0 pairs under 40 nm, every partition on the top's tracks).

The hand-off package was then built and checked in the same ``make signoff``
(the bump map that stopped release 1.0's rebuild is now made by the hand-off
step itself). The manifest lists 22 files, each matching its SHA-256, and the
parent harness agreed with flat timing at every corner, 2,294 port checks each
with none failed. The largest differences were 5.9 ps at SS (``leaf_data[0]``
setup, 23.7 ps allowed), 4.9 ps at TT and 3.9 ps at FF (``upd_valid`` hold, 14.1
and 10.9 ps allowed), as in release 1.0.

``make signoff`` ended at 21:46 UTC, after 5 hours 17 minutes, with::

    rt_part: SIGNOFF PASS rt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rt_tile: SIGNOFF PASS rt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    sign-off: 0 steps failed

Its runs took longer than release 1.0's (the partition 94 minutes against 54,
the top 3 hours 2 minutes against 1 hour 58) because other work shared the
machine's cores. The ``record`` checks left ``runs/signoff.csv`` unchanged: every
figure they wrote equals the one that release 1.0 recorded.

Release bars
------------

The release bars ran next in the same clone, on the rebuild's ``build/`` with no
stage redone, one level after the other (21 and 22 December 2026)::

    signoff run signoff/rt_part.toml --release -j 6 --out build/signoff/rt_part.release
    signoff run signoff/rt_tile.toml --release -j 6 --out build/signoff/rt_tile.release

The partition's ran from 22:23 to 23:55 UTC::

    SIGNOFF PASS rt_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that passed in the rebuild's run passed again with the same number of
items, and every one of its 108 figures equals that run's except the RTL
simulation time (24.01 s here, 23.97 s there). The ``record`` check, not
applicable in a run with ``--record``, passed here: 21 items, every recorded
figure measured and within its tolerance of ``runs/signoff.csv``. The lock check
passed (2 of 2).

The top's ran from 23:56 to 02:28 UTC::

    SIGNOFF PASS rt_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Here too every check passed again with the same number of items, and every one of
its 119 figures equals the rebuild's run except the RTL simulation time (24.64 s
here, 24.06 s there). The ``record`` check passed with 22 items, the lock check
with 2 of 2, and the ``levels`` check read the partition's passing run of the
rebuild (``build/signoff/rt_part``). Neither run changed a committed file in the
clone. The machine ran a CI run and two ``--only`` runs of a later bench beside
these runs for part of their time.

Exit criteria
-------------

=====================================================  ====================================
criterion                                              figure
=====================================================  ====================================
both levels close in func, shift and off with the      rt_part and rt_tile SIGNOFF PASS,
UPF applied                                            and SIGNOFF PASS with --release;
                                                       flat timing passes in every mode and
                                                       corner
off/on four-state run on the final netlists            pass: 6,103 cycles, one off/on
                                                       cycle, no unknown past a clamp,
                                                       600 rays in and 600 results
static drop within the limit from the bump map,        VDD 0.646%, VDD_RT 1.462%, VSS
both levels summed                                     1.526% (at most 2.4%)
SLVT share, channel width, south-edge order            0% and 0.4%; 11.934 um; in order
=====================================================  ====================================

Not run or not met
------------------

- The DRC deck drew a fifth of each die's windows (617 of 3,081 at the top, 57 of
  285 in the partition). Outside them only the tile's M4 tip rule was checked.
- The package's GDS was not run through DRC or LVS on its own, and no tool of the
  cluster has read the package.
- All timing rests on the SRAMs' typical-only views and is an estimate.
- The partition's mutant draw leaves four survivors in its 30 (26 caught) and two
  in its 20, and the top's one and two; none of them has a better test in this
  release's bench (``runs/check-scope.rst``). The bench of commit c83c625, after
  this release, has tests for four of them (``runs/mutant-tests.rst``).
- The port ECO stage still repeats 12 lines of the timing ECO stage (release
  1.0's record).

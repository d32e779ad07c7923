Peak load with the fill bus busy
================================

Both levels take the activity of their power and static drop runs from the
workload run's steady window. The release's workload case fitted the node caches
(no cache set held more than two of its node lines), so after warm-up every lookup
hit, and the window opened only after the node request link had been quiet for 20
cycles. The fill input register, the column registers, the fill wires along the
strip and the partitions' fill writes were nearly idle in it: the fills in the
window were the first use of each line, 0.135 a cycle on average, falling from
about 0.35 to 0.05 across the window. Peak load needs every partition at full node
rate with the fill bus busy.

The change
----------

- The workload run counts the fills taken at the pins in its window, prints
  ``FIGURE fills_per_cycle`` and fails below 0.2 fills a cycle, a fifth of what the
  pins take. A case whose lines fit the caches stays below it once they are warm.
- The workload case is a wall of 2,200 primitives, 329 node lines against a node
  cache's 256, with 64 of the 128 cache sets holding three or four of them. The
  rays go out row by row, so the lines in use move across the wall and every
  partition keeps missing while its hits hold the node rate.
- The window opens once every partition is full. The quiet-bus condition is gone.

On the release case, with the fill count added (``make bench-workload``, seed 1)::

    FIGURE node_tests_per_cycle 3.996
    FIGURE fills_per_cycle 0.135
    FIGURE leaf_share 0.113
    BENCH ERROR cycle 8119: fills per cycle 0.135 is below 0.2, so the fill bus is not busy
    BENCH FAIL: 1 errors

With the new case (``make bench``, Verilator):

======  ================  ==============  ==========  =============  ============
seed    node tests        fills a cycle   leaf share  window cycles  run cycles
        a cycle
======  ================  ==============  ==========  =============  ============
1       3.984             0.280           0.140       4,750          7,996
2       3.979             0.279           0.140       4,775          7,999
3       3.972             0.282           0.141       4,778          8,053
======  ================  ==============  ==========  =============  ============

Seeds 4 to 10 gave 3.977 to 3.982 node tests and 0.275 to 0.281 fills a cycle. In
four states seed 1 gave 3.980 and 0.278 over 4,816 cycles. The window of seed 1 runs
from 1,439 to 5,762 ns, and the sign-off command's bench check reads the same
figures.

Sign-off runs
-------------

On the working build (partition part-finish-7, top tile-route-13), each with its
own ``--out``, on 22 and 23 December 2026. The partition's whole run
(``signoff run signoff/rt_part.toml --record -j 8``, 00:39 to 01:09 UTC) ended
``SIGNOFF PASS rt_part: 28 passed``; a first whole run without ``--record`` had
failed only its record check, on the bench figures that the new case moves. The
top's ``--only power,ir`` ran after it, so that each partition counts with its own
run's power (``rt_tile.power``, 01:09 to 01:34 UTC).

=====================  ====================================  ====================================
figure                 ``rt_part``                           ``rt_tile``
=====================  ====================================  ====================================
bench                  pass (15 items)                       pass (16 items)
gatesim                24 of 24                              24 of 24
coverage               100% lines and branches               99.84% lines and branches
power                  33.11 mW (33.24)                      280.37 mW (278.7): the top's own
                                                             cells 15.47 mW, the partitions
                                                             8 x 33.11 mW
ir                     VDD_RT 0.350%, VSS 0.370%             VDD 0.711% (0.646%), VDD_RT
                       (0.354%, 0.370%)                      1.104% (1.108%), VSS 1.152%
                                                             (1.156%)
=====================  ====================================  ====================================

Figures in parentheses are the release's, on the old window. ``make -f
checks.mk targets`` then summed the drops: VDD 0.711%, VDD_RT 0.350 + 1.104 =
1.453% and VSS 0.370 + 1.152 = 1.522%, against 2.4% (1.462% and 1.526% on the
release). Every drop stays within its share, so the grid is unchanged. The worst
VDD point moved to a clock buffer of the top's register tree at (280.5, 38.1) um,
in the strip.

The partition's power barely moves. Its SRAMs' Liberty copies carry no internal
power and the locked ``macro_mw`` adds their read power, so the fill writes add
only the logic around them, and a window with misses has slightly fewer hits.

With the new case (``--only bench,gatesim,mutants,coverage``) the partition's
mutant check still catches 27 of 30 and 18 of 20. The top's lost one change that the release case caught, number 9 of
the draw: ``woken[43]`` inverted in the replay-wait term of miss entry 2 in
partition 3's waiter table. It keeps entry 2 held after slot 43 has replayed, until
that slot parks on another entry, so partition 3 works with seven miss entries and
one way of a set that it cannot evict for that time. With steady misses slot 43
soon parks elsewhere, and no check of the bench sees the lost entry. Which run
caught it on the release case is not known, because that run's mutant table was not
kept.

The last part of ``misses`` now makes that state happen in partition 3 and checks
it from the pins (commit 14cc870, the verification document's "Tests for the
survivors of the scoped draw"). With it, ``--only bench,gatesim,mutants,coverage``
(``rt_tile.mut9`` and ``rt_part.mut9``, 01:43 to 02:10 UTC on 23 December) gave
30 of 30 and 20 of 20 at the top and 27 of 30 and 18 of 20 at the partition, with
``gatesim`` 24 of 24 and coverage unchanged at both levels.

The own checks on tile-route-13 with this case passed: the gate-level off/on run
(5,955 cycles, 600 rays), the targets, flat timing, isolation and the M4 tip check.

Not run
-------

- No clean rebuild and no whole sign-off run of the top has been made with this
  case. The top's ``runs/signoff.csv`` rows are still those of release 1.1.
- The partition's whole run used the bench before the ``misses`` test for change 9;
  its bench, gatesim, mutant and coverage checks were run again with it
  (``rt_part.mut9``).

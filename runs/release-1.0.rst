Release 1.0: the hand-off fixes and one clean rebuild
=====================================================

Release 1.0 of ``rt_tile`` was built from commit 09b12c7, once, from a fresh clone
with an empty ``build/``. This record was completed at commit b2b0c44, whose
changes since 09b12c7 touch no layout input. (An annotated tag ``v1.0`` was made in
the working repository, but the landed repository holds its branch alone, so no
clone has it; the release is named by its commit.) This record gives the two
changes made before the rebuild, the rebuild's run and its figures, and what was
not run.

Before the rebuild
------------------

Clock pins in the hand-off timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` on ``tile-route-12e`` had missed ``upd_valid`` hold at TT
and FF: the parent harness read 34.6 ps at TT against 49.5 ps in flat timing
(-14.8 ps, 14.6 allowed). We read both paths in full. The flat path launches from
the reference register's early clock (590.8 ps) and captures at
``u_update_router.write_pointer_q`` at 660.9 ps; the model's hold arc (513.6 ps)
matched the flat capture latency, hold time and early data delay within 1.5 ps.
The difference was at the clock pin: the constraints' BUFx4 on ``clk`` reached
the tile's clock pin at 20.0 ps late in flat timing, where its load is the routed
net and the wire's resistance shields most of it, and at 33.6 ps in the harness,
where its load is the Liberty pin's lumped 28.4 fF. That buffer stands for the
parent's clock tree, not for the abstract, so the exported constraints, the harness
and the flat port timing now take ``clk`` and ``hclk`` as ideal edges of 50 ps at
the pin and keep the BUFx4 on the data inputs (``flow/handoff/port_slack.tcl``,
1146cea). The exported reference arrivals fell by 22 ps for ``clk`` and 8 ps for
``hclk`` at TT, and ``upd_valid`` then agreed within 4.9 ps.

Port ECO on the register block's inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ideal clock pins, ``hwdata[0]``, ``[1]``, ``[12]``, ``[24]`` and
``scan_in[34]`` missed hold in the harness at TT by up to 1.1 ps over their
tolerance, and ``hwdata[0]`` and ``scan_in[34]`` at FF and ``hwdata[24]`` at SS by
up to 0.3 ps (``tile-route-12f``). ``hwdata[1]`` shows the cause: in flat timing the
BUFx4 drives 16.8 fF of routed net to a repair buffer 93.5 um from the pin in
10.4 ps, and 16.6 ps into the lumped pin load of the model. Of the 952 inputs, 130
reach their first cell over more than 10 um, because the tree stage buffers a port
only where its net meets something other than a buffer. The ``hclk`` inputs get
a tolerance at or near its 5 ps floor, since their arrivals are short; the ``clk`` inputs'
tolerance counts 2% of arrivals that include the tile's insertion delay, and they
all passed.

A new stage after the timing ECO (``flow/tile/port_eco.tcl``, 20b9b23) puts a
BUFx4 at the pin of each register-block input whose farthest sink lies over 10 um
from it, legalizes the new cells with every other cell locked, and routes their
nets again: 29 of the 49 inputs (``hwdata[0]``, ``[1]`` and ``[6]`` to ``[31]``,
and ``scan_in[34]``), 58 nets, no routing violation (``tile-route-12g``). Timing
on our extraction did not move (setup +6.1 ps at SS, hold +9.7 ps at FF, 55,331
cells), and ``make handoff-check`` then passed at every corner, as did
``make -f checks.mk own-checks`` on the same database.

The gate-level row
~~~~~~~~~~~~~~~~~~

``signoff run --only gatesim`` with a ``[[macro]]`` model naming
``build/part/6_final.v`` for the partition was tried again with signoff 1.6d
on ``tile-route-12g``. The build command of its ``gatesim/final`` step still lists
the partition's RTL and not the netlist, so the run was stopped and the row stays
open as ``tool:``.

The rebuild
-----------

::

    git clone <repository> release && cd release     # commit 09b12c7, no build/
    make signoff FLOW_THREADS=8

It started at 05:31 UTC on 15 cores, and both levels were at GDS after 26 minutes.
The final DEFs and netlists of both levels are bit for bit those of
``part-finish-7`` and ``tile-route-12g`` in our working build. The partition's
sign-off run took 54 minutes:

::

    SIGNOFF PASS rt_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood where ``../shared/lock`` does not exist, so the command's lock
check had nothing to compare there (N/A). ``signoff lock`` in the working tree at
the same commit gives LOCK PASS, and CI runs the lock check on every landing. The
``record`` check wrote its 19 figures to ``runs/signoff.csv``, which were equal to
the committed ones.

The top's sign-off run took 1 hour 58 minutes (06:51 to 08:49 UTC)::

    SIGNOFF OPEN rt_tile (not signed off): 27 passed; open: gatesim; not applicable:
    lock, frozen, antenna, rebuilt, faults, record

=============  =======  ======================================================
check          result   figure
=============  =======  ======================================================
slack          pass     setup +7.5 ps at SS (func), hold +2.1 ps at FF (func),
                        +26.9 ps at SS; 57 items over func, shift and off
clocks         pass     port skew 23.6 ps at SS, 34.2 ps at TT, 39.4 ps at FF
                        (at most 45.5 ps); clock-pin slew 48.4 ps at TT (60)
electrical     pass     19 items
drc            pass     0 violations
lvs            pass     7 items
ir             pass     VDD 0.646%, VDD_RT 1.108%, VSS 1.156% (at most 1.9%)
power          pass     278.7 mW at peak load
crossings      pass     10 items
levels         pass     reads the partition's passing run of the same rebuild
goals          pass     die 305,350 um2 (at most 312,000)
mutants        pass     28 of 30 and 18 of 20
coverage       pass     lines and branches 99.84%
gatesim        open     23 of 24: ``power_faults`` on the final tile netlist,
                        on its ``tool:`` row (above)
=============  =======  ======================================================

The worst setup and hold paths of this run are in ``runs/release-1.0-paths.txt``.
Its ``record`` check wrote the tile's figures to ``runs/signoff.csv``; five moved
from the run on ``tile-route-12e`` (hold -7.3 to +2.1 ps, setup +9.7 to +7.5 ps,
power, cell area and wire length).

The own checks then ran in the same ``make signoff``, in 3 minutes, and passed: scan shift of 4
chains in the partition and 35 in the tile with ``rt_pwr_en`` high at all 3,311
edges; reset from all-X with 11 and 9 control outputs known; the target checks
(SLVT 0% and 0.4%, channels 11.934 and 11.520 um, the south-edge order, the drop
sums 0.646%, 1.462% and 1.526% against 2.4%); the off/on run on the final
netlists (6,103 cycles, one power-down and two power-ups, 600 rays in and 600
results, every flop unknown after power-up); flat timing at SS and FF in every
mode; and the isolation check (1,096 clamps).

The hand-off step failed: ``make handoff`` needed ``build/tile/bumps.csv``,
which in our working build only the floorplan check had made, and
``handoff-check`` then found no package. ``make signoff`` ended at 08:52 UTC with
``sign-off: 2 steps failed`` (3 hours 22 minutes in all). Commit c6e6019 makes
the hand-off build the bump map. In the same clone, pulled to c6e6019, with no
layout stage redone (every stage's inputs unchanged), ``make handoff`` and
``make handoff-check`` passed: the manifest, the pins (1,156 signal pins, 112
pads), and the harness at every corner:

======  ===========  ====================  ====================  ======
corner  port checks  setup, largest        hold, largest         result
                     difference (ps)       difference (ps)
======  ===========  ====================  ====================  ======
SS      2,294        -5.9 (23.7 allowed)   +3.6 (21.9 allowed)   pass
TT      2,294        -4.5 (16.7 allowed)   -4.9 (14.1 allowed)   pass
FF      2,294        -3.8 (12.7 allowed)   -3.9 (10.9 allowed)   pass
======  ===========  ====================  ====================  ======

The manifest marks the tree as dirty: ``runs/signoff.csv`` held the figures that
the runs had just recorded. Flat timing, which gained TT after the rebuild
started, was run again there at c6e6019 in all nine sessions, and passed
(func +4.7 ps setup and +24.3 ps hold at SS, +133.7 and +19.3 ps at TT, +193.2
and +8.3 ps at FF; shift and off alike).

The command's DRC of the tile drew 617 of its 3,081 windows, as it does on every
ASAP7 die of that size (``runs/tile-drc-m4.rst``); the own M4 tip check
(``flow/tile/check_m4_tips.py``, not run by make) was run on the rebuild's merged
GDS and passed over the whole tile: 0 pairs under 40 nm, every partition on the
top's tracks. The partition's DRC drew 57 of its 285 windows. At either level,
the deck's other rules were not checked outside the drawn windows by any run.

Exit criteria
-------------

=====================================================  ====================================
criterion                                              figure
=====================================================  ====================================
both levels close in func, shift and off with the      rt_part SIGNOFF PASS; rt_tile
UPF applied                                            SIGNOFF OPEN on the ``gatesim``
                                                       tool row, every timing, layout and
                                                       power check passing; flat timing
                                                       passes in every mode and corner
off/on four-state run on the final netlists            pass: 6,103 cycles, one off/on
                                                       cycle, no unknown past a clamp,
                                                       600 rays in and 600 results
static drop within the limit from the bump map,        VDD 0.646%, VDD_RT 1.462%, VSS
both levels summed                                     1.526% (at most 2.4%)
SLVT share, channel width, south-edge order            0% and 0.4%; 11.934 um; in order
=====================================================  ====================================

Release bars
------------

``signoff run signoff/rt_part.toml --release -j 6`` ran from 08:49 to 09:48 UTC in
the project's folder, at commit b71874b with the documents of this record not yet
committed (the partition's configuration, sources and flow were those of
09b12c7; ``signoff/pending`` held the reworded ``gatesim`` row and
``runs/signoff.csv`` the rebuild's figures), on our working build, whose
partition is bit for bit the rebuild's::

    SIGNOFF PASS rt_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock passed there, and the record check found every figure equal to the
recorded one.

The top's release run was not made. Its bars allow nothing open, and ``gatesim``
is open on its ``tool:`` row, so it could only fail, and a whole run of the top
takes two hours. Release 1.0 is made with that item named: ``rt_tile:gatesim`` in
``signoff/pending``, with the project's scan shift check standing in.

Not run or not met
------------------

- ``gatesim`` of ``rt_tile`` stays open on its ``tool:`` row, so the top is not
  signed off (SIGNOFF OPEN, not PASS).
- The lock check was N/A in the clone's folder; ``signoff lock`` passes in the
  project's folder at the same commit.
- The DRC deck drew a fifth of each die's windows (above); outside them only the
  M4 tip rule of the tile was checked.
- The package's GDS was not run through DRC or LVS on its own, and no tool of the
  cluster has read the package.
- All timing rests on the SRAMs' typical-only views and is an estimate.
- The port ECO stage repeats the timing ECO's steps that route changed nets again
  (12 lines of ``flow/tile/port_eco.tcl`` and ``flow/tile/timing_eco.tcl``). A
  shared procedure would live in ``flow/tile/backend.tcl``, which every top stage
  reads, and so would restart the top from its tree stage; it waits for the next
  change to the top's layout.

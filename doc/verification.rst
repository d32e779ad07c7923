Verification
============

The tile is verified at its ports by one self-checking testbench (``tb/``),
written from :doc:`interface` and :doc:`integration` without reference to the
RTL's internals. Around the tile sit models of its five neighbours, and every
ray, leaf reference, update, node request, fill and register access that crosses
the ports is checked as it crosses. The expected traversal of each ray comes from
the reference model's case files (:doc:`reference_model`), and a few small scenes
that the bench builds itself cover timing cases that need a particular shape of
tree.

The bench runs in Verilator, as sign-off runs it, and in the four-state
simulator. Our own Verilator build turns on the RTL's assertions, which the
four-state simulator always checks, so the hit-step, queue, credit and cache
ownership assertions are checked in every run of both. A run passes only when
its last line is ``BENCH PASS``, the simulator exits with 0 and the log holds
no error or assertion report. ``tools/sim.mk`` holds the commands for both
simulators (``make bench``, ``make bench-4state``) and for the unit benches in
the four-state simulator (``make unit-4state``).

Structure
---------

============================  ===================================================
file                          contents
============================  ===================================================
``tb/rt_tile_tb.sv``          top: clocks, resets, the tile, register helpers,
                              bench scenes, run selection, watchdog
``tb/rt_tb_runs.svh``         the runs
``tb/rt_tb_cover.svh``        the run of special box tester inputs
``tb/rt_tb_pkg.sv``           memory image, rays and their expectations, case
                              file reader, scoreboard
``tb/rt_tb_dispatcher.sv``    ray source and result sink
``tb/rt_tb_prim_unit.sv``     primitive unit: leaf sink and update source
``tb/rt_tb_l1.sv``            L1: node requests, credits and fills
``tb/rt_tb_regulator.sv``     package regulator for VDD_RT
``tb/rt_tb_ahb_master.sv``    AHB-Lite manager with a model of the register map
``tb/bench.f``                bench file list, in compile order
============================  ===================================================

``clk`` runs at the period that the run is given (``+period_ns``, 0.909 ns by
default) and ``hclk`` at 2.5 ns with an unrelated phase. The regulator steps on
its own 0.71 ns grid, so power-good moves with no relation to either clock.

Neighbour models
----------------

=================  ==============================================================
model              behaviour and knobs
=================  ==============================================================
dispatcher         Offers queued rays back to back or with random gaps, and can
                   cap the rays in flight. Holds ``res_ready`` high, random or low
                   for a window.
primitive unit     Answers every leaf reference with exactly one leaf-done update
                   after a fixed or random delay. With the table applied, the
                   update carries the case table's hit only when its distance is
                   below every distance already sent for the ray, as
                   :doc:`integration` requires. A delay can be set for one leaf
                   line. Injects end-ray updates, updates with wrong ray check
                   bits and updates to free slots. Holds ``leaf_ready`` random or
                   low, and can withhold updates.
L1                 Takes each node request into a buffer and returns its credit
                   after a delay, then answers with one fill after a random
                   latency, in any order. Can withhold credits, hold the fill of
                   one line until a chosen cycle, answer a chosen line with an
                   error response, space fills out, and send fills for miss slots
                   with nothing outstanding (stale fills).
regulator          Raises ``rt_pwr_good`` a set time after ``rt_pwr_en`` rises and
                   lowers it a set time after it falls. Faults: power-good that
                   never rises, and power-good that falls while the tile is on.
AHB manager        Pipelined AHB-Lite transfers with queued and posted accesses,
                   transfers to another subordinate on the same bus (with wait
                   states, so the tile sees ``hready`` low), background polling,
                   and transfers presented through ``hresetn``.
=================  ==============================================================

By default the L1 and the primitive unit drop what they owe when ``rst_n`` falls,
because :doc:`integration` has the cluster reset their state for the tile with
``rst_n``. Some runs keep it, to send late updates and fills on purpose.

Checks
------

Scoreboard, in every run:

- Every ray taken gets exactly one result, with the expected end code, the ray
  class, and the hit bit set exactly when the tile took an update with the hit
  bit for that ray. Without a perturbation (end-ray update, fill error, fault) the
  whole result word must equal the case's.
- A result comes only after every leaf reference of the ray has had its
  leaf-done update taken.
- Every leaf reference belongs to a ray in flight, lies in the ray's upper set,
  equals the case's reference with the slot masked, and comes in the ray's
  traversal order; no leaf is referenced twice. A ray that ends normally has
  referenced its whole lower set, and a ray without hits has referenced exactly
  its upper set.
- A ray keeps one tile ray slot, and no two rays in flight report the same slot.
- No leaf reference of a ray arrives more than 40 cycles (plus the cycles in which
  the leaf link was busy) after its end-ray update was taken. In the row scene, no
  leaf whose box starts beyond the ray's hit distance arrives more than 40 cycles
  after that distance was taken.
- A core reset loses the rays inside the tile, and no result may follow for them.
  After power-good is lost, a ray that was inside may return one result or none.
- The counters (RAYS, RESULTS, LEAVES, MISSES, FILL_DROPS, UPD_DROPS) equal the
  bench's own counts at the end of each phase. NODE_TESTS equals the case's node
  tests where no hit was sent and ``leaf_ready`` never fell, and is at least the
  leaf count elsewhere.
- At the same points STATUS shows every partition idle (bits 15:8) and the tile
  idle (bit 3), because every ray is back and no fill or update is owed.

Ports, in every cycle:

- No ray, update or fill is taken, and no result, leaf reference or node request
  is sent, while ``rst_n`` is low.
- After reset, the control outputs (``ray_ready``, ``res_valid``, ``leaf_valid``,
  ``upd_ready``, ``nreq_valid``, ``fill_ready``, ``rt_pwr_en``, ``hreadyout``,
  ``hresp``) are never unknown, nor is the data of a valid transfer. This is the
  check that the four-state runs add.
- ``res_valid`` and ``leaf_valid`` stay high with their data unchanged until taken.
- Node requests never exceed the 16 credits, and every request names a node line
  of the image and a miss slot that is not already outstanding. A partition never
  requests a line again before the fill of its earlier request for that line,
  because a lookup of a line that is still missing joins its miss entry.
- ``rt_pwr_en`` is high whenever ``test_mode`` is, and rises again only after
  power-good has been seen low (except in test mode). No ray is taken unless
  power-good has risen since ``rt_pwr_en`` rose.
- Register reads follow the register map: CTRL and ROOT read what was written with
  reserved bits 0, CLEAR reads 0, STATUS has no bit set above 15 and no power state
  7. Every invalid access gets the two-cycle error response and changes nothing,
  and the register block never inserts a wait state.

Runs
----

Each run is one ``+test=NAME`` of the same bench and ends with ``BENCH PASS`` or
``BENCH FAIL``. A watchdog ends a run that hangs.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it does
     - covers
   * - ``workload``
     - Case ``workload`` on all eight partitions, every slot busy, the primitive
       unit answering without hits. The case has more node lines than a node
       cache holds, so every partition keeps missing through the run. The steady
       window opens when every partition is full (at least 504 of the 512 slots
       in use), or at cycle 6,000 if that never happens, and closes when the
       rays in flight fall below seven eighths of their peak. A window shorter than
       1,000 cycles fails the run. NODE_TESTS is sampled at both ends of the
       window (the cycle of a change in the shadow dates the value), and the
       fills taken at the pins (``fill_valid`` and ``fill_ready`` high at a
       ``clk`` edge) are counted between the same two samples.
     - R1, R13, D1; throughput goal; fill bus busy; activity for power
   * - ``offon``
     - 600 rays of ``workload``; after 1,500 cycles the tile is turned off and on
       again, and every ray must return exactly once.
     - R5 ray accounting, R6, requirement 6 off/on cycle
   * - ``core_reset``
     - Case ``updates`` with slow fills and slow updates; ``rst_n`` alone for six
       cycles with misses and updates outstanding and a new root written while
       dispatch runs; a ray is offered through the reset and from its first cycle
       after. Then case ``first_hit`` with a second reset whose late updates are
       sent after it, and stale fills to every miss slot of every partition.
       Around both resets the counters are read back to back, one read an
       ``hclk`` cycle, until 20 cycles after ``rst_n`` rises: RAYS alone at the
       first reset, RESULTS, NODE_TESTS, LEAVES and MISSES in turn at the second.
       From two ``hclk`` cycles after ``rst_n`` falls, no read may exceed what
       the bench counted since the reset.
     - R6, R14, R15 (second part), P4; reset alone with an access after it;
       counters and shadows cleared by ``rst_n``
   * - ``fabric_reset``
     - ``hresetn`` alone in the middle of the workload, with a read of CTRL
       presented through the reset and taken in its first cycle after. The tile
       must drain and power down without losing a ray. Then four rounds of ROOT,
       CTRL and a poisoned ROOT written back to back, with ``hresetn`` 1, 3 and 5
       ``hclk`` cycles after the enable. The first start after power-up and three
       restarts with the tile on are timed with a ray already offered: from the
       ``hclk`` edge that completes the enabling CTRL write to the first ray taken
       must be 9 or 10 ``clk`` cycles (two synchronizer stages, the rising edge,
       two settle cycles, the quiet check, ``cache_inv``, the ``ray_ready`` flop
       and the take, with one more when the synchronizer misses an edge).
     - R15, P5; reset alone with an access after it; length of every dispatch
       start
   * - ``backpressure``
     - Case ``updates`` with the table: ``res_ready`` at 40%, ``leaf_ready`` at
       50% with 40-cycle low windows, credits withheld for 150 cycles, fills with
       gaps, updates withheld, AHB polling with wait states from another
       subordinate. Then 320 rays of ``workload`` without hits, with
       ``leaf_ready`` held low for 40 cycles out of every 100. Each ray must
       reference exactly its upper set in order, and at least four of the low
       windows must find a leaf reference waiting through all 40 cycles.
     - R12; back-pressure on every output
   * - ``misses``
     - Case ``misses`` (3,145 node lines) with partition 7 disabled: random fill
       latency and order, error responses on eight lines, stale fills to
       partition 7, credits withheld. Then a scene with two nodes in one cache
       set, the first fill released 0 to 10 cycles after the second line's
       request, with rays joining both misses every cycle. The two lines are 128
       lines apart in one pass and 2^20 apart in the other, so that they differ in
       one high address bit only. Last, a set whose two ways hold other lines
       when a third line gets an error fill, twice in every partition: 40 rays
       wait on a line above it and then look the line up one after another, with
       a fill latency of 4 and then 5 cycles to move the error fill against the
       lookups. A ray that finds the stale way valid takes the wrong node and
       misses its leaf. Then, in partition 7, a ray waits alone in slot 60 on a
       line held back by the L1 while slots 0 to 59 wait on the lines of the
       set's other way and of two other sets, and three rays on a third line of
       the set find both ways taken and retry. The lone ray, woken by its fill,
       must hit when it replays: the line may not be requested again before its
       leaf reference, nor the third line while both ways wait. Every slot of the
       partition is then in use and the leaf-done updates come 1,000 cycles late,
       so every slot's result waits for its leaf count. Finally, in partition 3,
       slots 0 to 42 wait on two lines that the L1 holds back, and a ray alone in
       slot 43 waits on a third line in miss slot 2 until its fill. Once that ray
       has replayed, a ray in slot 44 misses on a fourth line, which must take miss
       slot 2 again. With every ray back the partition must read idle in STATUS,
       and eight rays on eight other held lines must have all eight miss slots of
       the partition outstanding.
     - R2, R3, R14 (stale fills); credit exhaustion; error fills; a woken ray's
       replay hits; a miss entry is free again once its woken rays have replayed
   * - ``updates``
     - Cases ``updates`` and ``first_hit`` with the table, random end-ray updates
       and updates with wrong check bits. Then a ray over two leaves: with both
       leaf-done updates at once its result comes a fixed time after the last
       leaf reference (17 cycles), and the last leaf-done is then swept from 0
       cycles to 8 cycles past that time, one cycle a step. An end-ray update is
       swept from 0 to 40 cycles after the first leaf, two cycles a step, while
       the next node's fill is held, and the slot's next ray follows. Both sweeps
       send eight rays a step, which dispatch hands one to each partition. Both an
       update taken with the ray parked on its miss (after the node request) and
       one taken before the request must occur. The row scene checks that hits
       prune far leaves. Updates to free slots close the run.
     - R4, P1, D2
   * - ``deep``
     - Case ``deep`` (trail overflow and rays just within it) and case
       ``reserved``. Then bench scenes: a chain 14 nodes deep with a second
       internal child at every level, so that the way back up reads every trail
       level from 0 to 13; rays parallel to a slab and outside it, with t_max and
       the other far bounds at +inf, which must hit none of six boxes; rays
       400 to 624 planes from a node whose frame lies at 2^20, along each axis,
       with planes 1/64 and 4 apart and t_max a tenth past the entry, so that
       every partition takes every axis at every distance; and rays
       one ulp (2^-3) above or below the same frame along each axis, with planes
       2^-11 to 2^-13 apart (256 to 1,024 planes out) and the other axes on the
       leaf's low face. Every such ray must reference its leaf.
     - trail overflow and trail levels, rejected rays, infinite entry, frame
       transform far from the frame and one ulp from it
   * - ``power``
     - A stream of rays first measures when an off request stops dispatch at the
       ports, counted from the ``hclk`` edge where the write is posted on an idle
       bus. Then one ray into an idle tile is offered -4 to +4 cycles from that
       moment, with the tile off request posted the same way, and the tile must
       reach off with no ray inside. The sweep must see both a ray taken and a
       ray refused. Also a
       result held 1,000 cycles and then tile off, tile on during drain, and
       back-to-back off and on, with the regulator's delays varied and STATUS
       polled through every state. Last, 32 rays whose leaf-done updates are
       withheld: STATUS must show each partition that holds one as busy, and the
       tile as not idle, then every partition idle once they are back.
     - R5, R8; AHB access in every sequencer state; partition idle
   * - ``power_faults``
     - After a first power-up and power-down, ``test_mode`` is raised through a
       core reset, then ``scan_en`` with random ``scan_in`` for 200 cycles once
       power-good is high, then a core reset ends test mode. ``rt_pwr_en`` must
       stay high, power-good must not fall, and no control output may go
       unknown with the clamps open. Then power-good that never rises (no error
       before, the time-out error no sooner than 4,096 cycles after
       ``rt_pwr_en`` rises, no ray taken, error cleared); power-good lost with fills and
       updates owed, which must still be taken and counted as dropped; new rays
       after power returns. A ray inside at the loss may return at most once
       within 100 cycles; one that appears later must have been held in the
       top's own registers and is then checked like any other ray.
     - R7, R8, P4
   * - ``refit``
     - Cases ``refit_a`` and ``refit_b`` at the same addresses in two dispatch
       periods. Then the register map: invalid sizes and offsets, writes to
       read-only registers, reserved bits, transfers to another subordinate.
       After one stale fill and one update to a free slot every counter is above
       0, and CLEAR bits 0 to 6 are then written one at a time. Each must empty
       its own counter and leave the later ones as they were, and with the tile
       idle no counter may move for 100 ``hclk`` cycles.
     - P3; register map
   * - ``special_inputs``
     - The special inputs of :doc:`box_tester`, in partition 0: origins that are
       NaN or infinite, reciprocal directions that are NaN, subnormal or 2^-126,
       t_min and t_max that are NaN or subnormal, and a node whose frame origin
       is NaN. Every ray meets a root with a single leaf, placed so that the rule
       for the special value decides whether the leaf is referenced. Most rays
       come with a partner that differs in one ordinary field and has the other
       outcome (a y outside the slab, t_min 1 instead of 0, t_max 5 instead of
       NaN). With planes 1/16 apart a reciprocal of 2^-126 gives plane distances
       below 2^-126, which must saturate outward. Each ray must reference exactly
       its expected leaves and finish with end code 0.
     - special inputs of the box tester
   * - ``box_tester`` case
     - Not run by this bench (a unit test of the box tester).
     - P2 in part

Every run applies the lower-set check of :doc:`reference_model`, so a box tester
that rounds the wrong way fails wherever a lower-set leaf is lost (P2).

Figures
-------

The workload run prints ``FIGURE node_tests_per_cycle``, ``FIGURE fills_per_cycle``
and ``FIGURE leaf_share`` over its steady window, ``FIGURE cycles`` for the whole
run, and ``FIGURE window_start_ns`` and ``FIGURE window_end_ns`` so that the power
run can take its activity from the window. The goal is at least 3.95 node tests a
cycle, and the leaf share must stay at or under 0.25. Peak load also needs a busy
fill bus, so the run fails below 0.2 fills a cycle. That is a fifth of what the
pins take, and a case whose node lines all fit the caches stays below it once the
caches are warm, because only the first use of each line misses. The off/on run
prints ``FIGURE offon_cycles``.

Design review coverage
----------------------

Every finding of :doc:`design_review` that the RTL can show is covered by at
least one run. The RTL's own assertions are checked in every run of both
simulators.

=======  =================================================================
finding  where it is covered
=======  =================================================================
R1       ``workload`` at four node tests a cycle, with the RTL's hit-step
         and hit queue assertions on
R2, R3   ``misses`` (same-set timelines, rays joining every cycle), with the
         RTL's cache ownership assertions on
R4       ``updates`` (last leaf-done swept across the final step), one
         result per ray in every run
R5       ``power`` (offsets -4 to +4 around one ray, held result), ``offon``
R6       ``core_reset``, ``offon``
R7       ``power_faults`` (test mode through a core reset and a scan shift)
         and the port rule in every run
R8       ``power``, ``power_faults``, the power-good port rules
R9-R11   layout and power runs, not this bench
R12      ``backpressure`` (40-cycle ``leaf_ready`` lows with every leaf
         checked and the hit-step assertion on)
R13      ``workload`` (``leaf_share``)
R14      ``core_reset``, ``misses``, the credit check
R15      ``fabric_reset``, ``core_reset``
P1       ``updates`` (end-ray update while parked on a miss and while in
         flight)
P2       lower sets in every run, and the box tester's unit bench
P3       ``refit``
P4       ``core_reset``, ``power_faults``
P5       ``fabric_reset``
D1       ``workload``, with the hit-step assertion on
D2       ``updates`` (the primitive unit sends only shorter distances, and a
         ray's leaves are checked against them)
=======  =================================================================

Results
-------

The runs below were made against the RTL in the working tree, with seed 1 and
``clk`` at 0.909 ns, in Verilator with assertions on and in the four-state
simulator. They are a snapshot, not a sign-off result. Times are wall-clock
seconds on a loaded machine, for the run alone (the Verilator build takes 10 to
15 minutes and is not counted).

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 50

   * - run
     - cycles
     - Verilator
     - four-state
     - notes
   * - ``workload``
     - 7,996
     - pass, 2.1 s
     - pass, 2.7 s
     - 3.984 node tests and 0.280 fills a cycle over a window of 4,750 cycles
       (1,439 to 5,762 ns), leaf share 0.140 (3.980, 0.278 and 0.139 over
       4,816 cycles in four states). Seeds 2 and 3: 3.979 and 3.972 node
       tests, 0.279 and 0.282 fills a cycle, leaf share 0.140 and 0.141
   * - ``offon``
     - 6,081
     - pass, 1.2 s
     - pass, 2.0 s
     - 600 rays, each returned once
   * - ``core_reset``
     - 5,400
     - pass, 1.2 s
     - pass, 2.7 s
     - 4 late updates dropped after the second reset (3 in four states); 30
       counter reads checked at each reset
   * - ``fabric_reset``
     - 11,249
     - pass, 2.6 s
     - pass, 3.5 s
     - every timed start 9 cycles from the CTRL write to the first ray
   * - ``backpressure``
     - 4,883
     - pass, 1.1 s
     - pass, 1.5 s
     - a leaf reference waited through 16 of the 40-cycle lows (17 in four
       states)
   * - ``misses``
     - 36,251
     - pass, 9.5 s
     - pass, 3.7 s
     - 2,404 node requests, 6 error fills, 15 stale fills, at most 16 requests
       outstanding in the first part; 206 rays end on an error fill in all;
       eight requests outstanding in partition 3 after 73 cycles
   * - ``updates``
     - 13,166
     - pass, 4.9 s
     - pass, 5.6 s
     - leaf-done swept 0 to 25 cycles; end-ray updates taken 88 times parked
       and 80 times before the request, eight rays a step
   * - ``deep``
     - 7,466
     - pass, 2.2 s
     - pass, 4.5 s
     - 24 rays end with trail overflow, 35 are rejected; every far-frame ray
       referenced its leaf, in every partition at every axis and distance
   * - ``power``
     - 12,836
     - pass, 2.5 s
     - pass, 2.3 s
     - dispatch stops 8 cycles after the off request is posted; sweep: 5 rays
       taken, 4 refused; every power state seen in STATUS; STATUS 0x43
       with rays held in every partition
   * - ``power_faults``
     - 9,597
     - pass, 0.8 s
     - pass, 2.6 s
     - 46 fills and 4 updates owed at the loss (42 in four states)
   * - ``refit``
     - 4,974
     - pass, 1.0 s
     - pass, 3.5 s
     -

The rows of ``core_reset`` and ``fabric_reset`` come from ``make bench`` and
their two four-state runs (3 threads) with the checks for the two faults below
(see "Counter reads through a reset and the start length"), in which every run passed. The rows of
``workload``, ``offon`` and ``backpressure``, the other runs that use the
workload case, come from ``make bench`` and the four-state runs of those three
with the bench and workload case of ``runs/peak-load.rst`` (3 threads, seeds 2
and 3 of ``workload`` in Verilator only). Every run of
``make bench`` passed there. The rows of ``updates`` and ``deep`` come from the
bench with the tests for the surviving mutants (``runs/mutant-tests.rst``), run
after release 1.1 with ``make bench`` and ``make bench-4state`` (2 and 3 threads)
beside other work. The row of ``misses`` comes from ``make bench`` and
``make bench-4state`` (2 threads) with the test for tile change 9 (see "Tests for
the survivors of the scoped draw"), in which every run passed in both
simulators. The other rows are from the earlier snapshot, in which the Verilator
runs took 23.3 s together and the four-state runs 53.1 s, most of the increase
being the error-fill scene of ``misses``. Cycle counts are Verilator's; the
four-state runs differ by a few percent because the two simulators draw
different random sequences. The sign-off
command's bench, gatesim, mutant and coverage checks passed at both levels with
this bench (runs ``rt_tile.mut9`` and ``rt_part.mut9``, ``runs/peak-load.rst``).

In the leaf-done sweep the result comes 17 or 18 cycles after the last leaf
reference for leaf-done delays of 0 to 6 cycles, so there it waits for the final
child select. From a delay of 6 cycles on it comes 12 cycles after the delay, so
it waits for the leaf-done update. The sweep therefore crosses the point where
the final child select and the last leaf-done meet, with about 6 cycles on the
early side and 19 on the late side. With eight rays a step, the latest of the
eight comes 18 or 19 cycles after the last leaf reference for delays of 0 to 6
cycles, and 12 cycles after the delay from 7 cycles on.

Earlier snapshots of this bench showed three misses, and none of them shows in
these runs:

1. First-hit rays whose hit came after traversal ended with code 0. The
   ``core_reset`` and ``updates`` runs now pass in both simulators.
2. A ray taken just after the off request stayed inside while STATUS reported
   off. The ``power`` sweep now passes in both simulators.
3. Node cache and scheduler assertions failed at the start of ``power_faults``
   in four states. The bench had raised ``test_mode`` before any reset, which
   releases the partition resets and starts their clocks on unknown state. The
   partitions' reset is synchronous and their clocks stop while the tile is
   off, so only a power-up resets them. The run now powers the tile up and down
   once before test mode, and no assertion fails.

Three faults of the bench itself showed against the current RTL in four states
and were fixed before the runs above:

- The AHB manager drew the other subordinate's wait state for the new address
  phase instead of the data phase. Starting from an idle bus, ``hready`` then
  stayed low for good and ``refit`` hung until its watchdog. Wait states are
  now drawn only for a data phase to the other subordinate.
- ``core_reset`` counted the late updates before the second reset, and missed
  an update for a leaf reference taken at the reset's first edge (UPD_DROPS
  read 5 against 4). The late updates are now counted as they are taken after
  the reset.
- The ``power`` sweep timed its offsets from the moment the manager saw the
  off request complete. The tile now stops dispatch before that moment, so
  every offset came too late and the sweep missed its window. The offsets now
  count from the ``hclk`` edge where the request is posted on an idle bus.

Mutants
-------

The sign-off command's mutant check draws 30 changes over every module and 20 more
in control logic, and a change counts as caught when some run fails or hangs. Each
level needs 26 of 30 and 14 of 20. The partition's check builds this same bench with
its changed ``rt_part`` in place of the original, so all eight partitions carry the
change. With the y-axis change below, for example, every y-axis ray of the one-ulp
passes of ``deep`` lost its leaf, not only those that partition 0 took. A change of
the tile's draw sits in one partition, named below, so the tests below run in every
partition.

Each test was checked against its change by building the check's own mutated
netlist with the new bench and repeating the run with that change selected
(``+signoff_mutant=N``, as in the command file beside each run's log).

=====  ======================================  ==================================
draw   change                                  test, and result against it
=====  ======================================  ==================================
tile   partition 3, update input: ``advance``  none. The partition's check proves
1      always 1 (``~apply_full_q`` stuck)      the same change (``advance`` stuck
                                               at 1) equivalent, so it cannot be
                                               caught
tile   partition 3, lane 2: infinite entry     ``deep``, rays parallel to a slab
2      not rejected                            and outside it: caught (a leaf
                                               outside the upper set)
tile   partition 3, z axis: bit 9 of the       ``deep``, rays 400 to 624 planes
5      difference in the 16-place              from a frame at 2^20: not caught.
       normalizing step                        The rays reference their leaf with
                                               and without the change
tile   partition 3, waiter table: slot 43      not caught. It needs slot 43 of
8      owes entry 2 when not woken             partition 3 parked on entry 2 and a
                                               later fill of that entry, which no
                                               run makes happen
tile   power sequencer: partition 6 always     ``power``, STATUS bits 15:8 while
11     idle to the drain                       rays wait for leaf-done: caught
tile   partition 5, cache state: an error      ``misses``, error fill into a way
14     fill reads valid in the next cycle      that holds another line: caught
                                               (rays lose their leaf)
tile   partition 3 always idle                 ``power``, as for 11: caught
17
tile   partition 0, trail store: levels 8      ``deep``, the 14-level chain:
19     and 9 not written                       caught (side leaves missing)
tile   CLEAR bit 2 never reaches the core      ``refit``, CLEAR one bit at a time:
30                                             caught (NODE_TESTS not emptied)
part   miss queue: bit 20 of an entry's line   the port check on repeated node
4      inverted in the join compare            requests: caught in ``core_reset``
                                               (also in ``workload`` and
                                               ``misses``)
part   scheduler: a credit returned at issue   none. It only delays a pick by one
8      no longer serves that pick              cycle, and the issue spacing hides
                                               that from the ports
part   y axis: bit 3 of the leading-zero       ``deep``, rays one ulp from a frame
11     count stuck at 0                        at 2^20: caught (every y-axis ray
                                               loses its leaf)
part   waiter table: slot 60 owes entry 3      none. It can free entry 3 before
13     by the entry number of slot 28          slot 60 replays, so a woken ray may
                                               miss once more, which no port rule
                                               forbids
part   node test event inverted                ``refit``, counters still for 100
16                                             ``hclk`` cycles with the tile idle:
                                               caught
part   fill register not cleared by the        caught with no test aimed at it,
18     partition reset                         by ``refit`` on the bench of commit
                                               d977a4d and by ``special_inputs``
                                               on this bench
part   tag SRAM always enabled                 none. The extra reads come in
24                                             cycles whose tag word is never
                                               compared
=====  ======================================  ==================================

The miss queue change (4) stops every join, not only joins across bit 20. A ray on
a line that is still missing then allocates the set's other way, and the partition
requests the line a second time. The same-set pass of ``misses`` with lines 2^20
apart only let a ray join the wrong line, which costs a replay and nothing that the
ports show. The L1 model now fails a partition that requests a line again before
the fill of its earlier request.

The leading-zero change (11) sits in the step of the count for bit 7 of the
difference, so it shows only when the leading one is at bit 3 or lower (counts of
24 to 27). The rays 400 to 624 planes out had their leading one at bits 8 to 17 and
never reached it. A ray one ulp from a frame at 2^20 with planes 2^-11 apart has
the leading one at bit 3, and the change then moves its planes 256 times too far.

The tile's control draw leaves a retry on every miss in partition 3 (``retry_q``,
see below) and the leaf count of partition 7 (``~leaf_down`` inverted). The
partition's control draw leaves two changes of the node cache: the request register
loading a line while no entry wants a request (``nreq_data`` changes only while
``nreq_valid`` is low), and way 1 not marked pending at allocation (its miss entry
still keeps it from victim choice, and lookups join that entry). Both control draws
pass without them.

==========================================  ============  ============
check and bench                             all           control
==========================================  ============  ============
tile, first bench                           21 of 30      18 of 20
tile, bench with the first new tests        28 of 30      16 of 20
tile, this bench                            28 of 30      18 of 20
partition, first bench                      23 of 30      18 of 20
partition, bench with the first new tests   24 of 30      18 of 20
partition, bench of commit d977a4d          25 of 30      18 of 20
partition, this bench                       27 of 30      18 of 20
tile, with the checks scoped to function    29 of 30      18 of 20
partition, with the checks scoped           26 of 30      18 of 20
tile, scoped, with the survivor tests       30 of 30      20 of 20
partition, scoped, with the survivor tests  27 of 30      18 of 20
tile, workload case with steady misses      29 of 30      20 of 20
tile, same, with the test for change 9      30 of 30      20 of 20
partition, same, with that test             27 of 30      18 of 20
==========================================  ============  ============

The last three rows are the runs ``rt_tile.bench``, ``rt_tile.mut9`` and
``rt_part.mut9`` (``runs/peak-load.rst``). The whole sign-off runs of the clean rebuild of
release 1.2, with the same bench, gave the last two rows' figures again
(``runs/release-1.2.rst``).

The last two rows are the runs ``rt_tile.scope`` and ``rt_part.scope`` of the
sign-off command (``--only bench,gatesim,mutants,coverage``) on the RTL of
release 1.1. The scope logic adds expressions, which can move the draw.

No partition check counts the update input's ``advance`` (tile change 1), which
they proved equivalent or set aside. The last tile row and the last two partition
rows were made in this round with the default draw, and the bench of the last rows
also holds ``special_inputs``. Both levels now pass their bars. With no change selected every
run of those checks passed, and the sign-off bench check of the partition passed
all twelve runs in 20.0 s of simulation together. ``deep`` now takes 7,466 cycles.
The eleven runs other than ``special_inputs`` also pass in the four-state simulator
with the new checks (``deep`` in 7,463 cycles there).

The RTL of the top changed between the first two tile checks, so some changes were
drawn under other numbers. At the tile the z-axis change above (now 6) and the
update input change (1) survive, and the cache's reset of ``park_q`` was proved
equivalent. The control draw lost two catches there. A retry on every miss in
partition 3 (``retry_q``) had only been caught by a hang of ``refit`` in its
register-map part, which the new bench's timing no longer meets. A time-out error of
the power sequencer set out of reset passed ``power_faults``, because that run only
waited for the error to appear. The run now also requires STATUS to show no error
before power-up and the error no sooner than 4,096 cycles after ``rt_pwr_en``
rises. The tile's check on this bench catches that change in ``power_faults``.

Tests for the survivors of the scoped draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw of the runs ``rt_tile.scope`` and ``rt_part.scope`` left three tile
changes and six partition changes alive. The bench of the last two rows of the
table above adds tests for four of them, made after release 1.1 on its RTL
(``runs/mutant-tests.rst``). The runs ``rt_tile.mut`` and ``rt_part.mut`` of the
sign-off command (``--only bench,gatesim,mutants,coverage``) made the same draw
and gave those rows.

=====  ======================================  ==================================
draw   change                                  test, and the run that caught it
=====  ======================================  ==================================
tile   partition 3, z axis: bit 9 of the       ``deep``: the far-frame rays now
6      difference in the 16-place              give every partition every axis at
       normalizing step                        every distance. Caught in ``deep``
tile   partition 3: a retry on every miss      ``updates``: the end-ray sweep runs
102    (``!can_alloc`` stuck at 1 in           in every partition, not only in
       ``retry_q``)                            partition 0. Caught in ``updates``
tile   partition 7, leaf count:                ``misses``: every slot of partition
106    ``~leaf_down`` inverted                 7 waits for late leaf-done updates
                                               (the leaf-done sweep of ``updates``
                                               now also runs in every partition).
                                               Caught in ``misses``
part   waiter table: slot 60 owes entry 3      ``misses``: a ray alone in slot 60
13     by the entry number of slot 28          on miss entry 3, woken by its fill,
                                               must hit when it replays. The line
                                               may not be requested again before
                                               the ray's leaf reference (the node
                                               cache's section "Woken rays").
                                               Caught in ``misses``
=====  ======================================  ==================================

With the workload case of commit e2fa918 the tile's mutant check leaves one more
change alive, tile 9, which the earlier draw numbered tile 8: in partition 3 the
waiter table's term for slot 43 and entry 2 reads ``!woken[43] && entry[43] == 2``.
An OK fill of entry 2 then frees the entry at once instead of after slot 43 has
replayed, which costs that ray no more than a second miss. But once slot 43 has
parked on entry 2 and replayed, every later OK fill of entry 2 leaves the entry held
until slot 43 parks on another entry. The partition then has seven miss entries,
keeps the filled way out of victim choice and never reads idle. The last part of
``misses`` makes this happen in partition 3. The ray alone in slot 43 parks on miss
slot 2 and replays, a ray in slot 44 then takes miss slot 2 for another line, and
that fill is the later one. With every ray back, STATUS must show the partition
idle, and eight rays on eight lines that the L1 holds back must have eight requests
outstanding, one for each miss entry (the node cache's sections "Compare" and
"Woken rays"). We applied the change to a scratch copy of the RTL, in partition 3
alone (``u_part_3`` instantiates renamed copies of ``rt_part``, ``rt_node_cache``
and ``rt_nc_waiters``), and ran ``make bench-misses`` on it in Verilator. Both
checks fail there:

::

    BENCH ERROR cycle 35891: STATUS 0000f743 at rest: partitions 11110111 idle, tile idle 0
    BENCH ERROR cycle 36891: partition 3 holds 7 node requests for eight missing lines, miss slots 0 1 3 4 5 6 7

On the RTL the eight requests are outstanding 73 cycles after the rays are queued,
and ``misses`` takes 36,251 cycles instead of 34,713 (36,246 instead of 34,716 in
four states). A first version without the ray in slot 44 failed only in the STATUS
check at the end of the run, after the eight rays' fills, because the change holds
the entry only from a fill after slot 43 has replayed.

In the four-state simulator the changed RTL already fails at the end of the first
part of ``misses`` (partition 3 busy at rest) and then hangs at the next dispatch
start. There the entry numbers, which have no reset, are unknown until a slot first
parks. With them set to 0 at the start, the four-state run fails only in the new
part, in the same two checks.

Five partition changes still survive, and no test for them was found. Each acts
only on timing or on values that no port shows:

- 8, the scheduler: a credit returned at issue no longer serves that pick. It
  delays a pick by one cycle, which the issue spacing hides.
- 16, the reset gate: ``reset_n_q`` stuck at 1 at the gate's flop pin. The units
  then follow the incoming ``rst_n`` alone, which comes from a register of the
  top, and leave reset one edge earlier. The handshakes keep their own gating by
  ``reset_n_q``, so no port shows that edge.
- 24, the tag SRAM always enabled. The extra reads come in cycles whose tag word is
  never compared.
- 91, the request register loading a line while no entry wants a request.
  ``nreq_data`` changes only while ``nreq_valid`` is low.
- 107, way 1 not marked pending at allocation. Its miss entry still keeps it from
  victim choice, and lookups join that entry.

Counter reads through a reset and the start length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two checks of ``core_reset`` and ``fabric_reset`` each catch a one-line change of
the top's RTL that no other check sees.

The first change leaves the core side's held copy of the counters and status
(``held_q`` in ``rt_reg_bridge``) out of ``rst_n``. The register block starts its
refresh as soon as its own copy of the core reset ends and copies the held values
as they are, so for 3 to 4 ``hclk`` cycles the counters read their counts from
before the reset and then 0 again. In two-state simulation the held copy starts
at 0, so only a core reset after traffic shows it. ``core_reset`` reads the
counters back to back through both of its resets.

The second no longer clears the settle count of ``rt_dispatch_start`` on a rising
enable. The reset still clears it, so the first start is right, and every later
start without a core reset skips the two settle cycles. In zero-delay simulation
the root request arrives with the enable, so the pointer taken is still right and
only the length of the start shows the change. ``fabric_reset`` times the first
start after power-up and three restarts with the tile on.

``make -f checks.mk bench-faults`` applies each change with ``sed`` to a copy of
``rtl/`` under ``build/faults/``, checks that exactly that line changed, builds the
bench on the copy and runs the one run. It passes only when the run ends with
``BENCH FAIL`` and the new check's message as its first error. With ``make -j2``
the two builds and runs took 51 minutes side by side, nearly all of it in the
compile of one C++ file of each build.

============================  ================  ====================================
change                        run               first error
============================  ================  ====================================
``rt_reg_bridge.v`` line      ``core_reset``    RAYS reads 141 7.67 ns after rst_n
101, ``held_q`` not reset                       rose, above the 0 counted since the
                                                core reset
``rt_dispatch_start.v`` line  ``fabric_reset``  dispatch start took 7 clk cycles
54, ``settle_q`` not cleared                    from the CTRL write to the first
on a rising enable                              ray, expected 9 or 10
============================  ================  ====================================

With these checks the sign-off command's bench, ``gatesim``, mutant and coverage
checks pass on both levels with the same draw and figures as release 1.2
(``runs/bench-faults.rst``).

Coverage
--------

The sign-off command's coverage check runs every run of this bench with line and
branch coverage and counts each module once, however many instances it has. Each
level needs 90% of its lines and 90% of its branches. The partition's check
counts the partition's modules in ``dut.u_part_0``, and the tile's check every
module of the tile. We first measured the bench as it stood, before
``special_inputs`` and the exclusions below, and then again with both.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - level
     - run (``--out``)
     - lines
     - branches
   * - partition
     - ``build/h_cov/part``, before
     - 99.45% (725 of 729)
     - 97.13% (406 of 418)
   * - tile
     - ``build/h_cov/tile``, before
     - 99.36% (1,246 of 1,254)
     - 97.65% (624 of 639)
   * - partition
     - ``build/h_cov/part3``, after
     - 100% (727 of 727)
     - 100% (416 of 416)
   * - tile
     - ``build/h_cov/tile3``, after
     - 99.84% (1,245 of 1,247)
     - 99.84% (633 of 634)

Both levels were above 90% before. What the bench missed then was the box
tester's handling of special inputs (a free axis, subnormal reciprocals, plane
distances below 2^-126, NaN and subnormal t_min and t_max), which
``special_inputs`` now covers, and the three places below that no input can
reach. We excluded those in the sign-off configurations, where each exclusion
states its reason.

=====================  ==========================  ====================================
module                 code                        why no input reaches it
=====================  ==========================  ====================================
``rt_nc_hit_queue``    issue spacing count down    At three lanes the spacing count
                                                   is loaded with 0, so it never
                                                   counts. It serves two lanes only.
``rt_power_seq``       ``default`` state           No transition leads to state
                                                   code 7.
``rt_dispatch_start``  ``IDLE`` without ``rise``   IDLE is entered only by reset or
                                                   a low enable, and both clear the
                                                   enable's registered copy, so an
                                                   enable seen high in IDLE always
                                                   rises.
=====================  ==========================  ====================================

The carry of an event counter into its upper half (``rt_counters``) is still
uncovered. It needs 65,536 events on one counter since the last reset or clear,
which takes more than 16,000 cycles at four node tests a cycle, twice the
workload run. That would add about 5 s to the bench, which the gate-level and
mutant checks repeat many times, so we left it out. The top's unit bench does
not reach it either.

``special_inputs`` passes in Verilator and in the four-state simulator (seed 1,
30 rays, 20 of which reference their leaf). In the sign-off command's bench check
(``build/h_cov/bench``) it took 1,257 cycles and 0.2 s, and all twelve runs
21.1 s of their 40. It is the twelfth run, the most that the command allows a
bench, so a further test has to join an existing run. We checked that its
expectations can fail: with the ray whose t_max is NaN expected to miss, the run
reports a leaf outside that ray's upper set and ends with ``BENCH FAIL``.

Unit benches
------------

The unit benches are run in the four-state simulator by ``make unit-4state``,
with the same rule for passing. Their Verilator runs belong to their own
makefiles and were not repeated here.

============================  ======================  ==========
bench                         runs                    four-state
============================  ======================  ==========
box tester                    ``LANES`` 3 and 2       pass
node cache                    ``LANES`` 3 and 2,      pass
                              seeds 1 to 3
partition                     seeds 1 to 3            pass
tile top with stand-ins       all tests               pass
============================  ======================  ==========

Scan shift at the top
---------------------

On the final tile netlist the sign-off command simulates each partition as its
RTL, as it does for any hardened block at the top. In the scan-shift step of
``power_faults`` the top's chains shift through its column registers, and test
mode holds the partitions' resets released, so the RTL partitions run on chain
data for 200 cycles while in the netlists their own chains shift. Their checks
state properties of functional operation, and at first they judged that data:
the node cache's check that ``cache_inv`` comes only with an idle cache fired 6
to 18 cycles into the shift, from every start (design review D6,
``runs/gatesim-power-faults.rst``).

Every check in the partition is now live from the partition's reset until its
``scan_en`` rises, and off from then until the next reset. The power-up that
follows the shift resets the partitions before anything reads their state, and
from that reset on the checks are live again. In functional operation
``scan_en`` stays low, so no check changed there. Synthesis keeps none of the
scope logic, and both levels' netlists are bit for bit those of release 1.0.

On the final tile netlist the step therefore checks the top: its chains shift
with the core and the fabric held in reset, ``rt_pwr_en`` stays high and
power-good does not fall, no control output goes unknown with the clamps open,
and after the next power-up every ray completes as the scoreboard expects. The
sign-off command's ``gatesim`` passes every run at both levels from all four
starts (three random and all ones) with the scoped checks
(``runs/check-scope.rst``). The partitions' own
chains are shifted by the scan shift check on both final netlists (``make -f
checks.mk scan-sim``).

``make -f checks.mk check-scope`` runs the harness ``tests/unit/scope`` on the
partition's RTL. It raises ``cache_inv`` with a ray in the node cache in the
first cycle of a shift, in its middle and after ``scan_en`` falls, where no
check may fire, then resets the partition and runs eight rays to completion.
``check-scope-spoilt`` raises the same ``cache_inv`` in functional operation,
and again after a shift and the reset that ends it, and passes only when the
node cache's check stops each run as its first error. In both cases the ray
is parked on a miss with its fill held back, so a lookup in flight is not the
moment tested.

Not covered
-----------

The sign-off command's runs at the top do not shift the partitions' own chains,
since it runs the partitions there as RTL. The scan shift check shifts them on
both final netlists instead, and it fails on a copy of the tile whose
``rt_pwr_en`` gate no longer sees test mode (design review R7, ``make -f
checks.mk scan-sim-spoilt``). Also not covered here: power-off corruption of
partition state (the RTL keeps its state while VDD_RT is off, so a lost ray
shows only as a ray inside the tile at power-off), and the box tester's
exact-arithmetic case, which only its unit bench runs.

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
simulator. ``tools/sim.mk`` holds the commands for both.

Structure
---------

============================  ===================================================
file                          contents
============================  ===================================================
``tb/rt_tile_tb.sv``          top: clocks, resets, the tile, register helpers,
                              bench scenes, run selection, watchdog
``tb/rt_tb_runs.svh``         the runs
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
                   :doc:`integration` requires. Injects end-ray updates, updates
                   with wrong ray check bits and updates to free slots. Holds
                   ``leaf_ready`` random or low, and can withhold updates.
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

Ports, in every cycle:

- No ray, update or fill is taken, and no result, leaf reference or node request
  is sent, while ``rst_n`` is low.
- After reset, the control outputs (``ray_ready``, ``res_valid``, ``leaf_valid``,
  ``upd_ready``, ``nreq_valid``, ``fill_ready``, ``rt_pwr_en``, ``hreadyout``,
  ``hresp``) are never unknown, nor is the data of a valid transfer. This is the
  check that the four-state runs add.
- ``res_valid`` and ``leaf_valid`` stay high with their data unchanged until taken.
- Node requests never exceed the 16 credits, and every request names a node line
  of the image and a miss slot that is not already outstanding.
- ``rt_pwr_en`` is high whenever ``test_mode`` is, and rises again only after
  power-good has been seen low. No ray is taken unless power-good has risen since
  ``rt_pwr_en`` rose.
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
       unit answering without hits. The fill bus is busy while the caches warm.
       The steady window opens when every partition is full and no node request
       has come for 100 cycles, and closes when the rays in flight fall below
       seven eighths of their peak. NODE_TESTS is sampled at both ends of the
       window (the cycle of a change in the shadow dates the value).
     - R1, R13, D1; throughput goal; activity for power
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
     - R6, R14, R15 (second part), P4; reset alone with an access after it
   * - ``fabric_reset``
     - ``hresetn`` alone in the middle of the workload, with a read of CTRL
       presented through the reset and taken in its first cycle after. The tile
       must drain and power down without losing a ray. Then four rounds of ROOT,
       CTRL and a poisoned ROOT written back to back, with ``hresetn`` 1, 3 and 5
       ``hclk`` cycles after the enable.
     - R15, P5; reset alone with an access after it
   * - ``backpressure``
     - Case ``updates`` with the table: ``res_ready`` at 40%, ``leaf_ready`` at
       50% with 40-cycle low windows, credits withheld for 150 cycles, fills with
       gaps, updates withheld, AHB polling with wait states from another
       subordinate.
     - R12; back-pressure on every output
   * - ``misses``
     - Case ``misses`` (3,145 node lines) with partition 7 disabled: random fill
       latency and order, error responses on eight lines, stale fills to
       partition 7, credits withheld. Then a scene with two nodes in one cache
       set, the first fill released 0 to 10 cycles after the second line's
       request, with rays joining both misses every cycle.
     - R2, R3, R14 (stale fills); credit exhaustion
   * - ``updates``
     - Cases ``updates`` and ``first_hit`` with the table, random end-ray updates
       and updates with wrong check bits. The last leaf-done is swept from 0 to
       32 cycles after the only leaf reference. An end-ray update is swept from 0
       to 40 cycles after the first leaf while the next node's fill is held, and
       the slot's next ray follows. The row scene checks that hits prune far
       leaves. Updates to free slots close the run.
     - R4, P1, D2
   * - ``deep``
     - Case ``deep`` (trail overflow and rays just within it) and case
       ``reserved``.
     - trail overflow, rejected rays
   * - ``power``
     - A stream of rays first measures when an off request stops dispatch at the
       ports. Then one ray into an idle tile is offered -4 to +4 cycles from that
       moment, with the tile off request, and the tile must reach off with no ray
       inside. Also a result held 1,000 cycles and then tile off, tile on during
       drain, and back-to-back off and on, with the regulator's delays varied and
       STATUS polled through every state.
     - R5, R8; AHB access in every sequencer state
   * - ``power_faults``
     - ``test_mode`` in reset; power-good that never rises (time-out error, no
       ray taken, error cleared); power-good lost with fills and updates owed,
       which must still be taken and counted as dropped; new rays after power
       returns. A ray inside at the loss may return at most once within 100
       cycles; one that appears later must have been held in the top's own
       registers and is then checked like any other ray.
     - R7 (port rule), R8, P4
   * - ``refit``
     - Cases ``refit_a`` and ``refit_b`` at the same addresses in two dispatch
       periods. Then the register map: invalid sizes and offsets, writes to
       read-only registers, reserved bits, transfers to another subordinate,
       CLEAR.
     - P3; register map
   * - ``box_tester`` case
     - Not run by this bench (a unit test of the box tester).
     - P2 in part

Every run applies the lower-set check of :doc:`reference_model`, so a box tester
that rounds the wrong way fails wherever a lower-set leaf is lost (P2).

Figures
-------

The workload run prints ``FIGURE node_tests_per_cycle`` and ``FIGURE leaf_share``
over its steady window, ``FIGURE cycles`` for the whole run, and
``FIGURE window_start_ns`` and ``FIGURE window_end_ns`` so that the power run can
take its activity from the window. The goal is at least 3.95 node tests a cycle,
and the leaf share must stay at or under 0.25. The off/on run prints
``FIGURE offon_cycles``.

Design review coverage
----------------------

=======  =================================================================
finding  where it is covered
=======  =================================================================
R1       ``workload`` at four node tests a cycle; the hit-step and queue
         assertions are the RTL's own
R2, R3   ``misses`` (same-set timelines, rays joining every cycle)
R4       ``updates`` (leaf-done sweep), one result per ray in every run
R5       ``power`` (offsets, held result), ``offon``
R6       ``core_reset``, ``offon``
R7       ``power_faults`` and the port rule in every run; scan shift is not
         part of this bench
R8       ``power``, ``power_faults``, the power-good port rules
R9-R11   layout and power runs, not this bench
R12      ``backpressure``
R13      ``workload`` (``leaf_share``)
R14      ``core_reset``, ``misses``, the credit check
R15      ``fabric_reset``, ``core_reset``
P1       ``updates`` (end-ray sweep with the fill held)
P2       lower sets in every run
P3       ``refit``
P4       ``core_reset``, ``power_faults``
P5       ``fabric_reset``
=======  =================================================================

Results
-------

The runs below were made against the RTL in the working tree while it was still
being written, with seed 1 and ``clk`` at 0.909 ns. They are a snapshot, not a
sign-off result.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 48

   * - run
     - cycles
     - Verilator
     - four-state
     - notes
   * - ``workload``
     - 8,122
     - pass, 2.9 s
     - pass
     - 3.993 node tests a cycle over a window of 4,945 cycles, leaf share 0.113
   * - ``offon``
     - 6,152
     - pass, 1.6 s
     - pass
     - 600 rays, each returned once
   * - ``core_reset``
     - 5,339
     - pass, 1.2 s
     - fail
     - miss 1
   * - ``fabric_reset``
     - 8,023
     - pass, 1.6 s
     - pass
     -
   * - ``backpressure``
     - 2,312
     - pass, 0.6 s
     - pass
     -
   * - ``misses``
     - 14,641
     - pass, 3.7 s
     - pass
     - 3,619 node requests, 7 error fills, 20 stale fills, at most 16 requests
       outstanding
   * - ``updates``
     - 9,284
     - pass, 1.8 s
     - fail
     - miss 1
   * - ``deep``
     - 3,183
     - pass, 0.8 s
     - pass
     - 24 rays end with trail overflow, 35 are rejected
   * - ``power``
     - 12,493
     - fail, 1.4 s
     - fail
     - miss 2
   * - ``power_faults``
     - 8,207
     - pass, 0.7 s
     - pass
     - 40 fills and 4 updates owed at the loss were taken and counted as dropped
   * - ``refit``
     - 3,606
     - pass, 0.9 s
     - pass
     -

The Verilator times add up to 17 s on a loaded machine. Every four-state run also
stops with failed RTL assertions (miss 3), which the table does not count.

Misses, each with its evidence at the ports:

1. First-hit rays whose hit arrives after the tile has finished traversing them
   end with code 0 and the hit bit (``08070095`` for ray ``70095`` in
   ``core_reset``, ``2807001d`` for ray ``7001d`` in ``updates``), where the
   reference model gives code 1 (``09070095``). :doc:`interface` says that a hit
   for a first-hit ray ends it with code 1, so this is taken as an RTL fault. It
   depends on update timing and showed in the four-state runs only.
2. A ray taken just after the off request reaches the sequencer stays inside
   the tile while STATUS reports off, and returns after the next power-up (ray
   ``f00028`` in the four-state run: taken at cycle 1,420, off at 1,707, leaf
   and result at 2,071 and 2,089). No ray is lost in RTL simulation, but drain
   must end only when the top's input and column registers are empty.
3. The node cache's assertion that no two live miss entries hold one set and
   way (``rt_node_cache.v`` line 408) fails at 455 ns in every partition in the
   four-state simulator, and after power-good is lost further node cache and
   scheduler assertions fail. Unknown entry state right after the partition
   reset is the likely cause.

Not covered by this bench: scan shift, the RTL's internal assertions beyond
their firing in these runs, power-off corruption of partition state (the RTL
keeps its state while VDD_RT is off, so a lost ray shows only as a ray inside
the tile at power-off), and the box tester's unit case.

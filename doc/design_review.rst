Design review
=============

The plan was reviewed before design work by reading the requirements and the plan
alone and working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults that could be shown with a
failing case were kept. A second reading of the plan added cases P1 to P5, and
our own work added the D rows. Each row names the test or run that covers it;
:doc:`verification` gives the runs and their results.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Picking while the hit queue has room ignores the three rays between pick
       and queue. With all hits, a ray waits six cycles, a 21-cycle hit step.
     - serious
     - Four credits from pick to data read (hit) or compare (miss), a queue of
       four; a credit freed by a read serves the pick of the same cycle.
     - RTL assertions (queue overflow, hit step over 20) in every bench run;
       ``workload`` at 3.98; Murphi runs ``pipeline_queue`` and
       ``pipeline_fill_first``.
   * - R2
     - Valid, pending and LRU in the one-port tag SRAM word are rewritten whole
       from stale copies, so a fill's valid is undone and the line stays pending.
     - serious
     - State bits in reset flops; the SRAM holds the two tags only, written at
       allocation.
     - Node cache unit bench (second miss 10 cycles before to 3 after the
       first fill); pending-way assertion; Murphi ``pipeline_whole_word``
       fails as it should.
   * - R3
     - Compare on a tag read one cycle old: a ray joining in its fill's cycle is
       never woken, and two misses one cycle apart take one victim.
     - serious
     - Compare and victim choice use the flops with allocations and fills
       bypassed; a held way is never a victim; a ray joining in the fill cycle
       is woken.
     - Murphi ``pipeline_set`` and ``pipeline_stale_compare``; node cache unit
       bench (join in the fill cycle, misses one cycle apart); ``misses``;
       ownership assertions.
   * - R4
     - A ray that finishes with a leaf outstanding never sends its result, or
       sends two.
     - serious
     - One sender: a result stage sends a slot that is finished, has no leaf
       outstanding and has not sent.
     - ``updates`` (last leaf-done swept from 0 to 25 cycles across the final
       child select); one result per ray id in every run.
   * - R5
     - Drain ignores the top's own registers, so a ray in a column register is
       lost at power-off, and a held result is dropped.
     - serious
     - Drain waits for counts, registers and misses; the top's output registers
       finish their handshakes while off.
     - ``power`` (off request at -4 to +4 cycles around one ray; result held
       1,000 cycles, then off); top unit tests ``drain_offsets`` and
       ``power_cycle``.
   * - R6
     - Tag state unknown after power-up and pending after a core reset.
     - serious
     - State bits are reset flops (R2).
     - ``core_reset`` and ``offon`` on the RTL; the off/on four-state run on
       the final netlists of release 1.0 (tile-route-12g and part-finish-7,
       ``make -f checks.mk offon``: 6,103 cycles, every flop unknown after
       power-up, pass, ``runs/release-1.0.rst``); the sign-off command's
       gate-level runs from random starts and all ones on the partition's
       netlists (``runs/closure-reset.rst``).
   * - R7
     - ``rt_pwr_en`` follows the scanned sequencer in scan shift, so VDD_RT can
       drop while chains shift.
     - serious
     - ``rt_pwr_en`` is ORed with ``test_mode`` after the last flop.
     - RTL assertion; ``power_faults`` shifts with ``test_mode`` high; top unit
       test ``test_mode``; the scan shift of all 35 chains on the final
       netlists of release 1.0 with ``rt_pwr_en`` high at every edge
       (``make -f checks.mk scan-sim``, pass, ``runs/release-1.0.rst``).
   * - R8
     - A tile-on request during drain releases reset on a power-good that is
       about to fall.
     - serious
     - Power-down waits for power-good low and a minimum off time; power-up
       waits for a new rise; errors for a lost or missing power-good.
     - ``power`` and ``power_faults``; top unit tests ``never_good``,
       ``good_lost``, ``on_during_drain``, ``off_during_power_up``;
       release-order assertion.
   * - R9
     - The south strip is too thin for the horizontal wires across it (79% of
       M4 and M6 tracks).
     - serious
     - Column-first arbitration; strip height from the worst cut at 50% of the
       tracks (80 um).
     - Top global route after placement (placement of tile-route-8): no
       overflow, the worst cut uses 61% of the M4 tracks; the planned 50% sized
       the strip's height, and at 61% the top routes with no violation
       (``doc/floorplan.rst``, Congestion).
   * - R10
     - The kit's SRAM Liberty charges power on every edge, four times the
       specified read power.
     - serious
     - Run-time Liberty copies without internal power; the specified read powers
       added for the analysis.
     - Sign-off power and drop runs at each level.
   * - R11
     - Hold buffers at about 1,300 SRAM inputs a partition were not in the cell
       budget.
     - minor
     - Counted in the placed estimate; room kept along the SRAM pin edges.
     - Hold buffers after the partition's clock tree (part-cts-3).
   * - R12
     - Child select stalls or drops a leaf when the leaf register is full.
     - minor
     - It writes back with the child still in the trail and repeats later.
     - ``backpressure`` (``leaf_ready`` low 40 of every 100 cycles, every leaf
       checked in order).
   * - R13
     - Four node tests a cycle need at most one leaf hand-off in four.
     - minor
     - The workload prints the hand-off share.
     - ``workload`` (``leaf_share`` 0.14).
   * - R14
     - A core reset alone restarts the credit count while old credits return,
       and old fills land on reused miss slots.
     - minor
     - ``rst_n`` also resets the L1's state for the tile; a fill with no live
       entry is dropped and counted.
     - ``core_reset``; top unit test ``resets``; Murphi ``link`` and the
       failing ``link_own_reset``; credit assertion.
   * - R15
     - An ``hresetn`` alone makes the core load a zero root mid-traffic.
     - minor
     - The root is taken only when the synchronized dispatch enable rises.
     - ``fabric_reset``; top unit test ``root_capture``.
   * - P1
     - An end-ray update frees a slot while the ray's step or miss is live; the
       fill then gives the next ray in the slot a second step.
     - serious
     - A result waits until the slot has no step in flight and is not parked;
       a finished ray hands off no leaf.
     - ``updates`` (end-ray sweep landing while parked and before the
       request).
   * - P2
     - One rounded frame origin per axis cannot be conservative for both entry
       and exit planes, and a bit-exact model hides the missed boxes.
     - serious
     - Lower and upper bounds of the transformed origin, each used where it is
       conservative; infinite reciprocals defined.
     - Box tester self-check against exact arithmetic (the one-origin variant
       fails); every bench run checks the leaves that the exact test
       reaches.
   * - P3
     - Node caches keep old lines when the BVH is rebuilt at the same addresses.
     - serious
     - When dispatch enable rises the tile waits for idle, clears every cache
       and then takes the root.
     - ``refit`` (BVH changed in place between two enables).
   * - P4
     - After power-good loss or a core reset, late fills and updates land on
       reused miss slots and ray slots.
     - serious
     - Fills and updates still owed are taken and dropped after power-good
       loss; updates carry ray check bits; ``rst_n`` also resets the primitive
       unit's state for the tile.
     - ``power_faults`` and ``core_reset`` (late fills and updates dropped and
       counted); Murphi ``link_early_power_up`` fails as it should.
   * - P5
     - A root written one ``hclk`` cycle after the enable can be captured half
       changed.
     - serious
     - The root is copied into a holding register when the enable is written,
       and neither a write nor ``hresetn`` changes it until the core has it.
     - ``fabric_reset``; top unit test ``root_capture`` (root written one
       ``hclk`` cycle after the enable; ``hresetn`` one cycle after it).
   * - D1
     - An age matrix for oldest-first picks costs about 2,000 flops and a
       64-wide compare in each partition.
     - minor
     - Round-robin from the slot after the last pick; every ready ray is picked
       within 64 picks.
     - ``workload``; hit-step assertion.
   * - D2
     - A hit update writes the distance without reading it, so a late, longer
       distance would lengthen a ray.
     - minor
     - The primitive unit sends only shorter distances (:doc:`interface`,
       "Update"); stated in :doc:`integration`.
     - ``updates``.
   * - D3
     - The partition came out at about 40,800 cells at three lanes and 40,400
       at two, against the plan's 26,000; by count alone two lanes would be
       chosen.
     - minor
     - Three lanes kept, because two cap the tile at 2.67 node tests a cycle,
       below the four that the requirements ask for; the core grows to
       184.6 x 144.7 um (runs ``synth-lanes.rst``).
     - ``workload`` at 3.98; partition placement and routing runs.
   * - D4
     - Wires of 500 to 600 um across the strip from the far columns to the
       shared output registers missed the cycle by up to 418 ps.
     - serious
     - Results, leaf references and node requests pass a merge register in
       each half of the tile; event pulses are summed per half. The tile still
       sends one a cycle when both halves have traffic.
     - tile-place-13 (-18.5 ps); ``workload``, ``backpressure``.
   * - D5
     - Repair adds about 17,000 buffers to the top, mostly on the column
       registers' data to the partitions, so the top places 35,451 cells
       against the 30,000 ceiling.
     - minor
     - Column registers hold the complement (1,683 fewer cells). Placed and
       routed counts are no ceiling; synthesis is held to 1.5 times the
       locked count, and the top's growth in layout is accounted for by class.
     - tile-place-13 and tile-place-15; ``runs/tile-cells.rst``; 15,288
       cells synthesized and 55,331 routed in release 1.0 (tile-route-12g).
   * - D6
     - In the scan-shift step of ``power_faults`` on the final tile netlist,
       the partitions (simulated as RTL, as the sign-off command does for a
       hardened block at the top) run on the top's chain data with their resets
       released by test mode. Their checks judged that data as functional
       state: the node cache's check that ``cache_inv`` comes only with an idle
       cache fired 6 to 18 cycles into the 200-cycle shift, from every start.
     - minor
     - Every check in the partition is live from the partition's reset until
       its ``scan_en`` rises, and off from then until the next reset. No check
       changed in functional operation, and synthesis keeps none of the scope
       logic: both levels' netlists are bit for bit those of release 1.0.
     - The sign-off command's ``gatesim`` at both levels from all four starts
       (``runs/check-scope.rst``); ``make -f checks.mk check-scope`` and
       ``check-scope-spoilt`` (the check still fires on ``cache_inv`` with a
       ray in the node cache, before a shift and after the reset that ends
       one).

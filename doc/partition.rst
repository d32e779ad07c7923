Traversal partition
===================

A partition (``rt_part``) traverses up to 64 rays at once. Each ray lives in a
slot (0 to 63). A slot's static fields sit in the ray store's 64x256 SRAM, its
current node, hit distance, depth and return flag in the state register file,
and its 21 trail levels in the two trail register files. The scheduler picks one
ready slot a cycle; the slot's node is looked up in the node cache; hits go on
through the box tester and child select, misses park until their fill.

Ports
-----

The partition's links have the tile's formats with the partition field taken out,
because the top inserts it. Inside the tile every link, node requests included,
is valid/ready.

==============  ===  ====  ====================================================
port            dir  bits  use
==============  ===  ====  ====================================================
``clk``         in   1     gated partition clock from the top
``rst_n``       in   1     synchronous reset from the top's sequencer
``scan_en``     in   1     scan shift enable, also the clock gates' test enable
``scan_in``     in   4     four chains
``scan_out``    out  4
``root_line``   in   26    root node line address, steady while rays run
``cache_inv``   in   1     one-cycle pulse: clear every valid bit of the node
                           cache; the top sends it only while the partition is
                           idle
``ray_*``       in   288   tile ray format
``res_*``       out  32    tile result format
``leaf_*``      out  61    tile leaf format without bits 32:30: ray id 23:0,
                           slot 29:24, line 55:30, count 59:56, first hit 60
``upd_*``       in   45    slot 5:0, distance 37:6, hit 38, leaf done 39,
                           end ray 40, ray check 44:41
``nreq_*``      out  29    line 25:0, miss slot 28:26
``fill_*``      in   517   line data 511:0, response 513:512, miss slot
                           516:514
``idle``        out  1     no slot in use, no miss live, input registers empty
``ev_*``        out  1     one-cycle event pulses: node tested, miss allocated,
                           fill dropped, update dropped
==============  ===  ====  ====================================================

Hit step
--------

Stage names are used across the RTL. An SRAM access takes one cycle: its address
is registered by the SRAM at the end of one cycle and its data comes out in the
next, where it is registered.

=====  ==========================================================================
stage  work
=====  ==========================================================================
P      scheduler picks a ready slot and clears its ready bit; the slot addresses
       the state register file; one hit-queue credit is taken
R      state read: current node, hit distance, depth, return flag; the node's set
       addresses the tag SRAM
T      tag read: both tags of the set registered
C      compare against the valid and pending flops with every allocation and fill
       up to this cycle bypassed in, and against the live miss entries; a hit
       enters the hit queue (or issues at once), a miss joins or allocates a miss
       entry and parks, or is sent back to ready when nothing can be allocated;
       a miss returns its credit here
Q      hit queue, four entries, 0 to 4 cycles
X      issue: the data SRAMs (address {way, set}), the ray store's static SRAM
       and both trail register files are addressed with the slot; the credit
       returns here and can serve the pick of the same cycle
D      SRAM data out, into the box tester's input register
DR     data register
T1-T2  frame transform
S1-S4  slab tests, children 0-2 then 3-5 (three lanes)
CS1-2  child select
W      state and trail write, ready bit set or slot finished, leaf handed off
=====  ==========================================================================

From P to W is at most 19 cycles, 15 with an empty hit queue. The box tester takes
a node every ceil(6 / LANES) cycles (2 at three lanes), so issues are at least
that far apart, and a fill writes the data SRAMs in a cycle between issues.

Units
-----

``rt_scheduler``
  ready bits, pick, hit-queue credits.
``rt_ray_store``
  static SRAM (new rays, issue reads, result reads), state register file (pick
  reads; writes from W, updates and new rays, in that priority, with the bit mask
  so that W never writes the distance and updates write only the distance).
``rt_trail_store``
  two trail register files, read at issue and written at W with the bit mask.
``rt_node_cache``
  tag SRAM, valid, pending and LRU flops, miss queue, hit queue, fill register,
  four data SRAMs, node requests.
``rt_box_tester``
  frame transform and slab lanes, with a sideband carried at the same latency.
``rt_child_select``
  nearest unvisited hit child, trail update, descend, leaf hand-off or backtrack.
``rt_result_stage``
  picks finished slots and sends their results.
``rt_slot_table``
  per-slot state, finished flag, status, leaf count, ray check bits.

Internal interfaces
-------------------

The state register file word is: node line in 25:0, hit distance in 57:26,
depth in 62:58, return flag in 63. The node cache takes it at R as
``lookup_state`` and hands it back with the slot at X as ``issue_state``.

Node cache outcomes, one cycle each:

- ``park_valid``: the slot waits on a miss entry. A slot that joins an entry in
  the cycle of its fill is not parked but appears in ``wake_mask``.
- ``retry_valid``: nothing could be allocated (miss queue full, or both ways of
  the set held); the slot is ready again.
- ``credit_miss``: the credit of a miss or retry comes back at C; ``issue_valid``
  returns a hit's credit at X.
- ``hold_pick``: the scheduler picks nothing in this cycle, which leaves the tag
  SRAM free in the next one for a tag write.
- ``wake_valid``/``wake_mask``/``wake_error``: a fill has ended the wait of these
  slots; with ``wake_error`` they end with end code 3, otherwise they are ready.
- ``release_valid``: the slot's result was sent and the slot is free.

The box tester's ``out_key`` holds six 16-bit entry keys (child i in 16i upward)
that order as unsigned integers the way the conservative entry distances order.
Its latency from ``in_valid`` to ``out_valid`` is fixed for a given ``LANES``, and
it takes a new node every ceil(6 / LANES) cycles.

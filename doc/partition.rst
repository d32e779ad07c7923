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
``rst_n``       in   1     synchronous reset from the top's sequencer,
                           registered once (see `Reset`_)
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
``idle``        out  1     no slot in use, no miss live, input registers
                           empty; low in reset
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
``rt_ray_input``
  ray input register, slot allocation and the two initial writes of a new ray.
``rt_update_input``
  update register (U1), check against the slot, apply register (U2).
``rt_lowest64``
  lowest set bit of 64, shared by the scheduler, allocation and the result stage.
``rt_step_check``
  the hit-step assertion (no logic).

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

Traversal
---------

Traversal is stackless. A slot keeps its current node line, its depth ``d``
(0 at the root, at most 20), a return flag and its hit distance in the state
word, and 21 trail levels of six bits in the trail store. Trail level ``L`` is
the mask of children of the level-``L`` node that are still to be visited, and
it is valid only while the return flag is set for that level. Level ``L`` sits
in bits 6L+5:6L of the 128-bit concatenation {upper file, lower file}, so level
10 straddles the two files.

One step tests the current node. The box tester returns the hit mask ``H`` and a
16-bit entry key per child, and child select masks ``H`` with the child types
(1 internal, 2 leaf; 0 and 3 never count). The unvisited set is

    U = (return ? trail[d] : 6'b111111) & H

and the step does exactly one of the following:

==============================  ==================================================
case                            effect at W
==============================  ==================================================
``U`` empty, parent line 0      ray finished, end code 0
``U`` empty, parent line not 0  node = parent line, depth d - 1, return = 1
nearest child internal, d < 20  trail[d] = U without it; node = base line + c,
                                depth d + 1, return = 0
nearest child internal, d = 20  ray finished, end code 4 (trail overflow)
nearest child leaf              leaf reference handed off (line base line + c,
                                its count); trail[d] = U without it; node and
                                depth unchanged, return = 1; leaf count + 1
nearest child leaf, register    trail[d] = U with the child still in it; node and
full or 15 leaves outstanding   depth unchanged, return = 1; the step repeats
==============================  ==================================================

The nearest child is the one in ``U`` with the smallest key, ties going to the
lower index. The base line is node bits 439:414 and the parent line bits
471:446 (the pointers shifted right by six). The trail level of ``d`` is written
at every W, through the bit mask, so the state and trail words of a slot never
need clearing: a level is always written by a descent or a leaf step before a
step with the return flag reads it.

Take a ray that enters the root (depth 0) and hits children 0 (internal) and 2
(leaf), child 0 nearer. The first step descends into child 0 with trail[0] =
000100. When child 0's subtree is done, the ray backtracks to the root with the
return flag set, so the next step sees ``U`` = trail[0] & ``H`` = 000100 and
hands off leaf 2, writing trail[0] = 0. The step after that finds ``U`` empty at
the root, whose parent pointer is 0, and the ray finishes with end code 0.

Child select never waits. When the leaf output register is full at W, or the
ray already has 15 leaf references outstanding, the step writes the trail level
back with the leaf still in it and the return flag set, and the slot is ready
again, so the same node is fetched and the leaf chosen once more. A ray ended by
an update while its step was in flight hands off no leaf and does not become
ready. An update that ends the ray in the W cycle itself is seen by W.

Stages CS1, CS2 and W
~~~~~~~~~~~~~~~~~~~~~

CS1 is the cycle of ``out_valid``. It forms ``U`` and picks the nearest child
with fifteen key comparisons. CS2 makes the decision: leaf or internal, the
child line (one 26-bit add), the overflow and root tests, and the next state.
W holds the decision in registers and drives the state write, the trail write,
the leaf register and the slot table. Only the leaf hand-off is decided in W
itself, from the leaf register's full flag and the slot's finished flag and leaf
count.

The state word written at W never includes the distance bits. The return flag is
always written. Node and depth are written only when the ray moves (descent or
backtrack), so a leaf step or a repeat leaves them as they are. A finishing step
writes no state word.

Sideband
~~~~~~~~

Child select needs fields that the box tester does not use, so they ride
through it on ``in_side`` (``SIDE_W`` = 129). They are gathered at D from the
registered issue state, the trail read, the node data and the static SRAM.

=========  ======================================================================
bits       field
=========  ======================================================================
5:0        slot
10:6       depth
16:11      entry mask: trail[d] when the return flag is set, else 111111
42:17      child base line (node 439:414)
68:43      parent line (node 471:446)
104:69     child types and counts (node 507:472)
128:105    ray id (static 23:0)
=========  ======================================================================

The node line is not carried, because W never rewrites it unless the ray
moves. ``in_tmax`` is the distance of the issue state, registered at X.

Slots
-----

Every slot has flops in the slot table and its ready bit in the scheduler.

==============  =====  ==========================================================
flop            bits   meaning
==============  =====  ==========================================================
busy            1      allocated; cleared on the result handshake
stepping        1      from allocation to the first ready, and from each pick to
                       the end of that step (W, retry or wake), parked time
                       included
finished        1      the ray has ended; never cleared by a step in flight
end code        3      the first end code; later ones are ignored, except
                       a first hit over end code 0
hit             1      an update with the hit bit was taken
first hit       1      ray flag 24
ray check       4      ray id 3:0
leaf count      4      leaf references handed off and not yet done, at most 15
ready           1      in the scheduler: may be picked
==============  =====  ==========================================================

The events that change them:

================================  ==============================================
event                             effect
================================  ==============================================
allocation (new ray)              busy, stepping; finished, hit and leaf count
                                  cleared; first hit and ray check loaded
both initial writes done          stepping cleared; ready, or finished with end
                                  code 5 if ray flags 27:25 are not zero
pick                              ready cleared, stepping set
W                                 stepping cleared; ready unless the step
                                  finished the ray or the ray is finished;
                                  finished with end code 0 or 4; leaf count + 1
                                  on a hand-off
park                              none (the slot stays stepping)
retry                             stepping cleared, ready unless finished
wake                              stepping cleared; ready unless finished, or
                                  finished with end code 3 on ``wake_error``
update, hit                       hit set; finished with end code 1 if first
                                  hit, and end code 0 of a finished first-hit
                                  ray becomes 1
update, leaf done                 leaf count - 1 (never below 0)
update, end ray                   finished with end code 2
result handshake                  busy cleared, ``release_valid``
================================  ==============================================

When two events end a ray in one cycle, the update's end code is kept. A ray
that ran out of nodes has end code 0 and is finished, but its result still waits
for the leaf-done updates. A hit for a first-hit ray that arrives in that time
changes the end code to 1, because the primitive unit found a hit before the ray
ended. Every other end code stays as first set (a ray with a trail overflow
keeps code 4 after a late hit, for example). An update
that ends a ready ray also clears its ready bit, and a W, retry or wake of a
ray that an update ends in the same cycle does not set it.

A slot may send its result when it is busy and finished, not stepping, and has
no leaf outstanding. Because stepping covers parked time, a ray ended by an
update while parked keeps its slot until its wake arrives, and a ray ended while
its step is in flight keeps it until W. Without that, the slot's next ray could
be woken or written by the old ray's step.

Scheduler
---------

The scheduler holds the 64 ready bits and picks one a cycle. "Oldest first" is
approximated by round robin from the slot after the last pick: a thermometer
mask marks the slots above the last pick, the lowest ready slot under the mask
wins, and the lowest ready slot of all wins when none is under it. The request
bits below the winner are exactly the next mask, so the loop from the ready bits
through the pick back to the ready bits and the mask is two 64-bit prefix ORs and
a few gates. A true age order would need an age matrix of about 2,000 flops and a
64-wide compare, about the size of a whole partition's scheduler and slot table.

A pick needs a hit-queue credit. There are four at three lanes: a pick takes
one, ``credit_miss`` and ``issue_valid`` each return one, and a credit returned
by ``issue_valid`` serves the pick of the same cycle. Nothing is picked while
``hold_pick`` is high.

At two lanes the scheduler has three credits. Issues are then three cycles
apart and the box tester takes 8 cycles, so a fourth queued hit would reach W
23 cycles after its pick, which the unit testbench showed under all-hit
traffic. With three credits the wait is at most 5 cycles and the step stays
within 20, while three credits still cover the trip from pick to issue.

SRAM ports
----------

===================  ========  =================================================
memory               port      users, highest priority first
===================  ========  =================================================
static SRAM          single    issue read at X, result read, new-ray write
state file           read      pick (P)
state file           write     W, update distance, new-ray state word
trail files          read      issue (X)
trail files          write     W
===================  ========  =================================================

Issues come at most every ceil(6 / LANES) cycles, so result reads and new-ray
writes find the static SRAM free in between. Updates wait only for W, which
also comes at most every ceil(6 / LANES) cycles.

New rays
--------

A ray is taken into the ray input register (clock-gated) when ``ray_ready`` is
high. In the next cycle it takes the lowest free slot, and then its static
fields (``ray_data`` 255:0) and its state word (root line, ``t_max`` as the
distance, depth 0, return 0) are written as their ports come free. Once both
are written, the slot is ready, or finished with end code 5 if a reserved flag
is set. ``ray_ready`` is a flop, low in reset and high from the first cycle after
it while the register is empty, so the partition takes a ray every third cycle
at most.

Updates
-------

An update is taken into U1 when ``upd_ready`` is high. U1 drops it (one
``ev_upd_drop`` pulse) when the slot is free, when the slot's result is already
in the result stage, or when the ray check differs; otherwise it moves to U2.
U2 writes the distance (hit only) through the bit mask and applies the flags to
the slot table in the same cycle, and it waits while W holds the state file's
write port. ``upd_ready`` is a flop set while U1 will be empty, so one update is
taken every second cycle at most.

Results
-------

The result stage handles one slot at a time. It takes the lowest candidate
slot, reads its static word when the SRAM is free, and in the next cycle loads
the result register (clock-gated) with the class (flags 31:28), the hit flag,
the end code and the ray id. On the handshake the slot is freed and
``release_valid`` tells the node cache. A result therefore takes at least four
cycles.

Reset
-----

``rst_n`` comes from a register in the top's sequencer and goes to a single
flop, ``reset_n_q`` in ``rt_part``, which is the reset of every unit. Before this
register the top's reset flop drove about 7,000 loads directly, and its buffer
tree took about 380 ps of the 909 ps cycle out of the input budget. The register
is kept by synthesis like every other register and is named so that the
reset tree can be found in the netlist.

Every unit therefore enters and leaves reset one cycle after ``rst_n``. Take
``rst_n`` low before edge 1. ``reset_n_q`` is low after edge 1, and the units are
reset at edge 2 and every edge after it while ``rst_n`` stays low. To keep the
port behaviour of a direct reset, the six handshake outputs (``ray_ready``,
``res_valid``, ``leaf_valid``, ``upd_ready``, ``nreq_valid``, ``fill_ready``) are
ANDed with ``reset_n_q``, so they are low from edge 1 on and no transfer completes
on an edge that resets its unit. ``idle`` and the event outputs are reset flops
and follow at edge 2. When ``rst_n`` rises before edge R, the units leave reset at
edge R + 1, and the handshake outputs show their reset values (all low) until
then, so the first transfer after reset is taken by the usual handshake. The top
releases isolation four cycles after ``rst_n``, so this extra cycle is not seen
at the tile ports.

The top stops the partition clock when it asserts ``rst_n`` and restarts it under
reset at power-up. ``reset_n_q`` then still holds its value from before the clock
stopped, so the first edge after power-up can run one ordinary cycle on whatever
state the flops hold. The partition is isolated for the whole reset (15 cycles
with the clock running), so nothing of that cycle leaves it, and the next edge
resets every unit.

Timing
------

Every output is driven by a flop of its own (``idle`` and ``ev_node_test``
included), because the 400 ps output budget leaves about 100 ps inside the
partition. The handshake outputs add one AND gate with ``reset_n_q`` after their
flop. The known single-cycle loop is the scheduler's pick and ready clear.

Quick synthesis at SS with the implementation constraints (909 ps, 30 ps
uncertainty, 5% derate) gives the following, as estimated with the layout
allowance of synthesis. These figures are from synthesis only.

==========================================  ========  ==========  =============
run                                         cells     registers   worst slack
==========================================  ========  ==========  =============
pipeline only (node cache and box tester    10,498    1,919       +2 ps
as black boxes)
whole partition                             40,328    6,982       -22 ps
==========================================  ========  ==========  =============

The only failing path of the whole partition was ``rst_n`` to ``fill_ready``
inside the node cache, a path from input to output that the port budgets cannot
hold. ``fill_ready`` now comes from a flop and ``rst_n`` feeds only ``reset_n_q``,
which removes that path. These figures have not been rerun since. The tightest paths of the pipeline are the output flops (``res_valid``
+0.3 ps) and the leaf counters of the slot table (+1.8 ps), which a new ray's
allocation reaches through the lowest-free-slot search. The report of
synthesis without layout buffering shows far worse slack on nets of high fanout
(the state file's write mask), which placement buffers.

Verification
------------

The unit testbench (``tests/unit/part``) runs the partition against a small
BVH of 70 nodes served by a memory model with random fill latency and error
fills on one node, and a primitive-unit model that answers every leaf reference
with an update after a random delay, sometimes with a hit, sometimes ending the
ray, and sometimes preceded by a stray update with a wrong ray check. A
reference traversal in the testbench predicts each ray's leaf references and
end code. The scene covers nested internals, a reserved child type, a node in a
scaled frame, a fill error (end code 3) and a chain deeper than the trail (end
code 4). The 400 rays include rays that miss everything, rays with a reserved
flag, first-hit rays and rays cut short by ``t_max``. Leaf references are held
back for 45 cycles and results for 60.

Each ray must get exactly one result, after its last leaf done, with the right
class, hit flag and end code. A ray that got no hit and no end-ray update must
produce exactly the predicted leaf references in order; other rays must produce
a subsequence of them, and a closest-hit ray must still see every leaf that
starts before its final hit. Every stray update must be dropped. The reference
uses exact arithmetic, so with the real box tester rays that pass within its
rounding error of a box or tie on keys get the result checks only; with the
behavioural stand-ins in ``tests/unit/part/standin`` every ray is checked in
full. The hit-step assertion (at most 20 cycles from pick to W, park or retry)
and the scheduler's credit assertion run throughout. The testbench also checks
that the six handshake outputs are low and known from the second edge of reset
on. It runs unchanged in the four-state simulator, where its check that no
control output is unknown after reset has effect.

The assertions of the partition are immediate assertions in clocked blocks or
concurrent SVA, which Verilator (with ``--assert``) and the four-state simulator
both run. Each is disabled while its unit is in reset. Immediate ones sit under
``if (rst_n)``, and concurrent ones have ``disable iff (rst_n !== 1'b1)``, so an
unknown reset in the first cycles of a four-state run also disables them. They
read fields behind a valid bit (a miss entry's line and way, a parked slot's
entry) only where that bit is set.

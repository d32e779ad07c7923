Node cache
==========

Each partition has its own node cache (``rt_node_cache``): 256 lines of 64 bytes in
two ways of 128 sets, an 8-entry miss queue and a 4-entry hit queue in front of the
data SRAMs. A line address has 26 bits, the low 7 of which select the set and the
high 19 form the tag.

The two tags of a set share one word of the 128x64 tag SRAM (way 0 in bits 18:0,
way 1 in bits 37:19, the rest written as zero). The word is written only when a
line is allocated. Valid, pending and LRU bits live in reset flops, five per set,
so the state of a line is never rewritten from an old copy, and every reset starts
with an empty cache. Line data sits in four 256x128 SRAMs, one 128-bit quarter
each (quarter q holds node bits 128q+127:128q), addressed with ``{way, set}``.

We assume the reader knows the partition pipeline (stages P R T C Q X D) from the
partition specification, section Hit step.

Units
-----

====================  ==============================================================
module                contents
====================  ==============================================================
``rt_node_cache``     T and C registers, compare and victim choice, outcome
                      registers, fill check and write, data SRAMs
``rt_nc_tags``        tag SRAM, tag write pipeline, tag word merges at T and C
``rt_nc_state``       valid, pending and LRU flops, read at T, merge at C
``rt_nc_miss_queue``  eight miss entries, line compare, node request register
``rt_nc_waiters``     per slot: parked, woken, entry number; wake outputs
``rt_nc_hit_queue``   four queued hits, issue register (stage X), issue spacing
``rt_nc_fill``        fill register with its clock gate
====================  ==============================================================

Ports
-----

Names are those of the partition specification. The outcome of a compare at C is
registered and reported in the following cycle, which is also the earliest issue
cycle X of a hit, so all outcomes of a lookup leave from flops in the same cycle.

=================  ===  =====  =====================================================
port               dir  bits   use
=================  ===  =====  =====================================================
``cache_inv``      in   1      one-cycle pulse while idle: clear every valid and LRU
                               bit
``lookup_valid``   in   1      stage R: raw state register file output of the picked
``lookup_slot``    in   6      slot; ``lookup_state[6:0]`` addresses the tag SRAM in
``lookup_state``   in   64     the same cycle, the line is ``lookup_state[25:0]``
``park_valid``     out  1      cycle C+1: the slot waits on a miss entry
``park_slot``      out  6
``retry_valid``    out  1      cycle C+1: nothing could be allocated, slot is ready
``retry_slot``     out  6      again (same register as ``park_slot``)
``credit_miss``    out  1      cycle C+1: hit-queue credit of a miss, a join or a
                               retry
``hold_pick``      out  1      the scheduler must not pick in this cycle; the tag SRAM
                               is written in the next one
``issue_valid``    out  1      stage X, from the issue register; returns a hit's
``issue_slot``     out  6      credit; the pipeline addresses its own SRAMs with the
``issue_state``    out  64     slot in this cycle
``node_data``      out  512    stage D: raw data SRAM outputs, quarter 0 in 127:0
``wake_valid``     out  1      cycle after a fill write: these slots stop waiting;
``wake_mask``      out  64     with ``wake_error`` they end with end code 3; the mask
``wake_error``     out  1      can be empty when every waiter was released
``release_valid``  in   1      the slot's result was sent and the slot is free
``release_slot``   in   6
``nreq_valid``     out  1      node request, held until ``nreq_ready``;
``nreq_ready``     in   1      ``nreq_data`` is {entry number, line}
``nreq_data``      out  29
``fill_valid``     in   1      fill; ``fill_ready`` is high while the fill register is
``fill_ready``     out  1      empty and ``rst_n`` is high
``fill_data``      in   517
``idle``           out  1      nothing in T or C, no entry in use, fill register, hit
                               queue, issue register, tag writes and outcome
                               registers empty
``ev_miss``        out  1      one pulse per allocation, in cycle C+1
``ev_fill_drop``   out  1      one pulse per dropped fill
=================  ===  =====  =====================================================

Lookup pipeline
---------------

==========  ====================================================================
stage       work
==========  ====================================================================
R           set addresses the tag SRAM; the lookup is registered into T
T           tag word out of the SRAM, merged with the two older pending tag writes
            and registered; the set's five state bits read from the flops and
            registered
C           tag word merged with the newest tag write, state bits merged with the
            previous cycle's compare and fill; line compared with the miss
            entries; join, hit, allocate or retry decided; flops and entries
            updated at the end of the cycle
C+1         outcome registers; a hit is in the issue register (X) or the hit
            queue
X, D        data SRAMs addressed in X, data out in D
==========  ====================================================================

Compare
~~~~~~~

The compare works on exactly the state of the end of the previous cycle:

* the miss entries are flops and are read directly, so every allocation and fill
  up to the compare's cycle is seen;
* the state bits read at T miss one cycle of updates, which the C merge adds back
  from registered copies of the previous cycle's compare (allocation or LRU) and
  fill (valid or error);
* the tag word read at R misses tag writes that have not reached the SRAM, which
  the T and C merges add (see `Tag writes`_).

An assertion checks at every compare that the merged state bits equal the flops.

The outcome is chosen in this order:

1. **Join.** The line matches a miss entry (an entry waiting for its fill). The
   slot parks on that entry.
2. **Hit.** A valid way has the tag. Valid and pending are never both set, so a
   pending way never hits. The hit way becomes most recently used.
3. **Allocate.** A free entry exists and at least one way is allowed. The entry
   takes the line and the victim way, the way's valid bit is cleared and its
   pending bit set, the LRU bit points at the other way, and a tag write starts.
   The slot parks on the new entry.
4. **Retry.** No free entry, or both ways are held. The slot is sent back.

A way is allowed as a victim when it is not pending and no entry in use holds it.
An entry is in use while it waits for its fill and, after an OKAY fill, while a
ray woken by that fill has not yet replayed (see `Woken rays`_). Between two
allowed ways, we take the invalid one where exactly one is invalid, else the LRU
way.

Tag writes
~~~~~~~~~~

An allocation at C in cycle a holds the pick in a+1 (``hold_pick`` comes from a
flop, to stay off the scheduler's pick loop), so stage R is empty in a+2 and the
tag SRAM is written then. A lookup in R at cycle r reads the SRAM at the end of r,
so it sees the words of allocations up to r-3. An allocation at r-2 cannot exist,
because its write in cycle r would leave no room for the lookup. Allocations at r-1
and r are still in the write pipeline at T and are merged there, and an allocation
at r+1 is merged at C (cycle r+2). The newest word for the set wins.

The word written by an allocation is the merged word with the victim's tag
replaced, so the other way keeps its current tag whether it is valid, pending
with a write still on its way, or invalid.

Fills
~~~~~

=========  ======================================================================
cycle      work
=========  ======================================================================
v          fill taken into the fill register (``fill_valid`` and ``fill_ready``)
v+1        miss slot looked up: the entry must wait for a fill and its request
           must have been taken by the L1; result, set and way registered; queued
           hits on that set and way are noted
w >= v+2   OKAY fill: written in the first cycle with no issue and no noted hit
           left in the hit queue; error fill: done at once without a data write;
           no live entry: dropped (``ev_fill_drop``)
end of w   way valid (OKAY) or left invalid (error), not pending; parked slots and
           a slot joining in cycle w are woken; the entry is held (OKAY) or freed
           (error)
w+1        ``wake_valid``, ``wake_mask``, ``wake_error``
=========  ======================================================================

A fill therefore takes three cycles at the least, and the fill register accepts one
fill every three cycles. Issues are at least ceil(6 / LANES) cycles apart and the
fill only takes cycles with no issue, so a fill never delays a hit.

Hits that were queued before the way was allocated still read the old line, so the
fill waits for them. At three lanes they always issue before the earliest fill can
be written (allocation at a, write no earlier than a+5, the last queued hit issues
by a+2). At two lanes a hit can wait 8 cycles, and the unit testbench sees the wait
taken.

Woken rays
~~~~~~~~~~

A ray woken by an OKAY fill will replay its lookup and must then hit, or it could be
evicted again before it ever tests the node. We keep the fill's miss entry in use
(held) after the fill until each slot it woke has either finished its next compare,
whatever the outcome, or been released. While held, the entry protects its way from
victim choice, but rays do not join it, since the line is valid and they hit. The
waiter table keeps, per slot, a parked bit, a woken bit and the entry number.

A held entry cannot take a new miss. A woken slot that is ended by an update and
released late keeps its entry held until the release. A release also takes a parked
slot off its entry, so a later fill does not name the slot in ``wake_mask``.

Hit queue and issue
-------------------

A hit goes straight into the issue register if the queue is empty and the issue
spacing allows it, and otherwise into the queue. The issue register loads from the
oldest queued hit first. After an issue in cycle i the next one is no earlier than
i + ceil(6 / LANES). The credits keep the queue from overflowing, which an
assertion checks. With three lanes a hit waits at most 4 cycles between C+1 and X,
and all-hit traffic issues every second cycle.

Node requests
-------------

Entries waiting for a request are sent in index order through one output register,
which holds its request until ``nreq_ready``. An entry counts as requested once the
L1 has taken the request, and only then is a fill for it accepted.

Reset and invalidation
----------------------

``rst_n`` is the partition's registered reset, one cycle behind the partition's
port. It clears the valid, pending and LRU flops, the entries, the waiter table,
the queues and the fill register. The tag and data SRAMs keep unknown contents,
which are never read as valid. A fill for an entry that is free, held, or not yet
requested is dropped, so fills from before a reset are dropped as long as the
entry's new request has not been taken. The architecture keeps the L1's state under
the same reset, so no such fill is expected.

``cache_inv`` clears every valid and LRU bit. An assertion checks that no entry is
in use and that T and C are empty when it arrives.

Hazard timelines
----------------

Line A and line B share set s. A is allocated at C in cycle 10 into way 0; its tag
write is in 12; its fill is taken in 20 and written in 22.

Second miss around the fill (B compares in cycle c):

======  ==========================================================================
c       what B sees
======  ==========================================================================
11-22   way 0 pending and held by A's entry: B takes way 1. B's tag word keeps
        A's tag. A's fill in 22 sets only way 0's bits, so it is not undone.
23      last cycle's fill merged in: way 0 valid, A's entry held until slot A
        replays: B takes way 1
======  ==========================================================================

Two misses one cycle apart (A at 10, B at 11): in 11 A's entry is in the flops and
holds way 0, and the C merge takes A's tag from the write pipeline, so B takes way 1
and writes both tags. ``hold_pick`` is high in 11 and 12, the writes are in 12 and
13.

A second ray Y on line A:

======  ==========================================================================
C of Y  outcome
======  ==========================================================================
<= 21   joins A's entry, ``park_valid`` in C+1, woken by the wake in 23
22      joins A's entry in the fill cycle: woken with the others, in
        ``wake_mask`` in 23, no ``park_valid``
>= 23   entry no longer waiting, way 0 valid by the merge: hit
======  ==========================================================================

Assertions
----------

Every assertion is off while ``rst_n`` is low or unknown (unknown as in the first
cycles of a four-state run). A miss entry's line
and way are read only where the entry is in use.

* Every pending way has exactly one waiting entry (the counts match and each
  waiting entry's way is pending).
* No two entries in use hold one set and way.
* Every parked slot names a waiting entry.
* A hit is never on a pending way, and at most one way hits.
* At most one entry matches a line.
* The merged state bits at C equal the flops.
* No allocation when no entry is free, and no fill write for an entry that is not
  waiting.
* A way is never allocated and filled in one cycle.
* No tag write meets a lookup in R.
* The hit queue never overflows, and no two issues are closer than
  ceil(6 / LANES) cycles.
* ``cache_inv`` arrives with no entry in use and T and C empty.
* A slot is never released while its lookup is at C.

Relation to the protocol models
-------------------------------

The Murphi model of the front-end pipeline has the same outcomes, victim rule,
join-in-the-fill-cycle rule, fill-in-a-free-cycle rule and credit rule. The RTL
differs in timing and bookkeeping:

* ``hold_pick`` and the tag write come one cycle later than in the model (pick held
  in C+1, write in C+2), and the compare merges every tag write that the read
  missed, where the model relies on fills being slow enough.
* Outcomes and the miss credit are reported in C+1, not C. The credit comes back a
  cycle later, which can only lower the hit-queue occupancy.
* The model marks each woken ray with its way and frees the entry at the fill; the
  RTL keeps the entry held until the woken rays have replayed. Victim choice is the
  same, but a held entry cannot take a new miss.
* A fill for an entry whose request has not been taken is dropped, where the link
  model treats it as an error.

Verification
------------

The unit testbench (``tests/unit/node_cache``) drives the cache as the partition
would: a scheduler with four credits that honours ``hold_pick`` and lets a returned
credit serve a pick in the same cycle, a model of each slot, releases, and an L1
model with random latency, out-of-order fills, error responses and back-pressure on
node requests. It checks every outcome against the lookup that caused it, every
issue and the node data in D against the slot's line, one request per line, that a
fill wakes every slot parked on its line, that a woken slot's replay hits, the
hit-queue wait, stable requests under back-pressure and that no control output is
unknown. The directed part covers the timelines above: a second line of the set
compared from 10 cycles before to 3 cycles after the first fill, a second ray on the
same line from 3 before to 3 after, two and three misses one cycle apart, an error
fill, 40 cycles of request back-pressure, ``cache_inv``, and a reset in mid-traffic
followed by the old fills, a lookup and a fill in the first cycle after it.

Runs, each at seeds 1 to 3, in Verilator and in the four-state simulator:

=====  =========================  ==========  =================  ===========
LANES  hit issues a cycle, all    longest     fills held by       result
       hits                       hit wait    queued hits         
=====  =========================  ==========  =================  ===========
3      0.500                      4           0 cycles            pass
2      0.333 to 0.334             8           10 to 19 cycles     pass
=====  =========================  ==========  =================  ===========

Synthesis of the cache alone with the project's synthesis script, SS corner, RVT and
LVT cells, 909 ps clock and 200 to 250 ps assumed at its ports: 10,247 cells with
2,511 registers and 5 SRAMs, met by the layout estimate (with the slack spent on
area). The timing without wires or repair shows -67 ps, all of it on the unbuffered
fan-out of the fill decision (142 loads on one gate) into the state and waiter
flops. A build for speed reaches
593 ps with the same registers (+108 ps without repair). These figures rest on the
SRAMs' abstract timing and are estimates.

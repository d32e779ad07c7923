Protocol models
===============

The node cache's miss, fill and replay rules and the node request link are checked
by two Murphi models in ``model/murphi``, written from the plan and the partition
specification before the node cache RTL. ``link.m`` holds the messages between one
partition's miss queue, the top and the L1. ``pipeline.m`` holds the node cache
front end (stages P, R, T, C, Q and X of the partition specification, section Hit
step) one clock cycle per rule, for one set of the tag array.

``make model`` runs ``model/murphi/run.sh``, which generates each verifier with rumur
(Debian package ``rumur``), compiles it with ``gcc -O2 -mcx16``, runs it on two
threads with a limit of 300 s, and then runs every bad variant below, each of which
must fail on its own property. The script exits non-zero when a design run finds an
error, misses a cover, runs out of time or does not build, and when a variant passes.
``run.sh NAME`` reruns a single run, for example ``run.sh pipeline_stale_compare``.
Logs, the generated C and a one-cycle-a-line trace of each counterexample
(``NAME.trace``) are written to ``build/murphi``. These runs are not part of CI.

Every field that has no meaning in a state (the line of a free entry, the tag read
of an empty stage, the data of a way never filled) is undefined in the model, so it
neither multiplies the states nor can be read by mistake: rumur stops on a read of
an undefined value.

Link model
----------

The model has three sides. The partition (on VDD_RT) has miss entries that are
free, waiting for a credit, or sent. The top (on VDD) has the credit counter, the
count of fills owed and the power state. The L1 holds one transaction per request,
first in its request buffer and then owing a fill, and a count of credits on their
way back.

==========================  ===============================================================
rule                        effect
==========================  ===============================================================
allocate                    a free entry takes a line that no live entry has (a second
                            miss on a line joins and sends nothing)
send request                needs a credit; the L1 buffer must have room
L1 accepts request          transaction owes a fill; one credit goes back
credit returned             the counter must stay at or below ``NREQ_CREDITS``
fill (OKAY or error)        any owed transaction, in any order; the top's owed count must
                            be above zero; with the partition on, the entry must be sent
                            and have the fill's line, and is freed
power up                    only from off, and only when no fill is owed
power down after drain      no entry live and no fill owed
power-good lost             partition reset, top and L1 keep their state; owed fills are
                            taken and dropped by the top while off
core reset                  ``rst_n`` clears the partition, the top (credits back to
                            ``NREQ_CREDITS``, nothing owed, power off) and the L1's state
                            for the tile
==========================  ===============================================================

A message that the receiving state does not expect is an error: a request with the
L1 buffer full, a credit above ``NREQ_CREDITS``, a fill with none owed, a fill for
an entry that has not sent its request, and a fill that reaches a powered partition
for a free slot. The partition drops and counts that last one (interface
specification, section Fill). The model shows that with reset and power-up as
specified it cannot happen, so the drop is only a defence.

Invariants: credits in the counter, in the L1 buffer and on the way back add up to
``NREQ_CREDITS``; the top's owed count equals the L1's transactions for the tile;
every sent entry has exactly one L1 transaction, for its own line. Liveness: every
entry can become free again, and the link can return to on, nothing owed and all
credits home.

Sizes: 3 miss slots, 2 credits, 3 lines, and at most 2 disturbances (core resets
and power-good losses) in a run. With fewer slots than credits plus one the credit
wait is never exercised, and a bound on disturbances is needed for the liveness
check to mean anything, because a reset frees everything.

Pipeline model
--------------

One rule is one clock cycle. Its parameters are the inputs that the environment
chooses in that cycle: which ready ray the scheduler picks (or none), which miss
entry gets its fill (OKAY or error) if any, which ray is written back at W with its
next line (one a cycle, as stage W allows), and the outcome for a ray of another set
at C. Everything else follows from the state. Picking any ready ray, and none at
all, covers the scheduler's oldest-first order and any back-pressure.

=================  =============================================================
state              contents
=================  =============================================================
rays               where each is (busy in D to W, ready, in P to Q, parked), its
                   line, its miss entry while parked, and the way it replays to
                   after an OKAY fill
stage registers    R, T and C; C holds the tag word read at T
hit queue          4 entries with ray, way and wait; the issue spacing flag
credits            0 to 4
state flops        valid and pending per way, LRU bit
tag SRAM word      both tags; a tag write waiting for its free cycle
data SRAMs         the line whose data each way holds
miss queue         2 entries: line, way, age since allocation
=================  =============================================================

Timing in the model:

* P: a pick takes a credit, unless ``hold_pick`` is high. The credit given back by an
  issue in the same cycle counts.
* R, T: the tag SRAM is read at T and the word goes to C in the stage register.
* C: the compare uses the flops and the miss entries as they are at the start of
  the cycle, which includes every allocation and fill up to the previous cycle. The
  outcome is, in order: hit (a valid way whose tag matches), join (a live entry has
  the line), allocate, or retry. A miss, join or retry gives its credit back here.
  An allocation raises ``hold_pick`` in the same cycle, so stage R is empty in the
  next one, when the tag word is written.
* Q, X: a hit enters the queue at the end of C and issues from the head one cycle
  later at the earliest, then at most every second cycle. Issue returns the credit.
* Fill: the data write, valid and pending update and wake-up happen in one cycle
  with no issue. Parked rays and a ray that joins the entry in that cycle are woken.

Checks:

* Ownership: no two live entries hold one way; every pending way has exactly one
  live entry and every live entry's way is pending; every parked ray is in a live
  entry for its own line; no two live entries have one line; no line hits in both
  ways; a valid way is never pending.
* Data: a ray that issues reads the data of its own line; a valid way's tag names
  the line in its data.
* Order: a woken ray's replay hits; no tag write meets a lookup in R; a tag write
  never waits behind another.
* Hit queue: credits plus the rays from R to Q are always 4, the queue never
  overflows and no hit waits more than 4 cycles in it.
* Deadlock: from every state all rays can reach a point where each has completed
  its lookup (issued, or ended by an error fill). Rumur also reports a state with
  no successor.

Covers make each run fail unless it reaches the collisions it is meant to check:
both ways pending, two rays parked on one entry, a woken ray on its way back, the
miss queue full, and (with other-set rays) two hits in the queue and a hit that has
waited 4 cycles.

Sizes
~~~~~

One set, two ways, three lines that map to it and 2 miss entries are the smallest
case in which misses collide on a set. The model is run in three configurations.

============================  ====  =============  ==================
run                           rays  other rays     checks
============================  ====  =============  ==================
``pipeline_set``              2     none           all
``pipeline_set_three_rays``   3     none           all but deadlock
``pipeline_queue``            1     any number     all
============================  ====  =============  ==================

Rays of other sets stand in for the hit-queue load: the scheduler may pick one
whenever it has a credit, and at C it hits, retries, or allocates (taking a miss
entry and raising ``hold_pick``). That covers any number of them and any mix. With
them, ``pipeline_queue`` checks the credit rule and the 4-cycle wait. The two set
runs have no such rays. Instead, the head of the hit queue may stall in any cycle
in which it could issue, as long as every queued hit can still issue within its 4
cycles at one issue every second cycle, which is what other-set hits ahead of it
would do. The queue run shows that the wait holds, and the set runs assume it.

Three rays are needed for the case in which a hit waits in the queue while its way
is taken by another miss and filled (``pipeline_short_fill``). With three rays the
deadlock check runs past the limit (see Results), so ``pipeline_set_three_rays``
checks everything except deadlock, and deadlock is checked at two rays.

Decisions
---------

The plan leaves these rules open. The models take them as stated, and the node
cache must keep them or show its own rule equivalent.

1. The tag SRAM word holds both tags and has no write mask, so the word written at
   an allocation must carry the other way's current tag. It is taken from the
   other way's live miss entry when that way is pending, and from the tag read
   otherwise. Taking it from the tag read alone loses a tag written one cycle
   earlier (``pipeline_stale_other_tag``).
2. A fill's data write comes at least 4 cycles after its allocation at C. Victim
   choice protects a way from live entries and unreplayed woken rays only, not from
   hits already waiting in the hit queue, so a faster fill can overwrite the line
   that a queued hit is about to read (``pipeline_short_fill``, which fails at 3).
   At 1 cycle the way also turns valid before its tag reaches the SRAM. The tile's
   own request and fill registers take longer than 4 cycles whatever the L1 does.
3. Between an issue and a fill, the issue takes the data SRAMs and the fill waits
   for the next cycle without one. Issues are at least two cycles apart, so a fill
   waits at most one cycle. Fills first would let back-to-back fills hold a hit past
   4 cycles (``pipeline_fill_first``).
4. Victim choice takes the invalid way where exactly one allowed way is invalid,
   and the LRU way otherwise. A hit and an allocation both make their way the most
   recently used.
5. An error fill leaves its way invalid and not pending and ends its rays (end
   code 3). They do not replay, so the way is not protected for them.
6. A woken ray's replay must hit. The model checks this, and it holds because the
   way stays protected until that replay's compare.
7. After power-good is lost, power-up waits until the top owes no fill. Otherwise an
   old fill reaches the powered-up partition, and if its miss slot has been reused
   it completes the new entry with the old line's data
   (``link_early_power_up``).
8. ``rst_n`` resets the tile and the L1's state for the tile in the same cycle. A
   skew of a few cycles is harmless, because after ``rst_n`` the sequencer is off
   and no request can be sent before power-up ends.

Results
-------

As run by ``run.sh all`` with rumur v2025.02.02 and gcc, on two threads. The time is
the verifier's run, liveness pass included.

===============================  ===========  ===========  ======  =====================================================
run                              states       rules        time    result
===============================  ===========  ===========  ======  =====================================================
``link``                         12,492       68,961       0 s     pass
``pipeline_set``                 49,447       152,677      7 s     pass
``pipeline_set_three_rays``      1,270,702    6,988,366    155 s   pass
``pipeline_queue``               899,117      4,666,915    134 s   pass
``link_own_reset``               63           119          0 s     fails: credits conserved
``link_early_power_up``          313          741          0 s     fails: fill for a slot with no live entry
``pipeline_whole_word``          70           90           0 s     fails: no two live entries hold one way
``pipeline_stale_compare``       110          178          0 s     fails: no two live entries hold one way
``pipeline_stale_other_tag``     79           135          0 s     fails: a valid way's tag names the line in its data
``pipeline_short_fill``          632,474      2,403,876    57 s    fails: hit reads another line's data
``pipeline_fill_first``          38,147       175,593      1 s     fails: hit waited too long in the hit queue
===============================  ===========  ===========  ======  =====================================================

The variants stop at their first error, so their counts are those of the search up
to it. With two threads the search order varies, and a rerun can stop at a
different state or show another counterexample for the same property. The cases
below are each from one such run. With the deadlock check, ``pipeline_set_three_rays``
took 371 s, 237 s of it in the liveness pass, which is over the limit.
``FILL_LATENCY`` was also run below 4: at 1 the two-ray run fails on the valid
way's tag, at 2 and 3 the three-ray run fails on a hit reading another line's data,
and the two-ray run passes at 2 and 3.

Testbench cases
---------------

Each failing variant gives one case. Cycles count from the first pick; a, b and c are
lines of one set.

**Early power-up** (``link_early_power_up``, decision 7). Miss slot 0 sends a request
for line a. Power-good falls before the fill, and the tile is switched on again at
once. The fill for line a then arrives at the powered partition, for a free slot.
In the testbench, send the fill after power-up, with slot 0 reused by a new miss on
line b: the design must take and drop the old fill in the top (``FILL_DROPS`` counts
it) and hold power-up until it has, and line b's rays must get line b.

**L1 outside the reset** (``link_own_reset``, design review R14). A request is in the
L1's buffer when ``rst_n`` is asserted. The counter restarts at ``NREQ_CREDITS``, and
the old credit then comes back and takes it above. The testbench's L1 model must
reset with ``rst_n``. The case is a core reset alone with misses outstanding, with
the credit count checked against ``NREQ_CREDITS`` every cycle.

**Stale compare** (``pipeline_stale_compare``, R3). The compare uses flop state
sampled at T. Ray 1 (line b) is picked in cycle 1, ray 0 (line a) in cycle 2. Ray 1
allocates way 0 at C in cycle 4. Ray 0 compares in cycle 5 on the state of cycle 3,
sees way 0 free and LRU, and also allocates way 0. Case: two misses to one set from
consecutive picks; then check that they take different ways and both rays get their
own line.

**Whole-word state** (``pipeline_whole_word``, R2). Valid, pending and LRU live in the
tag SRAM word. Ray 0 (line a) is picked in cycle 1 and allocates way 0 at C in cycle
4, and its word is written in cycle 5. Ray 1 (line b), picked in cycle 3, reads the
word in cycle 5 before that write and allocates way 0 as well. Nothing can bypass
the stale bits, because there are no flops to bypass from. The failure of R2 (a
fill's valid undone by an older word) lies deeper and is not reached before this
one. Case: the same two misses two cycles apart, and the directed case of the design
review, the second miss 0 to 10 cycles before the first fill.

**Other way's tag** (``pipeline_stale_other_tag``, decision 1). Ray 1 (line a),
picked in cycle 1, allocates way 0 in cycle 4, and its tag word is written in cycle
5. Ray 0 (line b), picked in cycle 3, reads the tag word in cycle 5, before that
write, and allocates way 1 in cycle 6. Its word takes way 0's tag from that read, so
the write in cycle 7 removes line a's tag. Line a's fill in cycle 8 makes way 0 valid
with a tag that does not name its data, so line a never hits again and a stale tag
could hit. Case: two misses to one set two cycles apart, then a third ray on line a
after the fill must hit way 0 and read line a.

**Fill overtakes a queued hit** (``pipeline_short_fill``, decision 2). Ray 0 (line a)
misses and is woken by its fill into way 0 in cycle 7. Ray 1 misses line b in cycle
10 and holds way 1. Ray 0 replays, hits way 0 at C in cycle 11 and waits in the hit
queue behind other-set hits. Ray 2 misses line c in cycle 12: way 1 is pending and
way 0 no longer protected, so it takes way 0. Its fill is written in cycle 15, three
cycles later, and ray 0 issues in cycle 16 and reads line c. Case: three rays as
above with an L1 model at its shortest latency and the hit queue held full by hits
of other sets; ray 0's node data must be line a.

**Fills before issues** (``pipeline_fill_first``, decision 3). With fills given the
data SRAMs first, two hits queue behind each other, the first issues, and two fills
arrive in the two cycles after it. The second hit cannot issue in the first of them
(spacing) nor in the second (fill), and waits 5 cycles. Case: two fills back to back
from an L1 model with no gaps, one cycle after an issue with a second hit queued,
with the hit-queue wait checked.

What the models leave out
-------------------------

* One set and one partition. Sets do not interact except through the stage
  registers, the hit queue, the miss queue and ``hold_pick``, which the other-set
  rays cover. The top's arbitration among eight partitions is not modelled.
* The link model abstracts time: fills, credits and requests are messages, and the
  request and fill registers of the top are part of the messages in flight. It has
  no valid/ready back-pressure on fills.
* The pipeline model has no reset, no ``cache_inv`` and no releases, and a ray's
  step from D to W is a wait of any length, at least one cycle. The next line of a
  ray is any of the three.
* The hit-queue wait in the set runs rests on the queue run, as described under
  Sizes. Deadlock at three rays is not checked.
* At one and two lanes the issue spacing differs; the model has three lanes (a node
  every two cycles) only.
* LRU writes on hits in the whole-word variant are left out, so its port use is not
  checked.

Differences from the node cache RTL
-----------------------------------

The node cache specification and RTL differ from the models in these points. None
is a fault found by the models, but each is a place where the models do not cover
the RTL as written.

* ``hold_pick`` comes from a flop in C+1 and the tag word is written in C+2, and
  tag writes that a read missed are merged at T and C. The model holds the pick in
  C and writes in C+1, and needs no merge for it because its fills are at least 4
  cycles after allocation. The RTL's merge rule is the stronger one, but its timing
  is not checked here.
* Outcomes and the miss credit leave in C+1, not C, so a miss gives its credit back a
  cycle later than the plan states. That only lowers the hit-queue occupancy.
* The RTL delays a fill's data write while hits queued on that set and way are
  still to issue, which covers decision 2 without relying on fill latency.
* A woken ray's way is protected by keeping its miss entry held after the fill
  until every woken slot has compared again or been released. A held entry cannot
  take a new miss, so the miss queue fills earlier than in the model. The RTL also
  releases the protection after the replay's compare whatever its outcome, where
  the model asserts that the replay hits.
* The compare checks a join before a hit. The model checks a hit first. Since a
  line is never both valid and in a waiting entry, the order does not matter.
* The partition drops a fill for an entry that is free, held, or whose request the
  L1 has not taken. The link model makes each of these an error, and shows that
  none arrives when reset and power-up are as specified.

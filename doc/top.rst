Tile top
========

The top (``rt_tile``) is the always-on part of the tile. It sits on VDD in the south
strip, below two rows of four partitions, and does everything that must keep working
while the partitions are off: it takes rays and hands them to partitions, collects
results, leaf references and node requests, routes updates and fills back to the
partition that owns them, serves the AHB-Lite registers and sequences the switched
supply VDD_RT. All of it runs on ``clk`` except the register block, which runs on
``hclk``.

The partitions are ``u_part_0`` to ``u_part_3`` in the near row and ``u_part_4`` to
``u_part_7`` in the far row, both west to east. Column k holds partitions k and k+4,
so a partition number is {far, column}. The partition is instantiated without a
parameter override. ``NREQ_CREDITS`` (16) is the only parameter of the top.

Units
-----

======================  ============================================================
module                  function
======================  ============================================================
``rt_dispatch``         ray input register, partition choice, column registers,
                        rays in flight per partition
``rt_dispatch_start``   dispatch start: wait for a quiet tile, ``cache_inv``, root
                        pointer, running flag
``rt_result_arbiter``   result column registers, half-tile registers and output
                        register, the takes for the rays-in-flight counts
``rt_leaf_arbiter``     leaf reference column registers, half-tile registers and
                        output register, partition field inserted in bits 32:30
``rt_nreq_arbiter``     node request column registers, half-tile registers,
                        credit counter, output register, partition field
                        inserted in bits 31:29
``rt_update_router``    two-entry update queue, column registers, leaf references
                        owed an update
``rt_fill_path``        fill input register, column registers, fills owed
``rt_power_seq``        power sequencer, isolation, partition clock enable and
                        reset, quiet detection, lost-power handling, error bits
``rt_counters``         the seven event counters and the half-tile sums of the
                        partition events
``rt_reg_bridge``       ``clk`` side of the register crossings
``rt_ahb_regs``         AHB-Lite register block on ``hclk``
``rt_column_merge``     outgoing column register shared by the near and far
                        partition
``rt_half_merge``       half-tile register of an outgoing link, fed by the
                        column registers of columns 0 and 1 (west) or 2 and 3
                        (east)
``rt_column_slot``      incoming column register shared by the near and far
                        partition
``rt_column_control``   a column's copies of ``root_line``, ``cache_inv``, the
                        partition reset and the partition clock enable, and its
                        partitions' event registers
``rt_rr_arbiter``       round-robin arbiter
``rt_clamp``            isolation gates on partition outputs
======================  ============================================================

Data paths
----------

Every register that faces a partition sits in the strip below its column, so the
path from a strip register to a partition register is one cycle with nothing but
wire in between. Toward the pins every output is a flop, gated only by the port
reset described under `Clocks and resets`_.

The column registers of rays, updates and fills (``rt_column_slot``) hold the
complement of their data. The kit's flops have only an inverted output, so each of
these flops drives its two partition pins from that output and is loaded from the
inverted output of the input register or update queue, with no inverter on either
side. This saves one inverter a bit in each column register and in the registers
that feed them: 4,362 cells in synthesis and 1,683 after placement, where repair
puts a buffer in place of some of those inverters (runs ``tile-place-13`` and
``tile-place-15``).

The logic that serves several columns (the input registers, the arbiters, the
counts and the sequencer) never sees a partition output in the cycle in which it
changes. A partition's ready or valid goes through its clamp into its column's
register logic only, and the shared logic learns of a take one cycle later, from a
flop below the column. In the other direction the shared logic loads or drains a
column register. The price is one cycle per handshake in each column, which the
rates below allow for.

The strip is 787 um long, and repair builds long wires from small buffers at about
1 ps/um, so a wire from a far column to the shared logic takes most of a cycle on
its own. Everything that flows from the columns toward the shared logic therefore
passes a register in the middle of each half of the strip: the half-tile registers
of results, leaf references and node requests (``rt_half_merge``), the second
register of the result takes, and the half-tile sums of the partition events. The
west half holds columns 0 and 1, the east half columns 2 and 3. No path then runs
more than about half the strip in a cycle.

Rays
~~~~

A ray taken at the pins goes into the input register. The input register takes a
ray only when it is empty, so ``ray_ready`` is a flop and the tile accepts at most one
ray every two cycles. The workload needs about 0.2 rays a cycle, so rays keep this
simple input register. From the input register the ray goes round-robin to a
partition that is enabled in CTRL, has fewer than 64 rays in flight and whose column
is free. A ray that is already in the input register goes to any partition when
none is enabled, so that a drain can always finish.

Each of the four column registers drives ``ray_data`` of both partitions of its
column. Only the addressed partition sees ``ray_valid``. The choice keeps a busy
bit for each column, set when it loads the column register and cleared by the
column's emptied flop, which is set in the cycle after the partition takes the ray
(or after a discard drops it). A column therefore takes a ray at most every three
cycles.

The count of rays in flight for a partition goes up one cycle after the choice
gives it a ray and down two cycles after the result arbiter takes that partition's
result, both from registers (the take passes a register below its column and a
second one in its half). A ray in a column register is thus already counted, and at
most 64 rays are given to a partition. The late increment cannot let a 65th ray
through, because the column stays busy for at least two cycles after the choice,
and the late decrement only holds a count up for longer. A ray with reserved flags
still counts, because the partition sends a result for it. The counts are cleared
at a power loss and held at zero while the top discards and for one cycle after,
since a result taken in the cycle of the loss reaches them that late.

The partition enables from CTRL (or all partitions, when none is enabled) reach the
choice through a register, so a change of CTRL takes one more ``clk`` cycle.

Results and leaf references
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Results, leaf references and node requests share one structure of three stages. A
column register takes from the near or the far partition of its column, a half-tile
register takes round-robin from the two column registers of its half, and the output
register takes round-robin from the two half-tile registers. The ready that a
partition sees is a flop: it is raised for one side in a cycle when the column
register will be empty, preferring a side whose valid is already waiting and taking
turns when both wait. Each later stage loads while it is being emptied. The drain of
a column register comes from a flop of its half-tile register, and the drain of a
half-tile register from a flop of the output register, each one cycle after the take,
and the stage that took leaves the drained register out until then.

A column register therefore fills at most every third cycle (0.33 a cycle per column)
and a half-tile register every second cycle (0.5 a cycle per half), so results and
leaf references leave at one a cycle when both halves have them. At the planned peak
of one leaf reference a cycle, each column carries 0.25 and each half 0.5. An entry
spends at least one cycle in each of the three registers, so a result, leaf
reference or node request is at the pins two cycles after the edge of its
partition's handshake at the earliest, one cycle later than without the half-tile
registers.

The leaf reference gets its partition number in bits 32:30 and the node request in
bits 31:29, taken from the column and the side that the column register was loaded
from.

Node requests and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

A request leaves the half-tile registers only while the credit counter is above zero.
The counter starts at ``NREQ_CREDITS`` after ``rst_n``, goes down by one for each
request sent and up by one a cycle after each ``nreq_credit`` pulse, which is
registered at the pin. ``nreq_valid`` is high for one cycle per request. We also
count the fills owed to the tile (requests sent less fills taken at the pins). That
count is needed by the drain and by the recovery after a power-good loss.

Updates
~~~~~~~

Updates enter a two-entry queue. Its ready is a flop, and the entry under the write
pointer takes the input in every cycle that ready is high, so ``upd_valid`` only
moves the pointers. The head goes by its partition field (bits 8:6) to the column
register of that column, with the field taken out, once that column is free. Columns
are busy from the load until their emptied flop reports the take, as for rays, so a
column takes an update at most every three cycles and updates pass at one a cycle
when they go to different columns. We count the leaf references owed an update
(references sent less updates with the leaf-done bit taken).

Fills
~~~~~

A fill is taken into the input register at the pins, moves to the column register of
its partition (bits 518:517) and is offered with the partition field taken out to the
near or far partition (bit 519). The partition's ``fill_ready`` ends the transfer.
Columns are busy from the load until their emptied flop reports the take.

``fill_ready`` is a flop that looks one cycle ahead. It is high in a cycle when the
input register will be empty at the end of it, or when the fill that the register
holds in that cycle will move on because its column is free. The fill that the
register will hold is the one taken in the cycle before, if any, so the ready flop
reads the partition field at the pins. Fills to free columns are therefore taken
one a cycle. For example, fills for columns 0, 1, 2 and 3 on four consecutive
cycles are all taken at once, and a second fill for column 0 right behind the first
waits until column 0 is free again, three cycles after the partition took the first.
The move also waits one cycle after the sequencer starts or stops delivering, so
that the look-ahead is never wrong.

Throughput
~~~~~~~~~~

================  ==========================  ==========================  ======================
link              at the pins                 per half                    per column
================  ==========================  ==========================  ======================
rays in           one every two cycles                                    one every three cycles
results out       one a cycle                 one every two cycles        one every three cycles
leaf refs out     one a cycle                 one every two cycles        one every three cycles
updates in        one a cycle                                             one every three cycles
node requests     one a cycle, with credit    one every two cycles        one every three cycles
fills in          one a cycle                                             one every three cycles
================  ==========================  ==========================  ======================

The outgoing links reach one a cycle only when both halves have entries. With all
traffic in one half they carry one every two cycles.

Dispatch start and the root pointer
-----------------------------------

Writing CTRL with the dispatch enable going from 0 to 1 copies ROOT into a holding
register and flips a request toggle, and STATUS bit 7 (pending) reads 1 until the
core's acknowledge toggle comes back through a synchronizer. While pending is set the
holding register is not loaded again: neither a later ROOT write, nor another enable,
nor ``hresetn`` changes it. The holding register has no reset, and the request
toggle is reset only by the core reset.

On the core side, a rising edge of the synchronized dispatch enable starts the
sequence. We let the enable settle for two cycles (the request toggle can arrive one
cycle after it), wait until the tile is on and quiet (see `Power sequencer`_), pulse
``cache_inv`` to every partition for one cycle, and then copy the holding register
into ``root_line``, acknowledge, and start accepting rays (STATUS bit 6). The holding
register has been steady for at least four cycles when it is read. Each column has
its own copy of ``root_line`` and ``cache_inv`` below it (``rt_column_control``),
so the partitions see both one cycle later. The first ray reaches a partition at
least four cycles after the pulse, well after the copy of the pointer. Clearing the
enable stops new rays in the next cycle. Rays already in flight finish.

Some cases follow from this:

- ROOT written in the cycle after the enabling CTRL write (back to back on the bus)
  does not reach the pointer taken. It is used at the next start.
- ``hresetn`` right after the enable leaves the holding register alone. CTRL goes to
  0, so the core sees the enable fall and stops dispatch (and powers down, since tile
  on falls too).
- A start that is abandoned because the enable fell leaves pending set, and the next
  start takes the same pointer. The interface specification ("Operation") gives the
  way to a new root after that.
- After a core reset alone with the enable still set, the core sees a new rising
  edge once it is powered up, and takes the holding register again.
- ``root_line`` stays steady from one start to the next, across power cycles.

Power sequencer
---------------

The sequencer runs on ``clk``. Its state reads in STATUS bits 2:0.

=====  ============  =========  ======  ======  ==========  ===========================
code   state         rt_pwr_en  clamps  clocks  part reset  leaves when
=====  ============  =========  ======  ======  ==========  ===========================
0      off           low        on      off     asserted    tile on, off time met,
                                                            power-good low
1      power-up      high       on      off     asserted    power-good rises (or
                                                            time-out)
2      reset         high       on      on      16 cycles,  after 20 cycles
                                                then free
3      on            high       off     on      free        tile on cleared
4      drain         high       off     on      free        quiet for 4 cycles (or tile
                                                            on again)
5      isolate       high       on      on,     free, then  after 4 cycles
                                        then    asserted
                                        off
6      power-down    low        on      off     asserted    power-good low and 256
                                                            cycles
=====  ============  =========  ======  ======  ==========  ===========================

The tile is quiet when every partition's count of rays in flight is zero, every
partition reports idle, the top's input, column, half-tile, queue and output
registers are empty, ``ray_ready`` is low, and no fill is owed. The partitions' idle
bits are registered in the top, and the condition must hold for 4 consecutive cycles,
longer than the idle status takes to arrive. ``ray_ready`` is part of the condition
because a ray can still be taken in the cycle after the drain starts. STATUS bit 3
(tile idle) shows the same condition without ``ray_ready`` and without the hold.

Each half-tile register reports its own state and that of its two column registers
as one flag, registered in the middle of its half, so the column registers of the
outgoing links reach the condition a cycle late. No entry slips through that cycle:
an entry leaves a column or half-tile register only a cycle after the next stage
took it, so it is always seen in one of them, and a result just taken from a
partition is still counted among the rays in flight until the flag shows it.

Rules beyond the table:

- Off to power-up needs tile on, synchronized power-good low, 256 cycles since
  ``rt_pwr_en`` fell (or since the core reset), no time-out error, and the tile not
  dropping owed fills and updates (see below).
- Power-up leaves for reset only when power-good is seen low and then high after
  ``rt_pwr_en`` rose. After 4,096 cycles without that, it sets the time-out error
  (STATUS bit 4) and goes to power-down. The sequencer then stays off until the
  errors are cleared (CLEAR bit 8).
- An off request during power-up or reset is acted on once the sequencer is on.
  A tile-on request during drain returns to on without a power cycle.
- Power-good falling in reset, on, drain or isolate is a loss. In the next cycle the
  clamps close, the clocks stop, the partition reset is asserted, ``rt_pwr_en`` falls,
  the lost error (STATUS bit 5) is set, the rays-in-flight counts are cleared, and the
  sequencer goes to power-down. Rays inside the partitions at that moment are lost.
  A ray in the top's input register is kept and dispatched after the next power-up;
  rays in the column registers are lost.

The power-good synchronizer and the register before the clamps take three cycles,
so the regulator must drop ``rt_pwr_good`` at least 4 ``clk`` cycles before VDD_RT
leaves its range. The integration notes have to carry this.

After a loss the tile drops what is still owed to it. Until no fill is owed, no leaf
reference is owed an update, the leaf, node request, update, fill and ray column
registers are empty, and the half-tile and output registers of leaf references and
node requests are empty, fills and updates are taken and dropped. ``fill_ready`` and
``upd_ready`` are not held low by the isolation meanwhile, and take fills and updates
at the rates of the `Throughput`_ table. A leaf reference of a dead partition held at
the pins is offered until it is taken, and power-up also waits for its leaf-done
update. Column registers that hold a fill, an update or a ray for a
dead partition are emptied. Dropped fills and updates are counted in FILL_DROPS and
UPD_DROPS. Power-up waits until this is done. The output registers finish the
handshakes that they hold.

While the partitions are isolated (and not dropping after a loss), ``ray_ready``,
``fill_ready`` and ``upd_ready`` are low. The clamps sit on partition outputs only.

Example timeline
~~~~~~~~~~~~~~~~

Cycles are ``clk`` cycles, counted from the cycle in which the synchronized tile-on
bit changes (the ``hclk`` write plus 2 to 3 cycles). The regulator raises power-good
g cycles after ``rt_pwr_en`` and drops it some cycles after ``rt_pwr_en`` falls.

===========================================  ===============================  ==========
event                                        cycle                            g = 400
===========================================  ===============================  ==========
power-up: ``rt_pwr_en`` high                 U                                0
power-good rises at the pin                  U + g                            400
reset: clocks on, partition reset held       R = U + g + 3                    403
partition reset released                     R + 16                           419
on: clamps off                               R + 20                           423
``ray_ready`` can rise                       R + 21                           424
tile on cleared, drain in the next cycle     T
isolate: clamps on                           D, after 4 quiet cycles
partition clocks stop                        D + 2
partition reset asserted                     D + 3
power-down: ``rt_pwr_en`` low                D + 4
off                                          D + 260, once power-good is low
===========================================  ===============================  ==========

In the testbench's access test (g = 400), STATUS read 1, 2 and 3 at cycles 299, 701
and 723 after reset, and 6 and 0 at cycles 1266 and 1525.

With an idle tile, drain lasts about 5 cycles. With rays in flight it lasts until the
last result has left the output register, which can be long if ``res_ready`` is held
low.

Clamps and test mode
--------------------

Every partition output passes an ``rt_clamp`` in the top: AND gates to 0 for valids,
readies, data, events and scan outputs, and an OR gate to 1 for ``idle``, so an
isolated partition reads idle. Each partition's clamps are driven by its own copy of
the isolation flop, which keeps the fanout at 137 gates. ``test_mode`` is combined
after the last flop: it opens the clamps, forces the partition clock gates on,
releases the partition reset and holds ``rt_pwr_en`` high. Scan shift therefore never
depends on a scanned register.

Clocks and resets
-----------------

Each partition has its own ``rt_clock_gate`` on ``clk``. Its enable is a copy of the
sequencer's clock enable in its column's ``rt_column_control``, ORed with ``test_mode``
after that flop, and its test enable is ``scan_en``. The gates sit early on the clock
tree, about one partition insertion delay ahead of the top's registers, so an enable
sent across the strip from the sequencer missed the gates' setup check by 430 ps at
the clock tree stage. The copy switches the partitions' clocks one cycle after the
sequencer, together with the column's copy of the partition reset, so the order of
clock, reset and isolation stays as the sequencer sets it. The wide
data registers of the ray and fill paths (input and column registers) and the update
column registers sit behind ``rt_clock_gate`` as well, 22 gates in all.

``rst_n`` passes six ``rt_reset_sync``: one on ``clk`` for the core logic, four on
``clk`` for the port gates below, and one on ``hclk`` for the register block's side
of the crossings. ``hresetn`` passes one ``rt_reset_sync`` on ``hclk``, and
``rt_pwr_good`` passes an ``rt_sync``. Every other flop has a synchronous reset or
none: data registers behind a valid flag, the root holding register, and the
columns' copies of ``root_line`` and ``cache_inv`` have no reset. The copies follow
their sources a cycle late, and the partitions are held in reset from the first
edge of a core reset, so nothing reads a copy before it is known. Leaving them off
the reset tree shortens the assertion paths to the west columns.

Because the synchronized resets assert at once but the flops reset at the next edge,
the pin valids and readies are ANDed with a synchronized copy of ``rst_n``. No
transfer completes at an edge where ``rst_n`` is low. The pins span 650 um of the
south edge, so each group of neighbouring pins has its own synchronizer, and
``nreq_valid``, which stands 350 um east of ``fill_ready``, has one of its own:

======================  ==========================================
synchronizer            gates
======================  ==========================================
``u_ray_port_reset``    ``ray_ready``, ``res_valid``
``u_leaf_port_reset``   ``leaf_valid``, ``upd_ready``
``u_fill_port_reset``   ``fill_ready``
``u_nreq_port_reset``   ``nreq_valid``
======================  ==========================================

The layout places every synchronizer of ``rst_n`` at the ``rst_n`` pin (see the
floorplan document, "Placement").

The partition reset is a flop in the sequencer, copied once more in each column
(``rt_column_control``) and ORed with ``test_mode`` after the copy. A partition's
reset therefore follows the sequencer by one cycle. It is asserted one cycle after
the clocks stop, which changes nothing, since the partition registers its reset on
its own clock and is reset under running clocks at the next power-up. It is
released one cycle later at power-up, three cycles before the clamps open.

=================  ===============================================  =========================
reset              resets                                           leaves alone
=================  ===============================================  =========================
``rst_n``          every link register, credits (to 16), owed       CTRL, ROOT, the root
                   counts, the sequencer (to off, so ``rt_pwr_en``  holding register
                   falls, clamps on, partition reset asserted),
                   dispatch start, counters, the snapshot and root
                   handshakes, the shadows
``hresetn``        bus interface, CTRL (so the core drains and      root holding register and
                   powers down), ROOT                               pending, clears in flight,
                                                                    shadows, all of the
                                                                    ``clk`` side
partition reset    the partitions, from the sequencer               the top
=================  ===============================================  =========================

The register block takes its first access in the first ``hclk`` cycle after its
synchronizer releases, that is from the third rising edge of ``hclk`` after
``hresetn`` rises. The fabric must hold its managers idle that long. The core ports
are refused while the sequencer is off, so after ``rst_n`` only the register block
takes transfers until the tile is on again.

Register block and crossings
----------------------------

The register block answers every valid access with no wait state. Read data is
registered in the address phase, and a write in the data phase of the same cycle to
CTRL or ROOT is passed through, so a read right after a write returns the new value.
STATUS bit 7 follows the same rule. An access with a size other than a word, an
unaligned address or an offset above 0x28 gets the two-cycle ERROR response (first
cycle ``hreadyout`` low and ``hresp`` high, second cycle both high) and changes
nothing.

================================  ==============  ===========================================
signal                            direction       crossing
================================  ==============  ===========================================
CTRL bits (dispatch enable, tile  ``hclk`` to     ``rt_sync`` each
on, partition enables)            ``clk``
CLEAR bits 6:0 and 8              ``hclk`` to     one toggle each, ``rt_sync``, edge detect
                                  ``clk``         on ``clk``
root request toggle               ``hclk`` to     ``rt_sync``
                                  ``clk``
root holding register (26 bits)   ``hclk`` to     held: steady from its load until the
                                  ``clk``         acknowledge
root acknowledge toggle           ``clk`` to      ``rt_sync``
                                  ``hclk``
snapshot request toggle           ``hclk`` to     ``rt_sync``
                                  ``clk``
snapshot acknowledge toggle       ``clk`` to      ``rt_sync``
                                  ``hclk``
counters and status (239 bits)    ``clk`` to      held: loaded with the acknowledge, read
                                  ``hclk``        into the shadows after it arrives
================================  ==============  ===========================================

The shadows refresh in a loop. The register block flips the snapshot request, the
core loads its held copy and answers, and the register block copies the held copy
into the shadows once the answer is through its synchronizer and asks again. A round
takes 3 to 4 ``hclk`` cycles. A CLEAR write takes effect on the core side 2 to 3
``clk`` cycles later. The two held crossings need a path constraint (a maximum delay
well under two ``clk`` periods) rather than a false path.

Counters are 32 bits and wrap. Partition events are registered below their column
(``rt_column_control``), as are the column registers' drops, summed for each half
of the tile in the next cycle, the two halves added in the one after and the sum
added to the counter in the third, so a counter shows an event four cycles after the
partition reported it. Each counter is split into halves: the upper half
loads a copy of itself plus one, made the cycle before, when the lower half carries.
With at most 12 events a cycle, two carries are over 5,000 cycles apart.

Assertions
----------

====================================================  =====================
assertion                                             module
====================================================  =====================
``rt_pwr_en`` is high whenever ``test_mode`` is       ``rt_tile``
the credit count never exceeds ``NREQ_CREDITS``       ``rt_nreq_arbiter``
partition reset and isolation are released only       ``rt_power_seq``
after power-good was seen low and then high
no partition has more than 64 rays in flight          ``rt_dispatch``
====================================================  =====================

Verification
------------

The unit testbench (``tests/unit/top/tb_rt_tile.sv``) runs the top with stand-in
partitions (``tests/unit/top/rt_part_standin.sv``). A stand-in takes rays into 64
slots, sends one node request per ray for the root line, checks the fill against its
line, hands off one leaf reference, waits for the leaf-done update (checking the ray
check bits) and sends the result. With the testbench's VDD_RT off it drives unknowns
on every output. Around it are a regulator with delays, a dispatcher that checks one
result per ray, a primitive unit that answers each leaf reference, an L1 that counts
credits and checks every node request against the expected root line, and an
AHB-Lite manager. The file list is ``tests/unit/top/files.f``, and a plusarg
``+test=NAME`` runs one test.

=======================  ======================================================
test                     covers
=======================  ======================================================
``ahb``                  ERROR responses for bad offset, size and alignment;
                         read right after write; read-only and write-only
                         registers; STATUS read all through power-up and down
``traffic``              400 rays to all partitions, counters, CLEAR, then 200
                         rays with partition enables 10100101
``credits``              credits returned after 300 cycles: exactly 16 held
``back_pressure``        ``res_ready`` and ``leaf_ready`` low for 2,000 cycles
``power_cycle``          tile off with rays in flight and ``res_ready`` mostly
                         low; order of isolation, clock stop, reset and
                         ``rt_pwr_en``; minimum off time; power-up timing
``never_good``           time-out after 4,096 cycles, no retry until cleared
``good_lost``            power-good falls with traffic: isolation, lost error,
                         fills and updates dropped, automatic power-up
``drain_offsets``        tile off from 4 cycles before to 4 after one ray enters
                         an idle tile: no ray inside at power-down
``on_during_drain``      tile on again in drain: no power cycle
``off_during_power_up``  tile off during power-up, then on again
``root_capture``         ROOT written one ``hclk`` cycle after the enable;
                         ``hresetn`` one cycle after the enable; core reset alone
                         with the enable set
``resets``               core reset alone in mid-traffic (ports closed, credits
                         back, register block serving); ``hresetn`` alone in
                         mid-traffic with an access as soon as it ends
``test_mode``            ``test_mode`` overrides in the off state
=======================  ======================================================

Throughout, the testbench checks that no control output is unknown after reset,
that reset and isolation are released only after power-good rose following
``rt_pwr_en``, that the clamps are on whenever VDD_RT has been off for more than 4
cycles, and that ``rt_pwr_en`` is high in test mode.

All 13 tests pass in the four-state simulator with seeds 1 and 7 and in Verilator
(``--binary --timing --assert``) with seeds 1 and 5, on the design with the
half-tile registers (run ``tile-place-13``). ``make -C tests/unit/top``
builds and runs both. The Verilator build compiles its C++ without optimization
(about 3 minutes), because the test tasks make large coroutines. The ``drain_offsets`` test found a ray taken in the
cycle that the drain ended; ``ray_ready`` is now part of the quiet condition.

Not covered by this testbench: the counters' carry into the upper half (it needs
65,536 events), scan, the partitions' own behaviour, and the isolate state in a
STATUS read (it lasts 4 cycles).

Synthesis
---------

Synthesis of ``rt_tile`` with ``rt_part`` as a black box, with the project's
synthesis script and the implementation constraints at 909 ps (SS, RVT and LVT,
registers kept as written), gives the figures below (``synth-top-6`` in the run
table). The partitions' pins have no timing model there, there is no placement or
clock tree, and high-fanout nets are not buffered, so the slack is an estimate.

=========================  ==================================================
figure                     value
=========================  ==================================================
cells (the top's own)      15,163, of which 6,732 registers and 22 clock gates
area                       2,722 um2
worst setup slack          -207 ps, ``drain_q`` of the node request output
                           into the credit count (one gate driving 69 loads,
                           unbuffered)
=========================  ==================================================

About 2,300 of the cells are inverters, 4,185 fewer
than before the column registers held the complement. Placement repair buffers
the high-fanout nets, and the path above then passes by 109 ps. The placed figures
are in the floorplan document, and the equivalence checker proved this netlist
equal to the RTL (run ``top-equiv-1``).

Resets from a random start, and the reset crossing
===================================================

Two checks of the top's sign-off run ``rt_tile`` (database of ``tile-route-4``)
failed on the resets: the gate-level runs from random start states, and the reset
crossing check.

Gate-level runs from random starts
----------------------------------

Every run from seed 1 passed; the runs from the all-ones start and from seeds 2 and
3 stopped at the first clock edge on the partitions' assertions::

    [0] %Error: rt_scheduler.v:88: Assertion failed in rt_tile_tb.dut.u_u_part_0.u_scheduler
    [411000] %Error: rt_node_cache.v:399: Assertion failed in rt_tile_tb.dut.u_u_part_1.u_node_cache

The same runs of the RTL in our bench (Verilator with ``+verilator+rand+reset+2``
and seeds 2 and 3, and ``+verilator+rand+reset+1``) fail the same way. The
partition registers ``rst_n`` into ``reset_n_q`` and resets every unit from that
flop, and the column's copy of the partition reset is a plain register too. From a
random start both can be high at the first edge, so the units run one cycle out of
reset with random state, and the credit count and the pending-line count break
their invariants before the reset reaches them. The node cache's line state was
already in reset flops; it was the first edge, not the state, that broke it.

An asynchronous clear on those two flops was tried first and dropped: in a
simulation whose reset starts low, no clear edge ever comes, and the flops keep
their random value (the four runs from seed 3 still failed, 8 of 12 passed).

Fix (commit 426190c): the incoming reset gates the reset through a cell of its own
at both places, so it is asserted without a clock edge:

- in ``rt_part``, ``u_reset_gate`` (AND2x2) takes ``reset_n_q`` and ``rst_n``, and
  every unit is reset from its output;
- in ``rt_column_control``, ``u_reset_gate`` takes the column's copy and the core
  reset.

The direct path from ``rst_n`` through the partition's gate has two cycles
(``constraints/rt_part/interface.sdc``), and the top gives each partition's
``rst_n`` pin two cycles (``constraints/rt_tile/*.sdc``), each with its reason
there. Assertions check that each reset stays low for at least two edges
(``rt_part``, ``rt_column_control``).

==========================================  ==============  ===============
RTL runs of our bench, random starts        before          after
==========================================  ==============  ===============
backpressure: ones, seed 2, seed 3          0 of 3 pass     3 of 3 pass
core_reset, offon, power_faults, workload:  not run         12 of 12 pass
ones, seed 2, seed 3
==========================================  ==============  ===============

The gate-level runs of the sign-off command are in ``signoff-closure.rst``.

Reset crossing
--------------

The reset check traced ``hresetn`` to every register of ``u_ahb_regs`` in func
and off::

    reset/rst_n: hresetn to u_ahb_regs.dispatch_enable_q: stage 1 of 2
    (u_ahb_regs.dispatch_enable_q) must feed one flip-flop of its own clock and
    nothing else, and feeds u_ahb_regs.dispatch_enable_q, u_ahb_regs.rdata_q[0] ...

The check names the first three; ``crossings.tsv`` lists the whole register block.
Synthesis had merged the test bypass of ``rt_reset_sync`` into one OA222 gate::

    Y = (!test_mode | rst_n_in) & (test_mode | stage2) & (rst_n_in | stage2)

With ``test_mode`` held at 0 the first two terms give ``stage2``, but the third,
a consensus term, still connects ``rst_n_in`` to the output, so the structural
check saw the raw reset reach every register that the synchronized reset resets,
and took each for a synchronizer stage.

Fix (commit 431946a): the bypass is built from an INVx1 and an AO22x1 of its own
in ``rt_reset_sync``, which case analysis on ``test_mode`` cuts. Shift mode, where
the bypass is meant to pass the raw resets, has its own crossing entry (scheme
``other``). The result of the check is in ``signoff-closure.rst``.

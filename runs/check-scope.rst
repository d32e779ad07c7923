Partition checks scoped to functional operation
===============================================

In release 1.0 the sign-off command's ``gatesim`` failed at the top in one step
only: the scan shift of ``power_faults`` on the final tile netlist, from every
start. At the top the command runs each hardened partition as its RTL, and test
mode holds the partitions' resets released, so the RTL partitions ran on the
chain data of the top's column registers. The node cache's check that
``cache_inv`` comes only with an idle cache (``rt_node_cache.v``) fired 6 to 18
cycles into the 200-cycle shift. With the checks off over the shift the run had
passed from every start (10,380 cycles, ``gatesim-power-faults.rst``). The
partitions' logic was never wrong there: their state is chain data until the
power-up after the shift resets it.

Change
------

``rt_part`` holds a flag that is set when ``scan_en`` is high and cleared while
the unit reset is low. ``checks_off`` is the unit reset ANDed with ``scan_en`` or
that flag, and every check of the partition (16 immediate and 5 concurrent assertion
statements in the units, and the reset-width check of ``rt_part`` itself) is skipped while it is high. The units
that hold checks take ``checks_off`` as a port. In functional operation
``scan_en`` is low, so nothing is skipped there, and ``checks_off`` falls as soon
as the reset does, so the reset that ends a shift is checked too.

Only assertions read the flag, so synthesis keeps none of it. Both levels were
synthesized from this RTL and from release 1.0's commit 09b12c7 at 8 threads:

===========  ====================================================================
netlist      SHA-256, both commits
===========  ====================================================================
``rt_part``  ``e83ea2af4f2d029934dbfa69b174bcb84cacf8f0905e59a8bc85a8963bcf2c25``
``rt_tile``  ``43ffc201dd7af7ab785c55ea7474e0e3d1c938ae035010defaa7a011c409cb08``
===========  ====================================================================

Both levels were built to GDS from an empty ``build/`` before the runs below. The
layout stages took those netlists, so their layouts are the same as with the
release 1.0 RTL.

Runs
----

``signoff run signoff/LEVEL.toml --only bench,gatesim,mutants,coverage``, each
with its own ``--out`` (``rt_part.scope``, ``rt_tile.scope``):

========================  ====================  ====================
check                     ``rt_part``           ``rt_tile``
========================  ====================  ====================
bench                     pass (15 items)       pass (16 items)
gatesim                   24 of 24, 978 s       24 of 24, 433 s
mutants, all              26 of 30              29 of 30
mutants, control          18 of 20              18 of 20
coverage, lines           100%                  99.84%
coverage, branches        100%                  99.84%
========================  ====================  ====================

Every ``gatesim`` item passes on the synthesized and the final netlist from
three random starts and all ones, ``power_faults`` included at the top. The
command printed that nothing fails under the pending row ``rt_tile:gatesim``,
and the row is removed. In release 1.0 the mutant figures were 26 and 18 at the
partition and 28 and 18 at the top. The new expressions can move the draw, and
release 1.0's draw was not kept to compare. The
partition's survivors of the ``all`` draw are the credit freed by an issue in
the same cycle (``credit_issue`` stuck at 0, which only delays a pick), an index
bit of one waiter's entry, the reset gate's flop input stuck at 1, and the tag
SRAM's enable stuck at 1. None has a test yet.

Seen to fail
------------

``tests/unit/scope`` runs the partition's RTL alone (``make -f checks.mk
check-scope`` and ``check-scope-spoilt``, Verilator, seed 1):

===================  ==================================================  ==========
case                 ``cache_inv`` raised                                result
===================  ==================================================  ==========
``inv_in_shift``     in the first shift cycle, mid-shift, and 10         BENCH PASS
                     cycles after ``scan_en`` falls, with a parked ray;
                     then a reset and 8 rays
``inv_busy``         in functional operation, with a ray parked on a     check fires
                     miss
``inv_after_shift``  after 4 rays, a 200-cycle shift with random         check fires
                     inputs, and a reset
===================  ==================================================  ==========

The failing runs stop at the node cache's check as their first error::

    cycle 20: cache_inv with scan_en 0, miss entries 00000001, lookup 00, checks off 0
    [205] %Error: rt_node_cache.v:394: Assertion failed in tb_check_scope.dut.u_node_cache: 'assert' failed.
    cycle 426: cache_inv with scan_en 0, miss entries 00000001, lookup 00, checks off 0
    [4265] %Error: rt_node_cache.v:394: Assertion failed in tb_check_scope.dut.u_node_cache: 'assert' failed.

With ``SCOPE_SPOILT_ARGS=+no_inv`` (no bad input) ``check-scope-spoilt`` fails:
``inv_busy`` ends with BENCH FAIL ("no check fired on cache_inv") and is
reported as not caught. Four copies of ``rt_part.v`` with a wrong scope (never
off, no flag, a flag that reset never clears, always off) each failed one of the
two targets. They were built by hand and are not kept.

Not checked
-----------

The harness raises ``cache_inv`` only with a ray parked on a miss, never with a
lookup in flight, and runs seed 1 in make (seeds 1 to 30 by hand). It is
two-state, so the flag's unknown start in four states is not covered there; the
four-state unit benches tie ``checks_off`` low.

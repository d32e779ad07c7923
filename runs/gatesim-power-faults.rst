Gate-level power_faults failure on the final netlist
====================================================

In run rt_part_full the sign-off gate-level simulation of ``power_faults`` failed on
the final partition netlist from all three random starts, at the top's rays-in-flight
assertion in the dispatch unit::

    [870000] %Error: rt_dispatch.v:187: Assertion failed in rt_tile_tb.dut.u_dispatch.gen_count[1]

Seed 2 failed at 871 ns on ``gen_count[0]`` and seed 3 at 870 ns on ``gen_count[3]``.
Before the assertion the bench itself reported a leaf reference for an unknown ray
(seed 2, cycle 956) and a node request for line ``3f7dffc``, which is not a node of
the image (seed 3, cycle 955). The same runs on the synthesized netlist passed. The
all-ones start failed at 0 ns on both netlists, which is the separate start-state
problem that the bench has since fixed by dropping the resets 10 ps into the run.

Cause
-----

The failure happens in the scan-shift step of ``power_faults``, four cycles
after ``scan_en`` rises. That step raises ``test_mode`` with the tile off, applies a core
reset, waits for power-good and then drives ``scan_en`` high with random
``scan_in`` for 200 cycles. As Tile top (Clamps and test mode) requires, ``test_mode`` opens the
clamps, runs the partition clocks and releases the partition resets. It also
passes ``rst_n`` straight through the reset synchronizer, so the top is out of
reset during the shift.

The final netlist has its four scan chains stitched (7,130 ``SDFH`` flops with
``SE`` and ``SI`` connected), but the synthesized netlist has none (only
``DFFHQN`` flops). On the final netlist the shift therefore moves data from
flops that no reset clears into the partitions' control flops. This includes
the result stage's ``out_valid_q`` and the port gate ``reset_n_q``. The
partitions' ``res_valid``, ``leaf_valid`` and ``nreq_valid`` toggle from the first
shift edge and pass the open clamps. The top is simulated as RTL, with no chains
of its own, so it keeps working normally. Its column registers grant the near
partitions and take the invalid results. The registered takes then decrement
counts that are at zero, so partition 1's count wraps from 0 to 127. The
invalid leaf references and node requests reach the tile's ports, where the
bench flags them. On the synthesized netlist ``scan_en`` reaches only the clock
gates, so the same 200 cycles change nothing. The documented claim that this
step disturbs no scanned register is therefore true for the RTL and the
synthesized netlist, but false for the final netlist.

The RTL does what the architecture specifies, and no partition or top reset is
missing. Before the shift the partitions are clean, because the first power-up
reset them, and they stay idle for the 160 cycles between the core reset and the
shift. After the shift,
``test_mode`` falls with the sequencer off, which closes the clamps and stops the
clocks. The core reset clears the top, and the next power-up resets the
partitions before it releases isolation. In silicon the top's flops would shift
too, and the same core reset would clear them. The fault is in the bench, which
keeps the top running during a shift and judges what it does there.

Trace
-----

The bench and top RTL of HEAD were rebuilt with the same flattened final netlist
(the sign-off command's ``flat.sv`` of ``build/signoff/rt_part_full/layout/final.v``)
and a monitor bound into the testbench. The monitor samples at the falling edge,
and the vectors are partitions 7 to 0. The rows below are for seed 1. ``rst_n``,
``core_rst_n`` and the column partition resets are high throughout, the
sequencer is off and ``isolate`` is ``ff``::

    cycle time   scan_en clamp    p1.reset_n_q p1.out_valid_q raw_res  res_ready taken    raw_leaf raw_nreq count1
    952   866ns  1       00000000 1            0              00000000 00001111  00000000 00000000 00000000 0
    953   867ns  1       00000000 1            1              00001010 00001111  00000000 01000010 01001010 0
    954   868ns  1       00000000 1            0              00000001 00000101  00000000 00000001 00000000 0
    955   869ns  1       00000000 1            1              11110010 00000100  00001010 00110010 11110011 0
    956   870ns  1       00000000 0            1              00011000 11100000  00000001 00000000 00000000 127

Partition 1 is not special. Which partitions are hit depends on what the start
state leaves upstream in each chain, and the seeds named partitions 1, 0, 3 and 6
in different runs.

The runs below use Verilator as the sign-off command does. The HEAD rows were
built at ``-O0`` with 2 threads into ``build/diag``, and each log there has a
``.cmd`` beside it.

=============================================  ============  ===============================================
run                                            netlist       result
=============================================  ============  ===============================================
sign-off (older bench, top), seeds 1 to 3      synthesized   pass
sign-off (older bench, top), seeds 1 to 3      final         fail at 870 to 871 ns (``gen_count`` 1, 0, 3)
repeat of the seed 1 ``.cmd``                  final         the same failure
HEAD bench and top, seeds 1 to 3               final         fail at 870 to 872 ns (``gen_count`` 3, 6,
                                                             3), the same bench errors for seeds 2 and 3
HEAD bench and top, all-ones start             final         no failure at 0 ns, fail at 871 ns
                                                             (``gen_count[2]``)
HEAD bench, ``rst_n`` low over the shift       final         pass from seeds 1 to 3 and from all ones
                                                             (9,666 cycles)
=============================================  ============  ===============================================

Fix
---

The fix belongs in the bench. ``power_faults`` should assert ``rst_n`` before
``scan_en`` rises and hold it low until the core reset that ends test mode has
acted. Because ``rt_reset_sync`` passes the pin through in test mode, the top
then stays in reset for the whole shift. Its column grants and output registers
stay low, and the counts and their assertions stay idle. The run still checks
``rt_pwr_en``, power-good and the unknown-output rule with the clamps open. The
partitions keep the shifted values until the next power-up, and the rest of the
run then also shows that a power-up clears them. We tried this on a copy of the
bench in ``build/diag/tb_fix``, whose change is in ``build/diag/tb_fix.diff``.
There ``rst_n`` falls 0.3 of a period after the edge before ``scan_en`` rises, and the existing
``core_reset(4)`` after ``test_mode`` falls releases it. On the final netlist,
partition ``res_valid`` was set in 154 of the 200 shift cycles. The top granted
none of them after the first edge and took none, the counts stayed at zero, and
the run passed from every start (last row above). Verification (Not covered)
should also be corrected, because the shift does disturb the partition
registers of the final netlist. An alternative is to qualify the top's
handshake assertions and the bench's port scoreboards with ``test_mode``. That
would still let the top take the shifted values and rely on the core reset to
clear them.

Not checked
-----------

The rebuilt partition netlist ``build/part/6_final.v``, with its port buffers,
was not simulated, because the flattening to ``flat.sv`` is the sign-off
command's own step. It has the same 7,130 scan flops, so the same behaviour is
expected. No four-state run was made, and the other gate-level runs were not
repeated on the HEAD bench. No VCD was written, because the monitor printed the
nets above. The scan chains themselves, meaning order and shift-out, belong to
the own scan-shift check and were not looked at here.

Final tile netlist, fabric in the shift
---------------------------------------

In the sign-off run of the tile (``build/signoff/rt_tile``), ``power_faults``
failed on the final tile netlist from seeds 1 to 3 and from the all-ones start,
and passed on the synthesized one. This simulation is the routed top with its
three chains stitched, and the eight partitions as RTL. Seed 1::

    BENCH ERROR cycle 957: hresp high without a transfer in its data phase
    BENCH ERROR cycle 963: hresp high without a transfer in its data phase
    BENCH ERROR cycle 968: hresp high without a transfer in its data phase
    [884000] %Error: rt_node_cache.v:388: Assertion failed in rt_tile_tb.dut.u_u_part_5.u_node_cache

The other starts stopped at the same assertion at 873 to 874 ns, in partition 5
or 4, and the final run of layout tile-route-4 failed in the same way (seed 1 at
888 ns in partition 3). The trace shows two causes, and only the first is the
bench's own.

We rebuilt the sign-off command's simulation with its own command lines, the
HEAD bench and a monitor that samples at the falling edge. The shift starts at
cycle 952. Seed 1, partition 5::

    cycle scan_en rst_n hresetn hresp  cache_inv ray_valid fill_valid upd_valid t_valid
    951   0       1     1       0      0         0         0          0         0
    953   1       0     1       0      0         1         1          1         0
    955   1       0     1       1      1         1         1          1         0
    957   1       0     1       0      1         0         1          1         0
    969   1       0     1       0      1         1         0          1         0
    970   1       0     1       0      1         0         0          0         1

Fabric. ``hresetn`` stayed high over the shift. The top's ``hclk`` chain runs
through the register block, so ``hresp`` carries scan data from cycle 955, and
the bench's AHB monitor judged it as a response. The register block also left
test mode with scan data in CTRL and ROOT, because nothing reset it
afterwards. The bench now holds ``hresetn`` low from the edge before
``scan_en`` rises until the core reset after test mode has ended, as it already
did for ``rst_n``. With that change the three AHB errors are gone from every
start, and the register block leaves test mode from reset.

Partitions. ``test_mode`` releases the partition resets and ``scan_en`` runs
their clocks, as Tile top (Clamps and test mode) requires. The RTL partitions
have no chains, so they keep working through the shift on whatever the top's
chains move past their inputs. From the first shift edge their ray, fill and
update valids and their column's ``cache_inv`` carry scan data. A ray is
picked, and the node cache's check that ``cache_inv`` only comes with an empty
cache fails 6 to 18 cycles into the 200-cycle shift. The failure is not at the
end of the shift, so lowering ``test_mode`` at the same edge as ``scan_en``
changes nothing (tried from the all-ones start). Driving ``scan_in`` to zero
changes nothing either, because in the first 200 cycles the chains move the
top's own state, including data registers without reset, past the partitions
(tried from seed 1). In silicon the partitions shift too, and the next power-up
resets them, so this is a limit of the mixed netlist and RTL simulation and
not a fault of the design.

The bench cannot keep the RTL partitions idle during a shift of the top. The
only ways from the bench are to force nets inside the tile or to switch off the
partitions' assertions, and we did neither in the bench. The step needs a
simulation in which the partitions shift as well, which means the final
partition netlists inside the final tile netlist, or a decision to run the
shift on the RTL and the partition netlist only.

To see what follows the shift, a copy of the bench switched the assertions off
from the edge before ``scan_en`` rises until ``hresetn`` is released. The shift
then passes from every start, and the run stops later, in the power-good loss
step::

    cycle 6595: power-good lost with 175 rays in flight, 55 fills and 4 updates owed
    BENCH ERROR cycle 6599: ray taken while VDD_RT is not up

The tile's port trace at the rising edges shows a bench race. The run task calls
``drop_power`` on a clock edge, and here the regulator's supply check saw the
drop at that edge (cycle 6595) while the tile's synchronizer took it at the
next one, as ``rt_pwr_en`` falling at cycle 6599 shows. The take at cycle 6599
was therefore counted 5 cycles after the supply was last good, against the 4
that the bench allows. On the RTL the loss falls at cycle 6608 with other
traffic, and that run passed::

    cycle pwr_good pwr_en ray_valid ray_ready supply good at
    6594  1        1      1         0         6593
    6595  0        1      1         1         6594
    6598  0        1      1         0         6594
    6599  0        0      1         1         6594

``drop_power`` now waits 0.3 ns, so that the drop lands between edges and both
see it at the same edge. The allowance of 4 cycles is unchanged.

======================================================  ==========  ==========================================
run                                                     netlist     result
======================================================  ==========  ==========================================
sign-off, HEAD bench, seeds 1 to 3, all ones            final tile  AHB errors, node cache at 873 to 884 ns
sign-off of tile-route-4, seed 1                        final tile  AHB errors, node cache at 888 ns
HEAD bench rebuilt, seed 1                              final tile  the same failure
``hresetn`` low, seeds 1 to 3, all ones                 final tile  node cache at 873 to 884 ns
``hresetn`` low, ``test_mode`` falls with ``scan_en``   final tile  node cache at 873 ns
``hresetn`` low, ``scan_in`` zero, seed 1               final tile  node cache at 884 ns
``hresetn`` low, assertions off over the shift          final tile  ray taken at cycle 6599
both changes, seeds 1 to 3, all ones                    final tile  node cache at 873 to 884 ns
both changes, assertions off over the shift             final tile  BENCH PASS, 10,380 cycles
both changes, all 12 runs, seed 1                       RTL         BENCH PASS
both changes, ``power_faults`` in four states, seed 1    RTL         BENCH PASS, 9,268 cycles
======================================================  ==========  ==========================================

Rows with assertions off are from a copy of the bench and ran from seeds 1 to 3
and the all-ones start. The rebuilt runs and their command lines are in
``build/h_gatesim``.

Not checked
~~~~~~~~~~~

The sign-off run was not repeated with this bench, because the whole run of the
tile was still in progress, and the other gate-level tests were not rebuilt.
``power_faults`` on the final tile netlist still fails at the node cache
assertion from every start, and will until the partitions shift with the top
in the same simulation. The scan data in CTRL and ROOT after test mode follows
from the register block staying out of reset after the shift, and was not
printed. The RTL runs used seed 1 only.

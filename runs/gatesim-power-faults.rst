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

Partition placement
===================

Four runs of the partition flow through global placement, all at three lanes,
with timing taken at placement (ideal clocks, placement parasitics, 5% derates,
30 ps setup uncertainty). The target is a setup WNS no worse than -45 ps.

=============  =======  =========  ==========  ======  =======  ================
run            WNS ps   TNS ps     cells       util.   GPL ovf  change
=============  =======  =========  ==========  ======  =======  ================
part-place-1   -46.0    -2,887.3   53,890      54%     0.098    first run
part-place-2   -35.4    -650.9     53,900      54%     0.098    setup repair
part-place-3   -8.6     -143.7     54,095      54.9%   0.099    RTL update
part-place-4   +37.8    0          46,160      54.3%   0.099    RTL update, CI
=============  =======  =========  ==========  ======  =======  ================

The RTL was still landing between these runs, so part-place-3 and part-place-4
measure new RTL as much as the flow.

part-place-1. The core came out at 190.35 x 149.04 um for 6,807 um2 of cells
(scan twins in) and 8,237 um2 of SRAMs at 53%. The worst paths were inside the
box tester, from the axis differences to the exponent registers::

    Startpoint: u_box_tester.g_axis[2].u_axis.diff_q[20]$_DFF_P_
    Endpoint: u_box_tester.exp_high_q[29]$_DFF_P_
      861.2 ^ _079617_/Y (OA21x2_ASAP7_75t_L)
      871.0 ^ u_box_tester.exp_high_q[29]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
      -54.1  824.9   library setup time
                             -46.0   slack (VIOLATED)

The same stage's own report gave -84.6 ps as worst slack while its path report
showed -46.0, so we moved the timing reports into a session of their own that
reads the saved database (``flow/part/report.tcl``); that session gives -46.0.

part-place-2. We added setup repair after design repair and before
legalization. WNS went from -46.0 to -35.4 ps and TNS from -2,887 to -651 ps,
for 10 more cells.

part-place-3. The same flow on a later RTL (47,349 cells synthesized): core
189.76 x 148.77 um, WNS -8.6 ps, TNS -143.7 ps, four chains of 1,907 flops.

part-place-4. The run of ``make ci`` from an empty build folder, with the
reset gates kept through repair (see the equivalence record) and the SRAM
corners rounded down onto the grid (see the floorplan check record): 40,775
cells synthesized, core 184.63 x 144.72 um, WNS +37.8 ps, TNS 0, four chains
of 1,782 and 1,783 flops, the floorplan check clean (67 of 67), and the early
sign-off checks of constraints and taps with no failure. The whole of
``make ci`` took 8 minutes on a loaded machine. A second ``make ci`` on the
next RTL (part-place-5 in the table: 40,531 cells, WNS +40.5 ps) took 10
minutes, most of it in the two bench runs and the two early checks.

Hold slack (-8.7 ps) is before the clock tree and hold repair, and means
nothing yet. Routing, the clock tree and DRC were not run, so there is no
overflow or DRC figure beyond the placer's density overflow.

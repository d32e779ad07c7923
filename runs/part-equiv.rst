Equivalence of the placed partition
===================================

The placed netlist (flops swapped for scan flops, chains stitched, repair
buffers and resized cells in) is compared with the RTL by the equivalence
checker, with ``scan_en`` held at 0 and the scan outputs taken off both sides,
since the RTL ties them low.

============  =================  ==========================================
run           verdict            cause and fix
============  =================  ==========================================
part-equiv-1  not equivalent     the RTL changed between synthesis and the
                                 reference; synthesis now keeps a copy of
                                 the RTL it read, and the check reads that
part-equiv-2  inconclusive       no reset named; then, with ``rst_n`` low for
              (budget, 1,320 s)  two cycles, the search ran out of budget
part-equiv-3  equivalent (20 s)  placement repair keeps the reset gates
============  =================  ==========================================

part-equiv-2 reported thousands of points that it could not relate, all
resting on registers it could not pair from the reset::

    diagnosis: suspect: u_node_cache.u_fill.full_q$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_L) net _006697_
    diagnosis: no trace: runs made paired registers differ, but no port showed it
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ...

To find the step at fault we compared three netlists of the same RTL: the
synthesized netlist (equivalent in 16 s), the netlist after the scan swap and
stitching with no placement (equivalent in 16 s), and the placed one
(inconclusive). So the swap and the chains were sound, and the repair steps of
placement had rebuilt the synchronous-reset gates in front of the registers.
With the layout tool told to keep those gates (``tools/layout_hooks.tcl``),
part-equiv-3 proved the placed netlist equal to the RTL in about 20 s, with
the setup slack at placement unchanged in kind (+37.8 ps on that RTL).

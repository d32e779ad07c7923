First whole sign-off run of the partition
=========================================

``signoff run signoff/rt_part.toml -j 4 --out build/signoff/rt_part_full`` on
the layout of run part-finish-1 (``build/part/6_final.def`` and ``.gds``) and
the synthesized netlist of part-place-5. It ran from 06:54 to 08:40 beside a
mutant run of the top, with the machine at up to 23 GB in use. The verdict was::

    SIGNOFF FAIL rt_part (not signed off): 23 passed; failed: coverage, mutants, gatesim, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every check of the layout passed except one electrical item: timing in all
three modes at SS, TT and FF, clocks, constraints, exceptions, placement,
grid, routing, DRC, LVS, equivalence with both the synthesized netlist and the
RTL, crossings, power and drop. The figures:

===============================  ================  ======================
figure                           limit             sign-off
===============================  ================  ======================
setup slack, SS                  0                 +31.9 ps
hold slack, FF                   0                 +6.9 ps
hold slack, SS                   0                 +17.0 ps
clock skew                                         29.5 ps
port skew                                          10.4 ps
clock slew at the registers      60 ps             30.8 ps
clock latency, SS                                  281 ps (mean)
power at peak load                                 32.9 mW
SRAM (macro) power                                 14.5 mW
static drop                      0.5%              0.485% (3.40 mV)
router violations                0                 0
DRC violations                   0                 0 (25,339 stock markers)
cells, taps and SRAMs out                          48,584
utilization                                        56.0%
node tests a cycle (workload)    4.0               3.993
===============================  ================  ======================

Sign-off's own extraction read setup 7 ps better and hold about the same as
the layout tool's (+24.7 and +6.3 ps). The drop is 97% of the partition's share
of 0.5%; the power includes the locked read power of the nine SRAMs on top of
Liberty copies that carry no internal power.

Failing items and their causes:

====================  ==============================================================
item                  cause
====================  ==============================================================
electrical:           seven ports meet a logic gate with no buffer between
port_buffers          (``fill_ready``, ``leaf_valid``, ``nreq_valid``, ``upd_ready``
                      driven straight by NOR gates, and inputs such as
                      ``fill_valid`` and ``nreq_ready`` that reach gates
                      directly). Synthesis and placement leave them bare, and
                      the hold cells that cover most other ports do not reach
                      these.
gatesim               every run fails from the all-ones start on both netlists at
                      the top's dispatch count assertion, and ``power_faults`` on
                      the final netlist also from three random starts (the same
                      assertion on ``gen_count[1]`` at 870 ns). The top's RTL
                      changed twice while this run went on, so the two netlists
                      were simulated against different top RTL.
coverage              the ``core_reset`` run fails in the coverage build: the
                      update-drop counter reads 5 where the bench expected 4.
                      The same run passes in the bench check.
mutants               23 of 30 caught (76.7%, bar 85%), 18 of 20 in control.
record                ``runs/signoff.csv`` has no row for ``rt_part``; the run was
                      not made with ``--record``.
====================  ==============================================================

Fix of the port buffers. The routing stage now gives every port that still
meets logic after its repairs a BUFx4 at the port, and the detailed route then
routes it (run part-route-2, seven ports). Buffering all ports before the clock
tree was tried first on a copy: it buffered 910 ports, and setup repair then
needed 2,795 cells against 173. On the rebuilt layout the layout tool reads
setup +17.6 ps and hold +7.0 ps at FF (the worst setup path now starts at
``nreq_ready``, through its new buffer). That layout was checked again with
``signoff run signoff/rt_part.toml --only slack,electrical`` (run
signoff-part-2, ``build/signoff/rt_part_ports``, 11 minutes). All 54 slack
items passed, with setup +15.1 ps at SS and hold +7.5 ps at FF, and every port
now meets a buffer. The only failure left was the open item on the port
buffers itself, which the command asks to remove since nothing fails under it,
so it was removed::

    FAIL  electrical   19 of 20 items passed, 643 s
            fail pending/*: nothing fails under the pending row rt_part:electrical: remove the row

Not run: a whole sign-off run on the rebuilt layout, and ``--record``.

Sign-off runs of the closure pass
=================================

Both levels were run whole by the sign-off command with ``--record``, the
partition first, so that the top's levels check reads its passing run.

Partition, run rt_part on part-finish-5
---------------------------------------

The partition was rebuilt from RTL with the reset gate (426190c), the supply vias
taken off the SRAM pin edges and a 20 ps hold margin (2fe9daa)::

    SIGNOFF PASS rt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +15.8 ps at SS, hold +14.8 ps at FF, 40,799 synthesized cells, die
27,435 um2 (goal 28,100), power 33.1 mW, drop 0.500% on VDD_RT and 0.427% on VSS
(at most 0.5%), mutants 26 of 30 and 18 of 20, lines and branches 100%.

Top, run rt_tile on tile-route-8
--------------------------------

The top was rebuilt with the clamps under their pins, the far nets bounded, the new
grid, the reset changes and the two-round timing ECO (tile-route-8, commit 790fbdf
for the layout scripts; the configuration's last change, da8114c, came after it)::

    SIGNOFF FAIL rt_tile (not signed off): 24 passed; failed: gatesim, crossings,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

=============  =======  ======================================================
check          result   figure
=============  =======  ======================================================
ir             pass     VDD 0.814%, VDD_RT 1.104% (u_part_5), VSS 1.152%
                        (u_part_7), at most 1.9%; with the partition's share
                        1.604% and 1.580%, at most 2.4%
drc            pass     617 of 3,081 windows drawn, 258 rules
levels         pass     the partition's run rt_part says PASS
goals          pass     die 305,350 um2 (at most 312,000), 3.996 node tests a
                        cycle
lvs, power     pass     power 278.4 mW
mutants        pass     28 of 30 and 18 of 20
coverage       pass     lines 99.84%, branches 99.84%
crossings      fail     the reset check passes in func and off; the shift-mode
                        entry matched nothing (removed in da8114c)
slack          fail     setup -12.6 ps at SS on one endpoint (``leaf_ready`` to
                        ``u_leaf_arbiter.out_data_q[9]``), hold -0.7 ps at FF
                        on one
electrical     fail     200 pins over their slew limit at SS, all far
                        partitions' ``fill_data`` inputs (limits 234 to 260 ps)
clocks         fail     port skew 59.0 ps at SS against 45.5 ps on 65 port
                        registers
gatesim        fail     23 of 24: ``power_faults`` on the final netlist, in the
                        scan-shift step (``gatesim-power-faults.rst``)
=============  =======  ======================================================

Compared with run rt_tile of the first pass, the drop, the DRC, the levels check
and the reset crossing are closed, setup at SS went from -86.3 ps on 156
endpoints to -12.6 ps on one, and the pins over their slew limit moved from the
far row's clamps (182) to the far partitions' inputs (200). Our own extraction read
setup +1.2 ps, hold +5.8 ps and one slew miss on the same layout, so the command's
parasitics are still the harder ones; the next ECO round should read them.

The own checks on the same databases (``make -f checks.mk``): scan shift through
all 35 chains, reset from all-X, the off/on run (6,103 cycles), the isolation
check and the targets (SLVT 0% and 4.6%, channels 11.934 um, the pin order, and
the drop sums above) pass; flat timing fails in func at SS by 12.3 ps and in off at
SS, where the ports find no reference register (``signoff/pending``).

Figures of both runs are in ``runs/signoff.csv``.

Sign-off runs of this pass
==========================

Both runs were made with ``signoff run CONFIG --record`` on the databases of
``part-finish-3`` and ``tile-route-4``, the partition first.

Partition, run ``rt_part``. The first recorded run passed every check and
failed only on the pending row for its own record, which it made obsolete. With
the row gone, the repeat ended in::

    SIGNOFF PASS rt_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures are in ``runs/signoff.csv``: setup +16.5 ps at SS, hold +6.6 ps at
FF, 32.9 mW, drop 0.408% on VDD_RT and 0.486% on VSS, 27 of 30 and 18 of 20
mutants caught, 100% of lines and branches covered.

Top, run ``rt_tile``. A first attempt stopped at the power and drop checks:

    error run: the parasitics do not fit the layout (instance port_fill_data\[100\]216356:A not found)

The port buffers carried their ports' names with brackets, which the DEF wrote
unescaped, so the command's own parasitics named 915 instances that its reader
could not find. The finish stage now gives them plain names, and the run was
started again on that database. Its results, as far as it had come at the end
of the session:

=============  =======  ===================================================
check          verdict  figure
=============  =======  ===================================================
structure      pass     after ``htrans[0]`` was allowed unread (the first
                        attempt failed it)
equiv, rtl     pass
bench          pass     15 of 15
coverage       pass     99.84% of lines and branches
mutants        pass     28 of 30 and 18 of 20
lvs            pass
power          pass     each partition at its own run's 32.9 mW
grid           pass
gatesim        fail     0 of 24: partition RTL assertions from random starts
crossings      fail     reset check traces ``hresetn`` through the test bypass
electrical     fail     182 pins over 320 ps of slew at SS, far-row clamps
slack          fail     setup -86.3 ps at SS in func and off, 156 endpoints
ir             fail     2.840% on VDD_RT, 2.961% on VSS (limit 1.9%)
drc            fail     60 markers of M4.S.2 near (767.4, 220.8) um, inside
                        ``u_part_3``, in 617 of 3,081 windows
=============  =======  ===================================================

Exceptions, constrained, clocks (24 of 24), sdc and routing passed. Levels
failed because it read the partition's older run ``rt_part_full`` rather than
``rt_part``; the configuration now names the partition's report. The run ended
in::

    SIGNOFF FAIL rt_tile (not signed off): 22 passed; failed: gatesim, crossings, ir, drc, slack, electrical, levels

Its figures, the tile's power of 275.2 mW among them, are in ``runs/signoff.csv``.

The partition's share of the drop (0.408% and 0.486%) brings the sums to
3.248% and 3.447%, over the 2.4% that the two levels share.

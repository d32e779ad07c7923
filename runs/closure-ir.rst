Static drop of the top
======================

The top's sign-off run ``rt_tile`` (database of ``tile-route-4``) failed its drop
check against the top's share of 1.9%::

    VDD_RT  19.9 mV at u_part_5   2.840%
    VSS     20.7 mV at u_part_4   2.961%

With the partition's own 0.408% and 0.486%, the sums were 3.248% and 3.447%
against 2.4%.

Where the drop was
------------------

We took the solver steps of that run (its ``ir/NET.tcl`` scripts: the cells'
power, the kit's resistances, the feed points under the bumps) and ran them again
on the routed DEF, with the partitions as the loads of VDD_RT and VSS. That gives
the run's figures (19.88 mV and 20.72 mV), and rebuilding the committed grid first
changes nothing. We then set one layer's resistance to nearly zero at a time, from
the bumps down, and noted how much of the drop went each time:

======================  ============================  ============================
layer or via            VDD_RT at u_part_5, 19.88 mV  VSS at u_part_4, 20.72 mV
======================  ============================  ============================
M9                      5.88 mV (30%)                 8.19 mV (40%)
M8-M9 vias              0.31 (2%)                     0.23 (1%)
M8                      6.36 (32%)                    5.08 (25%)
M7-M8 vias              0.17 (1%)                     0.16 (1%)
M7                      0.75 (4%)                     0.68 (3%)
M6-M7 vias              0.25 (1%)                     0.25 (1%)
partition M6 pins       6.16 (31%)                    6.13 (30%)
======================  ============================  ============================

The via arrays are not the cause. The partition's share comes from how the
sign-off command loads a partition: at the middle of each of its 27 M6 supply
pins, so that the stretch of pin from there to the nearest M7 strap carries the
whole current. With the M7 pitch (10.8 um) not dividing the column step
(198.72 um), that stretch was 0.5 to 4.9 um and differed by column, which is why
u_part_5 and u_part_4 were the worst. Above, each bump fed one 1.6 um M9 strap,
and a net had 1.6 um of M9 every 15 um and of M8 every 10 um.

Fix
---

In ``flow/tile/floorplan.tcl`` and ``settings.tcl`` (commit e8ca3b1):

- M7 over the partitions: a VDD_RT and VSS pair (0.544 um, 0.072 um apart) across
  every partition's middle, 20 pairs a column step (9.936 um), so every partition
  gets the same pattern and the pin stretch is gone. The first try, 18 pairs a
  step, put a VDD_RT strap over every partition's clock pin and made the clock
  wire go round it (``tile_backend.rst``); the floorplan now fails if a strap comes
  within 0.4 um of one.
- M8: 1.8 um straps, one a net every 6 um. M9: 1.6 um straps every 7.5 um, VSS and
  the supply of the region, so each bump lands on two straps.

Measured with the same solver on the routed tile of ``tile-route-4``, the grid
rebuilt each way (18 pairs a step; the 20 of the final grid were not measured
this way):

===============================  =============  =============
grid                             VDD_RT worst   VSS worst
===============================  =============  =============
as in run rt_tile                2.840%         2.960%
M7 pairs only                    2.207%         2.338%
wider M8 and M9 only             1.819%         1.849%
both                             1.104%         1.159%
===============================  =============  =============

Neither change was enough alone. The sign-off command's figures on the final grid
are in ``signoff-closure.rst``.

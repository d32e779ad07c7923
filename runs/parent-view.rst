Port budgets in the parent's view and the parent ECO
====================================================

The tile's constraints count each port budget from the clock arrival at one
register inside the tile, so the tile's own timing credits a port path with the
clock tree that its register shares with that reference. A parent captures and
launches in its own registers and gets no such credit. The hand-off check already
timed the ports that way (the harness with the exported SDC, and flat timing with
the credit turned off) but only compared the two, so it would pass where both
agreed on a miss. It now also fails on a negative slack in either, and runs in all
three modes: the functional mode against the harness, the shift and off modes,
which have no timing model, on flat timing alone.

Release layout, tile-route-12g
------------------------------

``make handoff handoff-check`` on the release databases (rebuilt from empty on 22
December 2026 at commit 3a93961; the final DEFs and the top's netlist match the
SHA-256 sums in ``release-1.1.rst``):

::

    NEGATIVE  SS/func: nreq_valid setup: -0.1 ps in the harness timing
    HARNESS FAIL SS/func: 2294 port checks, 1 failed
    HARNESS PASS TT/func: 2294 port checks, 0 failed
    HARNESS PASS FF/func: 2294 port checks, 0 failed
    FLAT PASS SS/shift, TT/shift, FF/shift: 2294 port checks, 0 negative
    FLAT PASS SS/off, TT/off, FF/off: 2166 port checks, 0 negative

``nreq_valid`` was the one miss in any mode or corner: -0.1 ps in the harness and
+3.6 ps in flat timing at SS. Its path runs from the node request port's reset
synchronizer through the bypass AO22 and the reset gate to the pin. The next was
``fill_ready`` at +2.5 and +7.0 ps, on the same kind of path. Every other port
had 10.5 ps or more of setup at SS and 8.6 ps or more of hold at FF. The
integration notes' older figures (``nreq_data`` -37.6 ps, ``fill_valid`` -68.0 ps
and others) predate the closure passes and no longer held.

The credit that the tile's own timing takes on these paths is up to 91.2 ps at SS
(``nreq_data``), 66.3 ps at TT and 51.2 ps at FF.

The parent ECO
--------------

``flow/tile/parent_eco.tcl`` runs after the port ECO. It times the functional
constraints at SS with the credit turned off and, for each port under 10 ps, offers
the cells of the port's worst path their SLVT twins one at a time, from the end of
the path. A swap stays if the port gains and no endpoint behind the cell loses hold
at FF below the timing ECO's 10 ps margin. It took 1 minute 40 s on 8 threads
(run ``tile-route-13``)::

    parent eco: port_fill_ready177994 BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_SL (fill_ready 6.3 to 27.2 ps, hold 91.2 to 86.3 ps)
    parent eco: max_length176052 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL (nreq_valid 3.0 to 13.3 ps, hold 110.0 to 107.5 ps)
    parent eco: 2 cells swapped for their SLVT twins

The two cells drive the pins' loads, which is why one swap each was enough.

==============================  ======================  ======================
setup at SS (ps)                tile-route-12g          tile-route-13
==============================  ======================  ======================
``nreq_valid``, harness         -0.1                    +10.3
``nreq_valid``, flat            +3.6                    +14.0
``fill_ready``, harness         +2.5                    +23.5
``fill_ready``, flat            +7.0                    +27.9
least of all ports, harness     -0.1 (``nreq_valid``)   +10.3 (``nreq_valid``)
least of all ports, flat        +3.6 (``nreq_valid``)   +10.5 (``ray_data[48]``)
==============================  ======================  ======================

On tile-route-13 the hand-off check passes with no negative slack: least hold at
FF +8.6 ps in the harness and +10.0 ps flat (``fill_data[335]``), least hold at TT
+26.5 ps, least setup at TT +128.6 ps and at FF +193.7 ps. The off mode's least
setup at SS is +10.5 ps (``ray_data[48]``). The harness and flat timing agree within
the tolerance at every corner, with the largest differences of release 1.0. All
seven spoilt copies of ``make handoff-check-spoilt`` were caught, the two new ones
among them::

    NEGATIVE  SS: res_valid setup: -1.0 ps in the harness timing
    NEGATIVE  SS: res_valid setup: -1.0 ps in the flat timing
    res_valid at -1 ps in both views: caught
    NEGATIVE  SS/off: fill_ready setup: -1.0 ps in the flat timing
    fill_ready at -1 ps in the off mode: caught

The sign-off command's timing checks on tile-route-13
(``signoff run signoff/rt_tile.toml --only slack,clocks,electrical -j 4``, run
``rt_tile.parent``, 22:07 to 22:54 UTC) pass: setup +7.5 ps at SS and hold
+2.1 ps at FF, as on the release, clocks 24 of 24 and electrical 19 of 19.

Flat timing of both levels (``make -f checks.mk flat-timing``) on tile-route-13 and
part-finish-7 reads what it read on the release in every mode and corner: func at
SS +4.7 ps setup and +24.3 ps hold, at FF +8.3 ps hold.

Not checked
-----------

- The harness uses our extraction of the routed tile, as the abstracts do; the
  sign-off command's extraction reads the top's setup within a few ps of ours but
  was not used for the ports.
- The SLVT share of the top rises by two cells, which ``make -f checks.mk targets``
  counts in the whole runs.

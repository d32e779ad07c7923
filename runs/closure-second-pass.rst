Second closure pass: far-input slews, port skew, the timing ECO and the scan shift
==================================================================================

The top's sign-off run ``rt_tile`` on ``tile-route-8`` ended in SIGNOFF FAIL with
24 checks passed. Five failed:

- electrical: 200 far-partition ``fill_data`` inputs over their slew limit at SS
  (worst ``u_part_6/fill_data[348]``, 323 ps against 234 ps);
- slack: setup -12.6 ps at SS on ``leaf_ready`` into ``u_leaf_arbiter.out_data_q[9]``,
  hold -0.7 ps at FF on a fill slot's scan input;
- clocks: port skew 59.0 ps at SS against 45.5 ps (65 of 1,068 port registers);
- crossings: only the shift-mode entry that matched nothing;
- gatesim: ``power_faults`` on the final tile netlist.

This record covers what each was found to be, what changed, and the runs that
decided it. Figures of layout runs are from our extraction unless a sign-off run
is named.

Far partition inputs
--------------------

We read the sign-off command's parasitics into a timing session of our own on the
same database (``build/signoff/rt_tile/parasitics/SS.spef``) and compared net by
net. For ``u_part_6/fill_data[348]`` both extractions give 2,150 ohm over the
162 um M7 run, but the command's file lumps the wire into a few nodes with most of
the coupling at the far end, and the slew at the pin reads 319 ps there against
226 ps on ours. Of the 66 fF on that net, 22 fF were the partition's own pin: in
the routed partition, the pin drove 99 um of wire to a hold buffer placed by its
loads. The wide M7 rule that the timing ECO had put on the worst of these nets
helped only our extraction: the command's file reads 2,815 ohm on one such net
against our 1,324.

The partition now puts a BUFx4 at every input pin at placement, fixed there, with
the pin's own net kept from later repairs (``part-finish-6``: 889 pin buffers, the
farthest 4.6 um from its pin). The ``fill_data[348]`` pin reads 1.1 fF in the
partition's model instead of 22 fF. The timing ECO no longer assigns the wide rule;
it counts the far inputs still over their limit, and found none on every later run.

The partition's own sign-off run on ``part-finish-6`` then failed its drop check by
a hair: 0.50157% on VDD_RT against 0.5%, at two leaf buffers of the tree that stood
at a row end beside an SRAM (``u_ray_store.u_state.u_rf``), 1.1 um from the only M5
strap that feeds that rail end, while the rest of the partition stayed under 0.3%.
The run was stopped there. The partition's tree stage now moves every tree buffer
within half a strap pitch of a row end at an SRAM inward and legalizes it (nine
moves on ``part-finish-7``), and stops if one stays.

Port skew
---------

The port registers are the first register behind each input and the last in front
of each output on ``clk``: 1,062 by our count, scan, test mode and the resets
aside. On ``tile-route-8`` their clock arrivals at SS ran from -33 ps (the 808
registers behind the input gates of the dispatch and the fill path) to +64 ps (the
arbiters' output registers on the top's register tap) about their mean. Our
extraction read that spread as 63.6 ps, the command's as 59.0 ps.

Three structures were tried on the routed top:

===============  ==================================================  ========  =======  ==========
run              clock tree and timing ECO                           setup SS  hold FF  port skew
===============  ==================================================  ========  =======  ==========
tile-route-9     a tap of its own for the ungated port registers,    -22.8     +11.2    44.5
                 groups on the SS and FF mean, port groups at SS
tile-route-10    the top's groups evened at SS first                 -39.4     +10.6    45.1
tile-route-11    as tile-route-9, with the ECO's gate delays         -30.9     -5.8     44.3
                 (partition views changed during the run)
tile-route-12a   the two taps of tile-route-8; the ECO evens the     -12.9     +10.1    30.2
                 port registers on the extracted route
tile-route-12b   hold repair keeps the setup margin                  -13.0     +10.1    30.6
tile-route-12c   hold cells swapped for faster ones                  -6.4      +10.0    30.6
tile-route-12d   three rounds                                        -9.0      +10.1    27.2
tile-route-12e   constraints read again after each extraction        +13.7     +10.1    26.5
===============  ==================================================  ========  =======  ==========

Slacks are in ps at 909 ps, port skew in ps at SS or FF, whichever is larger, all
on our extraction of the routed top. ``tile-route-12a`` to ``-12e`` share one
routed database (the detailed router's 32 violations cleared by the routing ECO)
and differ only in the timing ECO stage.

The port registers' tap clocked the output registers and the sources of the slot
gates' enables late, and the output paths and a slot gate's enable missed by 23 to
31 ps. Evened at SS first, the gated groups came out 21 to 53 ps early on the
extracted route, since the global routes of the tree stage price a gated subtree's
wires higher than extraction does, and the fill inputs missed by 30 ps on hundreds
of endpoints. The structure of ``tile-route-8`` stays, and the timing ECO now works
on the extracted route: while the port registers spread more than 38 ps about their
mean at SS, the earliest gated group of them gets one more BUFx4 in front of its
gate. Tried on the database of ``tile-route-8`` it took the spread from 63.6 to
31.2 ps with three cells; on ``tile-route-12a`` one cell took it from 39.5 to
30.0 ps.

Slack
-----

The failing ``leaf_ready`` path ended in a repair buffer that hold repair had
turned into an HB1xp67 driving 12.8 fF: 151 ps and a 296 ps slew on the command's
parasitics. Over all endpoints of ``tile-route-8``, the command's parasitics read up
to 26 ps less setup at SS and up to 9.4 ps less hold at FF than ours, and close
elsewhere. The timing ECO now aims for 20 ps of setup (was 5) and 10 ps of hold
(was 5), and its hold repair keeps the setup margin too.

A column slot's clock gate takes its clock a subtree of 185 to 250 ps ahead of its
registers, and its enable comes through the dispatch's logic from registers at the
end of the tree. The ECO's first round puts BUFx4 cells in front of a gate whose
enable misses setup, as many as it needs and no more than the paths out of its
registers can give (on ``tile-route-12a``: five cells at column 0's ray slot gate,
which started the ECO at -123.8 ps). A gate in front of port registers gets its
cells only while the port registers' spread stays within the aim.

On ``tile-route-12a`` the ECO's second round began at +3.3 ps of setup and +9.6 ps
of hold; its hold repair, allowed to take setup down to 0, left the input ports'
paths at -12.9 ps once extracted again (fill and ray data into the input
registers, behind up to three hold cells). Hold repair now keeps the setup margin;
that alone left -13.0 ps (``fill_data[341]``, with 29.6 ps of hold in hand at FF
behind two HB3xp67 and an HB2xp67, which setup repair may not touch). Where an
endpoint misses the setup margin, the ECO now swaps its hold cells for the next
faster ones while its hold stays above the hold margin: tried on that database,
1,750 swaps took the worst setup from -13.0 to -6.8 ps and ``fill_data[341]`` to
+65.6 ps, with hold at FF still at +10.0 ps.

Each round's changes are judged on estimated wires, and the last round's on none:
with two rounds the second began at +9.4 ps and its changes read -6.4 ps once
extracted (``tile-route-12c``). A third round then began at +10.0 ps, and the
stage's own timing still read -9.0 ps (``tile-route-12d``): the port budgets count
from the register nearest the registers' mean clock arrival, and the ECO session
had chosen it once, before its delay cells moved the clocks. The constraints are
now read again after each round's extraction, and ``tile-route-12e`` ends at
+13.7 ps of setup at SS and +10.1 ps of hold at FF, with 26.5 ps of port skew and
no pin over its slew limit on our extraction.

Routing
-------

On ``tile-route-12a`` the detailed router left 32 violations. The route stage used
to stop on any; they now go to the routing ECO stage, which took the wires off 12
nets and left none.

Flat timing in off at SS
------------------------

Flat timing read -817 ps of setup in off at SS against an ideal clock. The session
wrote out its constraints: the port budgets there counted from
``u_part_0/u_update_input.apply_distance_q[19]``, a partition register that the
procedure had taken as nearest the registers' mean while reading the SDC, before the
case analysis further down stopped the partitions' clocks. The off-mode SDC now
sets isolation and the stopped partition clocks ahead of the port budgets; at the
top, where the partitions are models, nothing changes. On ``tile-route-9`` the same
session then read -22.8 ps, the top's own worst path.

Crossings and the scan shift in gatesim
---------------------------------------

``signoff run --only gatesim,crossings`` on ``tile-route-8`` with the current
configuration passed crossings (11 items) and failed gatesim on one item only:
``power_faults`` on the final netlist, from every start, at
``rt_node_cache.v:388`` in ``u_part_5``, 6 to 18 cycles into the scan shift. The
same run passes on RTL and on the synthesized tile. At the top the command
simulates each hardened partition as its RTL, which has no chains, so under the
top's shifting flops the RTL partitions run on chain data with their resets
released by test mode, as the plan asks. A [[macro]] model naming the partition's
final netlist was tried and not used: the command compiled the RTL all the same.
The miss stays as a ``tool:`` row. The scan shift check stands in: it shifts all
35 chains through both final netlists and now also holds ``rt_pwr_en`` high at
every edge (3,311 edges, pass on ``tile-route-9``), and fails with test mode cut
from ``rt_pwr_en`` (1,967 edges low).

Sign-off runs
-------------

- ``rt_part`` on ``part-finish-6``: stopped once the drop check had failed
  (0.50157% on VDD_RT); every check that had finished by then passed.
- ``rt_part`` on ``part-finish-7`` (``--record``): SIGNOFF PASS with 28 checks.
  Setup +33.1 ps at SS, hold +15.3 ps at FF, drop 0.354% on VDD_RT and 0.370% on
  VSS, power 33.2 mW, 40,799 cells synthesized, mutants 26 of 30 and 18 of 20,
  coverage 100% of lines and branches.
- ``rt_tile`` on ``tile-route-12e`` (``--record``): SIGNOFF FAIL with 26 checks
  passed. Clocks pass (port skew 22.8 ps at SS), and so do crossings, DRC, LVS,
  drop (VDD 0.645%, VDD_RT 1.108%, VSS 1.156%; with the partition 1.462% and
  1.526%), power (278.6 mW), levels and the area goal. Setup is +9.7 ps at SS.
  Failed: hold at SS by 7.3 ps on ``u_dispatch.in_data_q[261]`` into the column 0
  ray slot, whose gate took five delay cells in the ECO (ours read +11.7 ps); and
  three pins over their slew limit at SS, the test-mode inverter ``_16363_``
  (INVx1) and the two buffers on its 113 um net, 369 to 378 ps against 320 ps.
  ``test_mode`` is held at 0 by case analysis in the layout constraints, so the
  net was a constant to every slew repair, and our extraction showed nothing.
  Open: gatesim on its ``tool:`` row.

The own checks pass on ``tile-route-12e`` with ``part-finish-7``: scan shift (35
chains, ``rt_pwr_en`` high at all 3,311 edges), reset from all-X, the off/on run
(6,103 cycles, 600 rays), flat timing in every mode and corner (func at SS
+12.2 ps setup, +11.3 ps hold), isolation, and the targets. ``make handoff-check``
agrees on the pins and on every port at SS, and misses on one at TT and FF:
``upd_valid`` hold, 34.6 ps on the harness against 49.5 ps flat at TT (allowed
14.6 ps) and 23.1 against 34.6 ps at FF (allowed 11.1 ps), not yet traced.

For the two failed checks the timing ECO now repairs slew with ``test_mode``
free of its case analysis and again after each round's hold cells, and gives the
registers behind a gate that took delay cells 30 ps of hold uncertainty in its
session. Run on the routed database of ``tile-route-12e`` (``tile-route-12f``):
setup +6.1 ps at SS, hold +9.7 ps at FF and +24.3 ps at SS, port skew 27.4 ps,
no pin over its slew limit, on our extraction.

``signoff run --only slack,electrical,clocks`` on ``tile-route-12f`` (its own
output folder, with the top's build pointed at that database): all three pass.
Setup +7.5 ps at SS, hold +2.1 ps at FF and +26.9 ps at SS, no pin over its slew
limit (worst 301 ps against 320 ps), port skew 23.6 ps at SS. This is a partial
run (SIGNOFF PARTIAL); the whole run on ``tile-route-12f`` has not been made.

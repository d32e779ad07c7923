Top clock tree and global route
===============================

These runs took the placed top of run ``tile-place-13`` through the clock tree
stage and into global routing, with ``make -f Makefile -f
flow/tile/backend.mk tile-cts tile-route`` at four threads. The partitions were
timed by the models of the routed partition (``build/part/views``), whose clock
arcs hold the partition's own tree: 236 to 288 ps at SS and 135 to 159 ps at FF
at a 40 ps clock slew. The detailed route was not started, because timing at
global route stayed far from the floors of -20 ps (setup) and -5 ps (hold).

tile-cts-1. The tree builder balanced the top's registers against the
partitions' clock pins plus their insertion delay, as planned. The far row's
clock pins, 160 um above their clock gates over the near partition, were each
driven by one buffer in the strip at the default width, and reached a 348 ps
slew against the partition pin's limit of 301.6 ps. The stage's balance check
stopped it: the far partitions' registers came 37 to 49 ps after the top's at
SS and 62 to 75 ps after at FF. The tree of ``clk`` was 20 cells deep, with
latencies of 471 to 770 ps::

    [INFO CTS-0901]  Latency 470.9 - 770.0 ps, skew 299.2 ps, largest slew at a register 303.5 ps, wire 18668 um

tile-cts-2 to tile-cts-4. Each partition clock gate now drives a BUFx16f at the
strip's top, right under the partition's clock pin, and that buffer drives the
pin on M7 at 0.16 um (five times the width). The tree builder still prices that
wire as a narrow one, so it started the far branches 50 to 89 ps early at SS.
The stage now evens the branches out by hand: buffers go in front of the
partition's clock buffer until its registers lie within 12 ps of the top's at
SS. Eleven buffers brought every partition within -8 to +19 ps at SS and -9 to
+14 ps at FF on the stage's own estimate. Timing in a fresh session then read
setup WNS -737.9 ps at SS on placement estimates, because that session prices
the far clock wires narrow again (far partitions +65 to +87 ps).

tile-cts-5 and tile-cts-6. The timing session now routes globally and times on
those routes. With the far row's signal nets held to M7 (to correct the
placement estimate), the global route began with 697,000 tracks of overflow,
because a net held to M7 cannot turn in the strip, and the detours put the top's
register mean at 1,108 ps at SS (setup WNS -1,151 ps). That hold was dropped
again. With clocks on M5 to M7 in place of M2 to M7, the mean fell to 932 ps.

tile-cts-7 and tile-route-1. Without the M7 hold on the far-row nets, global
routing ends with no overflow on any layer, and its tightest area is the
strip's top edge under column 1 (123% of what detailed routing can fill).
Repair on the global routes added 16,658 cells, and left the timing at::

    route: at global route setup WNS -898.6 ps, hold WNS -190.5 ps
    STAGE FAIL: timing too far from closure to route: setup -898.6 ps, hold -190.5 ps

==========================================  ============  ============  ============
figure                                      tile-cts-4    tile-cts-7    tile-route-1
                                            (placement)   (global)      (global,
                                                                        repaired)
==========================================  ============  ============  ============
setup WNS, SS, ps                           -737.9        -1,059.3      -898.6
setup TNS, SS, ps                           -737,366      -1,503,162
hold WNS, FF, ps                            -12.8         -246.0        -190.5
top register clock mean, SS, ps             777           933
partition registers from the top's, SS, ps  -9 to +87     -128 to +61
cells, taps in                              45,805        46,557        63,215
global route overflow                                     0             0
==========================================  ============  ============  ============

Causes
------

The setup misses fall into three groups, read from the endpoint report of
tile-cts-4 (1,888 failing endpoints at SS):

- The bounds on ``rst_n``, ``hresetn``, ``rt_pwr_good``, the crossings between
  ``clk`` and ``hclk``, and ``scan_en`` into ``hclk`` registers. Their input
  delays follow the registers' mean clock arrival, so after the tree each one
  starts 777 ps late (933 ps on global routes), while their ``set_max_delay 909
  -ignore_clock_latency`` bound does not count the clock from the capture side.
  Most failing endpoints are of this kind (the register block's shadow and held
  values, the counters behind the reset synchronizers' test bypass), failing by
  up to 545 ps. They come from the constraints meeting a deep tree, not from the
  wires.
- Clock gating checks at the partitions' and the column slots' clock gates.
  A clock gate sits early in the tree (279 ps at SS for ``gen_part[4]``), while
  the sequencer register that enables it is clocked at 830 ps and reaches it
  through four buffers: -200 ps at placement.
- The depth of the tree itself. The top's registers must come about 260 ps after
  the partitions' clock pins, and the builder reaches the clock gates in the
  strip only after 280 ps, so the top's registers sit at 777 to 933 ps. The 5%
  derates on the parts of the clock paths that are not shared then cost tens of
  picoseconds on every path, and global routing adds up to 160 ps to the tree
  against the builder's estimate.

Hold at FF on global routes fails worst from the column merge registers into
the fill path's slot registers (-193 ps in tile-cts-6), which the estimates at
placement did not show.
The far partitions' outputs, which no cell may buffer before their clamps, reach
the clamps with slews up to 948 ps on global routes, over the cells' 320 ps
limit.

Next
----

- Constraints: the asynchronous and crossing bounds need input delays that do not
  carry the tree's latency (for example ``-clock`` without the mean arrival for
  ``rst_n``, ``hresetn``, ``rt_pwr_good`` and ``scan_en``).
- Clock: a trunk of our own from the ``clk`` pin to the 22 clock gates, with the
  partitions' branches hung early and the top's registers delayed by the
  partitions' insertion at the trunk's root, so that the builder only builds
  leaves; this should bring the top's registers near 550 ps.
- The partition clock gates' enables from a register in each column's fence,
  clocked from the gate's own branch.

Not run: detailed routing, fill, the merged GDS and the picture of the routed
tile, extraction, and the sign-off run of the top. Every figure above rests on
the partition's timing models and the SRAMs' single typical view, and on the
layout tool's estimates.

Second pass: own trunk, wider column band, routing to GDS
=========================================================

These runs start from the routed partition with every output behind a BUFx12f
(its views in ``build/part/views``) and take the top from placement to GDS with
``make tile-finish`` at eight threads. Slacks are the stage's own, SS setup and
FF hold, on global routes up to the route stage and extracted after the ECO.

tile-cts-8. The asynchronous bounds now take the clock without the registers'
mean arrival (``rst_n``, ``hresetn``, ``rt_pwr_good``, ``rt_pwr_en``), and
every one of them passes by 800 ps. With the stock tree the top's registers still
spread over 300 ps (latency 456 to 756 ps) and the worst path, a gated input
register into a column register, missed by 601 ps.

tile-cts-9 and tile-cts-10. Our own trunk: a root midway between the columns,
taps for the two partition branches, the top's clock gates and its ungated
registers, and trees only on the listed nets. The groups are evened out by
delay buffers. Balanced on placement estimates, the east partitions came out
110 ps late once routed globally, because the trunk's branches detour on global
routes, so balancing and the check moved to global routes. The partition clock
gates became ICGx4 (an ICGx1 took 86 ps to drive the next buffer).

tile-route-2. The first detailed route of the top ended with 268,129
violations, almost all shorts and end-of-line spacing between signal nets in
the top 40 um of the strip. The global router had warned that 10% of the die
asked for more than detailed routing could fill, up to 159% at the partitions'
south edge::

    [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 159% near (228.0, 79.8) um.

The cause was the column fence, 16.2 um tall, which packed every column
register and clamp, and the via stacks of some 2,000 pins a column, under the
partitions' edge.

tile-route-3. With a 40 um band the same route ended with 203 violations, and
timing at global route improved from -399 to -163 ps.

tile-route-4. The top RTL now copies the partition clock enable into each
column (the gating check from the sequencer had missed by 430 ps). Detailed
routing left 112 violations, and the new ECO stage (``flow/tile/eco.tcl``)
took the wires off the 90 nets involved and routed them again: no violation was
left after one round, in 23 s. This is the database of the first whole sign-off
of the top.

==========================================  ============  ============  ============  ============
figure                                      tile-cts-8    tile-route-2  tile-route-3  tile-route-4
==========================================  ============  ============  ============  ============
setup WNS, SS, after the tree, ps           -601.1        -658.4        -289.4        -220.1
hold WNS, FF, after the tree, ps            -116.0        -46.4         -28.5         -57.1
partition registers from the top's, ps      123.6         70.4          44.7          39.8
setup WNS, SS, at global route, ps                        -399.2        -162.7        -117.6
hold WNS, at global route, ps                             -130.9        +2.9          +5.6
detailed route violations                                 268,129       203           112
violations after the ECO                                                              0
setup WNS, SS, extracted, ps                                                          -89.1
setup TNS, SS, extracted, ps                                                          -3,047
hold WNS, FF, extracted, ps                                                           +9.9
cells, taps in                              45,930        54,146        52,690        58,228
==========================================  ============  ============  ============  ============

Flat timing of both final netlists (``make -f checks.mk flat-timing``) agrees:
func and off at SS miss setup by 93.7 ps (TNS -8,273 ps) and pass hold; FF
passes. Its first run also showed the reset synchronizers' removal checks in
shift missing by 95 ps, since the flow never times that mode; shift now holds
both resets released by case analysis and passes.

The worst setup paths left run from the column registers into the far row
(ray and fill data over 160 um of M7) and from the tile's input pins
(``leaf_ready``, ``res_ready``, ``upd_valid``, ``fill_valid``) into wide output
and input registers across the strip. No timing ECO has been made on the routed
database yet.

The top's cells from synthesis to the routed top
=================================================

The top synthesizes to 15,296 cells and routes to 57,049 (tile-route-6, taps in,
fillers and partitions aside). ``flow/tile/cell_classes.py`` counts the final DEF
by the names that the flow gives each kind of cell, and follows every repair buffer
and hold cell back through buffers to the unit that drives its net::

    python3 flow/tile/cell_classes.py build/tile/6_final.def

=====================  =======  =====  ==================================================
class                  cells    share  where they go
=====================  =======  =====  ==================================================
logic and registers    14,317   25.1%  the synthesized netlist, resized by repair
repair buffers         21,456   37.6%  the column buses: fill slots to the partitions'
                                       inputs 7,859, ray slots 4,265, the fill input
                                       register to the four slots 3,569, the ray input
                                       register 1,742, glue logic 2,183
hold cells             13,718   24.0%  input ports (fill_data 2,360, ray_data 1,503,
                                       upd_data 224), slots to the partitions' inputs
                                       (fill 2,430, rays 2,124), the rest spread
taps                    4,966    8.7%  25 um apart in the strip's 290 rows
clamps                  1,104    1.9%  one gate a partition output, 137 a partition
port buffers              894    1.6%  one at each port that switches
clock tree                583    1.0%  trunk, taps, trees, balance buffers
ties                       11    0.0%
=====================  =======  =====  ==================================================

Repair buffers. A fill line is 517 bits and a ray 288, and each goes from its input
register near the pins to all four columns, up to 400 um along the strip, and from a
column's slot to its two partitions, the far one 160 um up over the near one. Repair
keeps wires to 100 um and slews to 320 ps, so such a bit needs two to four
buffers. Nothing here is a register placed far from its column: the column fences
hold every slot and clamp under its column, and the clamps stand below their pins.

Hold cells. Most serve paths whose two clock paths share little. An input port's
budget counts from a register's clock, which the 5% derates stretch by about 90 ps
at SS over the 920 ps insertion delay that brings the top level with the
partitions, with no common path to credit. A slot's path into a partition is
launched on the top's tap and captured behind the partition's own branch, which
split from it at the root. We tested whether the balance chains caused them: with
one chain in front of both of the top's taps (58 balance buffers where each group
had its own, 148), hold repair at the tree still added 8,318 cells against 8,276.
A shorter insertion delay would shrink both the derate window and these cells; it
needs a faster clock path to the partitions, which this pass did not build.

Both classes are therefore counted as the cost of the architecture and its budgets,
not removed. The sign-off command bounds the synthesized netlist (15,296 cells,
against 1.5 times the locked 30,000), not the routed count.

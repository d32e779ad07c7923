Integration notes
=================

These notes are for the shader cluster that places the tile. The tile is one hard
macro with two supplies, every pin on its south edge, and the views listed under
"Hand-off".

Resets
------

``rst_n`` resets the tile's whole core side. The cluster must reset with the same
``rst_n`` the L1's request and response state for this tile (its credit count and
any fill still owed) and the primitive unit's state for this tile (leaf references
it holds and updates it owes). After a core reset the tile starts with 16 credits
(``NREQ_CREDITS``) and no fill or update outstanding. ``hresetn`` resets only the
register block, which clears CTRL, so the tile stops dispatch and powers down.

Primitive unit
--------------

The primitive unit answers each leaf reference with updates that name the tile
ray slot and bits 3:0 of the ray id, and it ends with exactly one update with the
leaf-done bit. A hit update writes the hit distance without comparing it, so it
must carry a distance below every distance sent before for that ray and below the
ray's t_max. An update for a slot that does not hold that ray is dropped and
counted.

L1
--

The L1 returns one credit for each node request that it has taken into its buffer
(at most one credit a cycle), and one fill for each request, in any order,
carrying the request's partition and miss slot. It must hold a fill while
``fill_ready`` is low.

Regulator
---------

``rt_pwr_en`` high asks for VDD_RT. The regulator raises ``rt_pwr_good`` once
VDD_RT is in range and lowers it when VDD_RT leaves that range. ``rt_pwr_good`` is
synchronized in the tile, so it may change at any time. In ``test_mode``,
``rt_pwr_en`` is held high, and scan tests must start once ``rt_pwr_good`` is
high.

Port order
----------

Every pin is on the south edge. West to east, the interfaces are: rays and
results, leaf references and updates, ``clk`` and ``rst_n``, fills and node
requests, AHB and ``hclk``, the regulator, and test. The full order, fixed at
the RTL freeze (commit 2dbd5bb), is in "Pin order" of the interface notes.

Hand-off
--------

The tile's GDS, LEF and Liberty abstracts, the UPF, the bump map and the pin
order, built by ``make handoff`` from a clean checkout.

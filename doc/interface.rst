Tile interface
==============

The tile (``rt_tile``) talks to five neighbours in the shader cluster: the ray
dispatcher, the primitive unit, the cluster's shared L1, the fabric (AHB-Lite) and
the package regulator. Every data link is valid/ready, except node requests, which
are paced by credits. This page gives every port, field and register, and what
happens where two requests meet on one resource.

All core-side ports are sampled and driven on the rising edge of ``clk``. The AHB
ports belong to ``hclk``. ``rt_pwr_good`` is asynchronous.

Ports
-----

================  =====  ======  =============================================
port              dir    width   use
================  =====  ======  =============================================
``clk``           in     1       core clock, 909 ps
``rst_n``         in     1       core reset, active low
``hclk``          in     1       fabric clock, 2.5 ns, asynchronous to ``clk``
``hresetn``       in     1       fabric reset, active low
``ray_valid``     in     1       ray offered
``ray_ready``     out    1       ray taken when both are high
``ray_data``      in     288     ray, see `Ray`_
``res_valid``     out    1       result offered
``res_ready``     in     1       result taken when both are high
``res_data``      out    32      result, see `Result`_
``leaf_valid``    out    1       leaf reference offered
``leaf_ready``    in     1       leaf reference taken when both are high
``leaf_data``     out    64      leaf reference, see `Leaf reference`_
``upd_valid``     in     1       hit-distance update offered
``upd_ready``     out    1       update taken when both are high
``upd_data``      in     48      update, see `Update`_
``nreq_valid``    out    1       one node request in this cycle
``nreq_data``     out    32      node request, see `Node request`_
``nreq_credit``   in     1       one credit returned in this cycle
``fill_valid``    in     1       fill offered
``fill_ready``    out    1       fill taken when both are high
``fill_data``     in     520     fill, see `Fill`_
``hsel``          in     1       AHB-Lite subordinate select
``haddr``         in     8       AHB-Lite byte address
``htrans``        in     2       AHB-Lite transfer type
``hwrite``        in     1       AHB-Lite write
``hsize``         in     3       AHB-Lite size
``hwdata``        in     32      AHB-Lite write data
``hready``        in     1       AHB-Lite previous transfer done
``hreadyout``     out    1       AHB-Lite transfer done
``hrdata``        out    32      AHB-Lite read data
``hresp``         out    1       AHB-Lite error response
``rt_pwr_en``     out    1       regulator enable for VDD_RT
``rt_pwr_good``   in     1       VDD_RT within range, asynchronous
``scan_en``       in     1       scan shift enable
``test_mode``     in     1       test mode: clamps open, partition clocks on,
                                 partition resets released, ``rt_pwr_en`` high
``scan_in``       in     35      scan chain inputs
``scan_out``      out    35      scan chain outputs
================  =====  ======  =============================================

Pin order
~~~~~~~~~

Every signal pin is on the south edge, in this order from west to east, each bus
from bit 0 upward. The order is fixed from the RTL freeze on: the floorplan places
the pins from ``flow/tile/pin_order.txt`` and ``make tile-check`` compares the
placed pins against it. The positions are in "Pins" of the floorplan notes.

=====  ====================================================================
group  ports, west to east
=====  ====================================================================
1      ``ray_valid``, ``ray_ready``, ``ray_data``
2      ``res_valid``, ``res_ready``, ``res_data``
3      ``leaf_valid``, ``leaf_ready``, ``leaf_data``
4      ``upd_valid``, ``upd_ready``, ``upd_data``
5      ``clk``, ``rst_n``
6      ``fill_valid``, ``fill_ready``, ``fill_data``
7      ``nreq_valid``, ``nreq_credit``, ``nreq_data``
8      ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hready``, ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``
9      ``rt_pwr_en``, ``rt_pwr_good``
10     ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=====  ====================================================================

Bits are numbered from the least significant. Floating-point fields are IEEE 754
binary32. Pointers are byte addresses, and a line address is a byte address
shifted right by six.

Ray
~~~

==========  ============  ================================================
bits        field         use
==========  ============  ================================================
23:0        ray id        returned in the result and the leaf references
31:24       flags         bit 24: end the ray at its first hit;
                          bits 27:25: reserved, must be zero;
                          bits 31:28: ray class, returned in the result
63:32       origin x
95:64       origin y
127:96      origin z
159:128     1/dir x       reciprocal direction, may be infinite
191:160     1/dir y
223:192     1/dir z
255:224     t_min
287:256     t_max         the starting hit distance
==========  ============  ================================================

A ray with a reserved flag set is not traversed. Its result is sent with end code
5 (rejected) and no leaf reference is made for it.

Result
~~~~~~

=======  ==========  ===================================================
bits     field       use
=======  ==========  ===================================================
23:0     ray id
26:24    end code    0 finished (the tree was exhausted), 1 ended at first
                     hit, 2 ended by an end-ray update, 3 fill error,
                     4 trail overflow, 5 rejected
27       hit         at least one update with the hit bit was taken
31:28    ray class   the ray's flags 31:28
=======  ==========  ===================================================

Exactly one result is sent for every ray taken, and only once the ray has no
leaf reference outstanding and no step in flight.

Leaf reference
~~~~~~~~~~~~~~

=======  =============  ================================================
bits     field          use
=======  =============  ================================================
23:0     ray id
32:24    tile ray slot  partition in 32:30, slot in the partition in 29:24
58:33    leaf line      line address of the leaf child
62:59    count          the child's primitive count
63       first hit      the ray's flag 24
=======  =============  ================================================

A ray has at most 15 leaf references without their leaf-done update, so each must
be answered without waiting for later references of the same ray.

Update
~~~~~~

=======  =============  ================================================
bits     field          use
=======  =============  ================================================
8:0      tile ray slot  from the leaf reference
40:9     hit distance   written when the hit bit is set
41       hit            a primitive was hit at the hit distance
42       leaf done      one leaf reference of this ray is finished
43       end ray        end the ray now (end code 2)
47:44    ray check      bits 3:0 of the ray id
=======  =============  ================================================

An update whose ray check differs from bits 3:0 of the id of the ray in that slot,
or that names a free slot, is dropped and counted. The primitive unit sends a hit
only with a distance below every distance that it has sent for the ray and below
the ray's t_max, because the distance is written, not compared. A hit for a ray
with the first-hit flag ends the ray (end code 1). The ray's result waits until
every leaf reference has had its leaf-done update. A first-hit ray can run out of
nodes (end code 0) while leaf references are still outstanding, and a hit taken
for it before its result is sent then changes the end code to 1. Any other end
code is kept once set, so the first one wins. An update with both the hit and the
end-ray bit ends a first-hit ray with end code 1.

Node request
~~~~~~~~~~~~

=======  ===========  =================================================
bits     field        use
=======  ===========  =================================================
25:0     line         line address of the node
28:26    miss slot    returned in the fill
31:29    partition    returned in the fill
=======  ===========  =================================================

Each request uses one credit. The tile starts with ``NREQ_CREDITS`` (16) credits
after ``rst_n`` and sends no request without one. The L1 returns one credit a
cycle at most on ``nreq_credit``. A credit counts space in the L1's request
buffer; the fill comes later and on its own link.

Fill
~~~~

=========  ============  ================================================
bits       field         use
=========  ============  ================================================
511:0      line data     the 64-byte node, see `Node`_
513:512    response      00 OKAY; any other value is an error
516:514    miss slot     from the request
519:517    partition     from the request
=========  ============  ================================================

A fill with an error response ends every ray that waits for it with end code 3.
A fill for a miss slot with no request outstanding is dropped and counted.

Node
~~~~

A node is one 64-byte line, bit 0 being bit 0 of byte 0.

=========  ==================================================================
bits       field
=========  ==================================================================
95:0       frame origin x, y, z (binary32, x in 31:0)
119:96     scale exponents x, y, z (signed 8-bit, x in 103:96)
407:120    six child boxes, child i in 120 + 48i upward: low x, high x, low y,
           high y, low z, high z, each an unsigned 8-bit plane
439:408    child base pointer (64-byte aligned; child i is at base + 64i)
471:440    parent pointer; 0 marks the root, so a node at address 0 must not
           have an internal child
507:472    child i in 472 + 6i upward: type in 1:0 (0 empty, 1 internal, 2 leaf,
           3 empty), primitive count in 5:2
511:508    reserved, ignored
=========  ==================================================================

A plane q of axis a lies at origin_a + q * 2^e_a. The box test is given in
:doc:`box_tester`.

Registers
---------

The register block is an AHB-Lite subordinate on ``hclk`` with no wait states.
Only aligned word accesses (``hsize`` 2, ``haddr[1:0]`` 0) to the offsets below
are valid. Any other access, and any access to an offset not listed, gets the
two-cycle ERROR response and changes nothing. Writes to read-only registers are
ignored with an OKAY response; CLEAR reads as 0.

======  ===========  ======  ================================================
offset  name         access  fields
======  ===========  ======  ================================================
0x00    CTRL         RW      0: dispatch enable; 1: tile on; 15:8: partition
                             enables; other bits read 0
0x04    ROOT         RW      31:6: root node pointer (0 marks the root, so
                             a node at address 0 must not have an
                             internal child); 5:0 read 0
0x08    STATUS       RO      2:0: power state; 3: tile idle; 4: power-good
                             time-out error; 5: power-good lost error;
                             6: dispatch running; 7: root capture pending;
                             15:8: partition idle; other bits read 0
0x0C    CLEAR        WO      6:0: clear counter 0x10 + 4n; 8: clear both
                             errors; other bits are ignored
0x10    RAYS         RO      rays taken
0x14    RESULTS      RO      results sent
0x18    NODE_TESTS   RO      nodes tested, all partitions
0x1C    MISSES       RO      node cache misses, all partitions
0x20    LEAVES       RO      leaf references sent
0x24    FILL_DROPS   RO      fills dropped (no live miss, or discarded)
0x28    UPD_DROPS    RO      updates dropped (ray check or free slot, or
                             discarded)
======  ===========  ======  ================================================

Power states in STATUS: 0 off, 1 power-up, 2 reset, 3 on, 4 drain, 5 isolate,
6 power-down. Counters are 32 bits and wrap. Reads of STATUS and the counters
return shadow copies that the core side refreshes, so a change on the core side
shows within 10 ``hclk`` cycles (:doc:`top`, "Register block and crossings", has
the refresh).

Operation
---------

Dispatch starts when the dispatch enable rises while the tile is on. The core
first waits until no ray and no miss is outstanding anywhere in the tile, clears
every partition's node cache, then takes the root pointer held for it and starts
to accept rays. Clearing the dispatch enable stops new rays at once; rays in
flight finish.

A rising enable captures ROOT into the held pointer only while STATUS bit 7 (root
capture pending) is clear, and sets bit 7. Bit 7 clears only when a start takes the
held pointer, that is when the enable is set while the tile is on and stays set
until the tile is quiet, or at ``rst_n``. Until then every start takes the held
pointer, whatever ROOT holds, and neither a ROOT write nor an ``hresetn`` changes
it. After a start that was abandoned (the enable cleared before the start
completed), or an ``hresetn`` that followed the enable, software gets a new root
in one of two ways. It lets a start complete with the tile on (no ray needs to be
offered), clears the enable, writes ROOT and sets the enable again. Or it resets
the core.

With the dispatch enable still set through a tile-off and tile-on, or through a
loss of power-good, rays are taken again once the tile is on, with the same root
pointer and no new start. STATUS bit 6 reads 0 while the tile is not on.

The tile on bit starts power-up from off, and clearing it starts power-down,
which first drains the tile (see the architecture of the power sequencer in
:doc:`plan`). While a partition is isolated, the top drives its outputs to idle
values, refuses rays, fills and updates, and finishes the handshakes that its own
output registers hold. After power-good is lost, fills and updates that are still
owed to the tile are taken and dropped (and counted) until none is owed.

Resets
------

``rst_n`` resets the whole core side: partitions, the top's links, credits, the
power sequencer (to off), counters and shadows. The shadows reset to 0, so STATUS
and the counters read 0 until the first refresh after ``rst_n`` ends. The L1's
request and response state for this tile and the primitive unit's state for this
tile must be reset by the same ``rst_n``. ``hresetn`` resets only the register block: CTRL returns to 0,
so the core sees dispatch and tile on fall and drains and powers down. No port
takes a transfer while the logic behind it is in reset, and every port takes one
in the first cycle after its reset ends when its state allows.

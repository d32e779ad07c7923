Box tester
==========

The box tester (``rt_box_tester``) decides which of a node's six children a ray
may enter, and how far along the ray each one starts. Once a node, it moves the
ray origin into the node's frame and scales the reciprocal direction by the
node's exponents. Then ``LANES`` slab-test lanes take the children a group at a
time and compute every plane distance in reduced precision. Entry distances are
rounded down and exit distances up, so a box that the exact test hits is never
missed. A box that the exact test just misses may still be reported as hit, which
costs an extra node visit and nothing else.

The model in ``model/boxtest.py`` is bit-exact to the RTL and is the reference for
everything below. ``box_test_exact`` in the same file is the real-number test with
the same rules for special inputs.

Ports
-----

==============  ===  ======  ===================================================
port            dir  bits    use
==============  ===  ======  ===================================================
``clk``         in   1       partition clock
``rst_n``       in   1       synchronous reset, clears the valid bits only
``scan_en``     in   1       test enable of the clock gates
``in_valid``    in   1       a node enters (stage D)
``in_node``     in   512     node line from the data SRAMs, format of
                             :doc:`interface`
``in_ray``      in   256     static ray fields, ``ray_data[255:0]``
``in_tmax``     in   32      current hit distance (binary32)
``in_side``     in   SIDE_W  carried unchanged to ``out_side``
``out_valid``   out  1       one-cycle pulse, ``LATENCY`` cycles after
                             ``in_valid``
``out_hit``     out  6       bit i: child i may be entered
``out_key``     out  96      child i's entry key in bits 16i+15:16i
``out_side``    out  SIDE_W  the node's ``in_side``
==============  ===  ======  ===================================================

``out_hit``, ``out_key`` and ``out_side`` are only meaningful while ``out_valid``
is high. Keys are computed for every child, hit or not, so child select must mask
them with ``out_hit``. The ray id and flags (``in_ray[31:0]``) are not read, and
neither are the pointers, primitive counts and reserved bits of the node.

Pipeline
--------

================  ==========================================================
stage             work
================  ==========================================================
D                 inputs registered (frame, exponents, planes, types, ray
                  origin, reciprocal direction, t_min, t_max, sideband)
T1                per axis: ray origin minus frame origin, aligned with a
                  sticky bit
T2                per axis: scale s and offset bounds, reciprocal bounds;
                  boxes with the near plane first;
                  t_min and t_max made normal
S1 to S4 (S5)     group g of children enters the lanes in cycle S(g+1) and
                  takes three cycles: L1 difference bound and
                  normalization, L2 product and ordered code, L3 entry, hit
                  and key
================  ==========================================================

With three lanes children 0 to 2 form group 0 and 3 to 5 group 1. With two lanes
there are three groups (0-1, 2-3, 4-5). Each group writes its part of the output
register as it leaves L3, and ``out_valid`` rises with the last part.

======  ======  =============  ===================
LANES   groups  node interval  LATENCY (in cycles)
======  ======  =============  ===================
3       2       2              7
2       3       3              8
======  ======  =============  ===================

A new node may enter every ``6 / LANES`` cycles and never sooner. An assertion in
the RTL checks this, because the registers of one stage are only written once a
node and are read for several cycles. The partition's issue rule guarantees the
spacing.

Number formats
--------------

All distances are binary32 values without subnormals and with at most 9
fraction bits, so bits 13:0 of every bound are zero and the lanes carry the
upper 18 bits only. Precision is given up in three places, each rounded outward:
the transformed origin and the scaled reciprocal in T2, and the product in L2.

===================  ====================================================
quantity             format
===================  ====================================================
scale ``s``          0 to 249, per axis
unit ``u``           2^s frame units
origin bounds        integers ``O_lo <= O_hi``, in units of ``u``, within
                     -256 to 256
plane values         ``Q_lo``, ``Q_hi``, plane q in units of ``u``, 0 to 255
difference bounds    integers within -511 to 511
reciprocal bounds    ``A <= |d'| <= B``, 9-bit significands, exponent not
                     limited
plane distances      binary32 without subnormals, 9 fraction bits, from a
                     9 by 9 bit product rounded outward
t_min, t_max         rounded down and up to 9 fraction bits
ordered codes        18 bits
entry key            16 bits
===================  ====================================================

Arithmetic
----------

Per axis the node gives the frame origin ``F`` (binary32) and the exponent ``e``
(signed 8 bits), the ray gives the origin ``o`` and the reciprocal direction
``r``. A plane ``q`` lies at ``F + q * 2^e``, so the exact plane distance is

    t(q) = (F + q * 2^e - o) * r = (q - o') * d',  o' = (o - F) * 2^-e,  d' = r * 2^e

where ``o'`` is the ray origin in frame units.

Transform
~~~~~~~~~

``o'`` is taken exactly, as a real number. Its scale is ``s = 0`` if
``|o'| < 256`` and otherwise ``s = floor(log2 |o'|) - 7``, so that
``|o'| / u < 256`` with ``u = 2^s``. The origin bounds are

    O_lo = floor(o' / u),  O_hi = ceil(o' / u)

Near the node the unit is one frame unit, the resolution of the planes
themselves. Farther out the unit grows with the distance, so the origin always
keeps eight bits relative to its own size. The hardware gets these bounds
exactly: T1 subtracts like a binary32 adder with three guard positions and a
sticky bit ORed into the lowest one. Because a sticky bit only arises when the
exponents differ by more than three, the result is then large and the unit lies
at least seventeen positions above the sticky bit, so floor and ceil of the
truncated sum equal those of the exact one.

The scaled reciprocal is bounded by ``A`` (``|r| * 2^e`` truncated to 9
significant bits) and ``B`` (the same rounded up, which can carry into the next
exponent). The sign of ``r`` is kept apart as ``sign(d')``.

Plane bounds
~~~~~~~~~~~~

For a plane ``q`` of an axis, with ``Q_lo = floor(q * 2^-s)`` and
``Q_hi = ceil(q * 2^-s)``, the difference ``(q - o') / u`` lies between

    D_lo = Q_lo - O_hi  and  D_hi = Q_hi - O_lo

The near plane is the low plane if ``r`` has its sign bit clear and the high plane
otherwise; the far plane is the other one. The near plane needs a lower bound of
``t`` and the far plane an upper bound. Multiplying by the sign of ``d'`` first
gives a signed count ``x`` whose product with ``|d'|`` is the wanted bound:

=====  ===================  ===================  ============  ===========
plane  x, sign bit of r 0   x, sign bit of r 1   x >= 0 uses   x < 0 uses
=====  ===================  ===================  ============  ===========
near   D_lo                 -D_hi                A             B
far    D_hi                 -D_lo                B             A
=====  ===================  ===================  ============  ===========

A plane whose magnitude ``|x|`` rounds up takes ``B``, the others ``A``, and this
happens exactly where the table picks ``B``: a far plane with ``x >= 0`` and a near
plane with ``x < 0``. With the significand ``M`` and exponent ``E`` of the chosen
bound, ``|d'|`` is near ``M * 2^(E-8)``. The lanes normalize ``|x|`` to 9 bits,
``N = |x| * 2^z`` with its leading one in bit 8, and form the 18-bit product
``P = N * M``. They keep ``R = floor(P / 256)``, or ``ceil(P / 256)`` where the
magnitude rounds up, so the bound is

    t = sign(x) * R * 2^(E + s - z)

``R`` lies between 256 and 1021, so it has 9 or 10 significant bits and fits
9 fraction bits exactly. For example, ``|x| = 7`` gives ``z = 6`` and
``N = 448``, and with ``M = 301`` the product is 134,848, or 526.75 times 256, so
a magnitude rounded down keeps ``R = 526`` and one rounded up ``R = 527``. The hardware adds a
row of eight ones to the product array for the ceiling, so no incrementer
follows the multiplier. The value then saturates outward where it leaves the
normal range:

======================  =======================  ========================
value                   near (lower bound)       far (upper bound)
======================  =======================  ========================
above the largest       largest finite           +inf
finite
positive, below 2^-126  0                        2^-126
negative, below 2^-126  -2^-126                  0
in magnitude
below the most          -inf                     most negative finite
negative finite
zero                    +0                       +0
======================  =======================  ========================

The largest finite bound is 0x7F7FC000, the largest value with 9 fraction bits.
No bound is ever -0, so bounds can be compared as integers after the usual
mapping of binary32 patterns to an ordered code (flip all bits of a negative
value, set the sign bit of a positive one). The lanes apply it to bits 31:14 and
compare 18-bit codes.

Entry, exit and hit
~~~~~~~~~~~~~~~~~~~

``t_min`` is made normal by rounding down (a positive subnormal becomes 0, a
negative one -2^-126, -0 becomes +0) and ``t_max`` by rounding up (2^-126 and 0).
Both are then rounded to 9 fraction bits, ``t_min`` down and ``t_max`` up, which
can turn the largest finite values into infinities.
Then, per child,

    entry = max(near_x, near_y, near_z, t_min)
    exit  = min(far_x, far_y, far_z, t_max)

and the child hits if its type is 1 (internal) or 2 (leaf), ``entry <= exit``,
entry is not +inf and exit is not -inf. Types 0 and 3 never hit.

Entry key
~~~~~~~~~

The key is bits 30:15 of entry's binary32 pattern when entry is above zero, and 0
otherwise: the exponent and the top eight of its nine fraction bits. It never
decreases when the entry grows, so child select can order children by the key
as an unsigned number (ties go to the lower index there). Entries at or below
zero all get key 0, since the ray is already inside those boxes. A key has a
resolution of 1/256 of its value, so two children whose entries are that close
can swap places against an exact order. That costs some efficiency, never a hit.
Note that the order also decides which path reaches the trail's depth limit first.
A ray that ends on trail overflow can therefore have reached other leaves than an
exact traversal with the same depth limit, although every box that the exact test
hits is also hit here.

Special inputs
~~~~~~~~~~~~~~

Every rule below is applied identically by the exact test, so the reduced test
stays conservative against it.

======================================  ======================================
input                                   rule
======================================  ======================================
``o`` or ``F`` infinite or NaN, or      the axis is free: near -inf, far +inf
``r`` NaN
``r`` = +0 or -0 (direction             every plane distance of the axis is 0
infinite)
``r`` infinite (direction component 0)  the ray is parallel to the slab. The
                                        exact test hits the axis when
                                        ``F + lo*2^e <= o <= F + hi*2^e``. The
                                        reduced test gives near +inf if x > 0
                                        else -inf, and far +inf if x >= 0 else
                                        -inf, so a ray on the plane counts as
                                        inside
``r`` subnormal                         ``A = 0``, ``B = 2^(-126+e)``
``o`` or ``F`` subnormal                exact, as any other value
exponent ``e`` at -128 or 127           exact; ``s`` reaches 249 and the
                                        bounds saturate as above
``t_min`` NaN                           -inf
``t_max`` NaN                           +inf
``t_min`` negative                      used as given, so boxes behind the
                                        origin can hit
``t_min > t_max``                       nothing can hit exactly; the reduced
                                        test may still hit near equality
low plane above high plane              the exact test misses on that axis
                                        (unless ``r`` is 0); the reduced one
                                        may hit
======================================  ======================================

One rounded origin is not enough
--------------------------------

Rounding ``o'`` to a single value per axis, however carefully, breaks
conservativeness, because the near plane of one child needs the origin rounded up
and the far plane of its neighbour needs it rounded down. Take a scaled x
reciprocal of +10,000 and unit 1:

- an x origin of 9.999 rounds to 10. A child spanning x from 5 to 10 then gets an
  exit of 0 instead of 10, and with an entry of 5 on y it is rejected;
- an x origin of 9.4 rounds to 9. A child spanning x from 10 to 15 then gets an
  entry of 10,000 instead of 6,000, and with an exit of 8,000 on y it is rejected.

So we carry ``O_lo`` and ``O_hi``, and ``A`` and ``B``, and each plane picks the
pair that keeps its bound on the safe side. The self-check below has both cases,
and setting ``RT_BOXTEST_ONE_ORIGIN=1`` makes the model use one nearest origin,
which the check then fails.

Precision
---------

A bound is off from the exact distance by at most a unit ``u`` of the origin, one
part in 256 of ``d'`` and one part in 256 of the product. For a ray starting
inside the node the origin term is one frame unit, the resolution of the planes
(the node is 256 frame units wide). For a ray starting 100 node widths away
(``o'`` near 25,600), ``u`` is 128 frame units and the two roundings add about
200 more, so a bound can be off by about a node width. At 10,000 node widths
``u`` is 16,384 frame units, wider than the node, and the children on the ray's
side all pass unless t_max stops them. It shows as extra node visits and tied
keys, never as a missed box.

The cost was measured on 4,000 aimed cases of the self-check's random generator
(rays aimed at a child from zero to a million node widths, so far rays are
common). The exact test hits 2,107 children. The earlier arithmetic, with a
quarter-unit origin, 11-bit reciprocal bounds and exact products, hit 3,548
(68% above exact), and the arithmetic here hits 3,799 (80% above exact).

Hardware
--------

The stage boundaries are fixed by the latency, so the hardware keeps every stage to
about 20 gate levels by doing work side by side where the arithmetic above would
chain it.

T1 orders the two operands by exponent alone. When the exponents are equal and the
magnitudes are subtracted, it forms both differences of the significands at once
and keeps the positive one, so no 31-bit compare and no negation sit in front of the
adder. The near shift and the exponent of the LSB are computed for both operands and
selected by the same exponent compare.

T2 computes the near offset (shift by the near shift) and the far offset (normalized
in steps of 16, 8, 4, 2 and 1) side by side and selects at the end. The far decision,
the far inexact bit and the leading-zero count come from a prefix OR of the
difference, not from the normalizing steps, which settle late. The exponent of the
bound is ``exp_base + s``, which T2 forms as ``exp_base + (lsb + 20) - lead_zeros``,
because ``lsb + 20`` is known from T1. The origin bounds are folded into one 10-bit
term and two carries, so that a plane adds ``-O_hi`` or ``-O_lo`` with a single
adder, and the plane shift ``min(s, 8)`` is registered one-hot.

The six boxes are loaded into T2 with the planes of each axis swapped where the
direction is negative, so that every lane finds its near plane first. The register
shifts down one group after each group but the last, and a lane always reads its
child from the same bits. Loads and shifts never meet, because nodes are at least
``6 / LANES`` cycles apart.

The lanes hold one plane unit (``rt_box_plane``) for each near and far plane of
their child. L1 shifts q into units of ``u`` with the one-hot shift, and forms
``delta`` and ``delta - 1`` at once, because ``-delta`` is the complement of
``delta - 1``. It then normalizes the magnitude in steps of 4, 2 and 1 and
registers the 9-bit magnitude, its shift and the sign.

L2 multiplies in base 4. Bit 8 of a normalized magnitude is always set, so its row
is ``M`` itself, merged with the row of eight ones that makes the ceiling. The
other eight bits form four digits, each picking 0, ``M``, ``2M`` or ``3M``, where
``3A`` and ``3B`` come with ``A`` and ``B`` from the axis register. This gives five
rows instead of ten. The exponent and its range checks are computed beside the
product for both positions of the leading one, and both results are written as
18-bit ordered codes, with the saturated and fixed codes ready in advance. The top
bit of the product, which settles last, selects one of the two codes.

L3 (``rt_box_lane``) picks the entry one-hot from the six pairwise compares of the
three near codes and ``t_min`` (ties go to the lower index), then compares it with
each far code and ``t_max`` side by side instead of forming the exit first. An
infinite entry or exit can only come from one of the codes, so those checks are
made on the codes directly. The key is taken from the entry.

The reciprocal bounds, exponents and special flags of the three axes are read in
L2, one cycle after the T2 register that holds them has moved on to the next node
for the last group. They are copied once a node into an axis register shared by
all lanes, together with ``3A`` and ``3B``, which costs 165 flops instead of 44 in
each plane. Two registers are duplicated to split their load: the direction signs
once per lane, and in each plane the sign that selects ``A`` or ``B``.

Register groups load only for a node and sit behind ``rt_clock_gate`` (test
enable on ``scan_en``): the input registers, T1, T2, the boxes, L1, L2, the axis and
node values that L3 reads, and each group's part of the output register. The valid
bits are the only flops with a reset. Register loads follow the node at fixed
cycles:

=============  ===================================  =======================
register       loaded at the end of                 read by
=============  ===================================  =======================
input (D)      D                                    T1, and T2 for the
                                                    reciprocal, limits and
                                                    box swap
T1             T1                                   T2
T2             T2                                   L1 of every group
boxes          T2, then shifted after L1 of every   L1 of every group
               group but the last
axis values    L1 of group 0                        L2 of every group
node values    L2 of group 0                        L3 of every group
L1, L2         L1, L2 of each group                 next lane stage
output part g  L3 of group g                        ``out_*``
=============  ===================================  =======================

The node values are ``t_min``, ``t_max``, the child types and two flags that mark an
infinite ``t_min`` or a minus infinite ``t_max``. The sideband follows the input,
T2, node value and output registers.

Timing
------

Synthesis runs with the team's script under ``tools/`` at 909 ps, with 30 ps of
setup uncertainty, 400 ps of input delay and 300 ps of output delay on the unit's
own ports and the scan enable held low. The slack below is the worst of each
register group, from the synthesis timing report, before and after the
restructuring described above. It is a synthesis estimate without placement.

=====================  ==========  ==========  ==========  ==========
register group         3 lanes,    3 lanes,    2 lanes,    2 lanes,
                       before      after       before      after
=====================  ==========  ==========  ==========  ==========
T1 ``diff_q``          -16.5       -15.0       -18.4       -18.9
T1 ``near_amount_q``   -25.8       -11.0       -6.1        1.2
T2 ``offset_term_q``   -16.2       -5.9        -25.9       -4.4
T2 ``carry_low_q``     -11.8       10.0        5.1         19.9
T2 ``exp_low_q``       -27.6       12.9        -6.1        -10.8
T2 ``shift_*_q``       34.7        12.3        37.8        21.4
L1 ``normalized_q``    -21.3       -38.1       -18.0       -16.5
L2 ``near_q``          -65.4       -48.2       -55.7       -29.0
L2 ``far_q``           -62.7       -40.7       -53.6       -30.2
L3 ``hit_q``           -16.6       11.9        -1.6        0.2
L3 ``key_q``           111.8       154.8       124.7       73.3
cells                  18,818      19,334      14,557      15,414
flops                  2,387       2,533       2,198       2,329
=====================  ==========  ==========  ==========  ==========

The unit does not meet 909 ps yet. L2 (``near_q``, ``far_q``) misses by up to
48 ps, L1 (``normalized_q``) by up to 38 ps and T1 (``diff_q``) by up to 19 ps.
Figures of logic that did not change move by about 10 ps from run to run. In the worst L2 paths about 200 ps pass
before the first partial product: the select of ``A`` or ``B`` and the digit
multiplexer behind a register with a fanout of about 20. In L1 the one-hot plane
shift, the adder and the normalizing steps remain in series.

Verification
------------

``model/check_boxtest.py`` runs directed and random cases through both the
reduced and the exact model and fails if any exact hit is missed, if a reduced
entry lies above the exact one, or if a key falls while the reduced entry rises.
The directed cases hold the two cases above, rays starting inside
boxes, planes at 0 and 255, axis-parallel rays, zero, infinite, subnormal and
NaN reciprocals, NaN and subnormal limits, exponents at both ends and distances
at both ends of the binary32 range. The random cases aim rays at points of a
child box from distances of zero to a million node widths, and a tenth of the
cases are random bits.

The unit bench in ``tests/unit/box_tester`` drives the vectors that
``gen_vectors.py`` writes from the model into the RTL, first at the minimum node
interval and then with random gaps, and compares hit masks, keys and latency
exactly. It runs at both lane counts, in Verilator and in the four-state
simulator (commands under ``tools/``).

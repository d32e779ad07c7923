Reference model and test cases
==============================

The reference model in ``model/`` is a Python description of traversal that
follows child select step by step. Given the box test of :doc:`box_tester`
(``model/boxtest.py``), it predicts for every ray the leaf references that the
tile sends, in order, the number of node tests, and the result. The same package
builds the BVHs, encodes them as node lines, makes the rays and the primitive
unit's answers, and writes the case files in ``tests/cases/`` that the tile
testbench reads. Everything runs on Python 3.11 with the standard library only.

==========================  ===================================================
file                        contents
==========================  ===================================================
``model/node.py``           node line encoder and decoder, fp32 helpers
``model/bvh.py``            six-wide BVH builder, quantization, line layout
``model/traverse.py``       traversal (bit-exact and exact), upper and lower sets
``model/primitives.py``     primitive unit table
``model/scenes.py``         scenes and ray sets of every case
``model/make_cases.py``     writes ``tests/cases/``
``model/check_model.py``    self-check of the model
==========================  ===================================================

Traversal
---------

A ray carries its current node line, a depth ``d`` (0 to 20), a return flag, its
hit distance (``t_max`` at the start) and a trail of 21 six-bit masks. It starts
at the root line with ``d`` = 0 and the return flag clear. One step is one node
test:

1. ``H`` is the box test's hit mask for the node with the current hit distance,
   restricted to children of type 1 (internal) and 2 (leaf).
2. ``U`` is ``H`` and, when the return flag is set, ``trail[d]``.
3. If ``U`` is empty and the parent pointer is 0, the ray has finished (end code
   0). If ``U`` is empty otherwise, the ray moves to the parent line (pointer
   shifted right by six), ``d`` drops by one and the return flag is set.
4. Otherwise child ``c`` is the member of ``U`` with the smallest entry key, ties
   going to the lower index, and ``trail[d]`` becomes ``U`` without ``c``. An
   internal child at ``d`` = 20 ends the ray with trail overflow (end code 4);
   any other internal child becomes the current node at ``d`` + 1 with the
   return flag clear. A leaf child is handed off as a leaf reference (line base
   + ``c``, the child's primitive count, the ray's first-hit flag) and the ray
   stays on the node with the return flag set.

A ray with any of flags 27:25 set is not traversed: its result has end code 5,
and it makes no node test and no leaf reference. Note that a step repeated
because the leaf register was full (see :doc:`plan`) is a node test too, so node
test counts below are for a run without back-pressure on ``leaf_ready``.

Upper and lower sets
--------------------

Without hits the leaf references of a ray are fixed in number and order. With
hits the tile applies each update some cycles after the leaf reference, so
which boxes a shorter hit distance prunes depends on timing. The model gives
bounds that hold for any timing:

=================  ============================================================
term               meaning
=================  ============================================================
upper set          the references of the traversal at the ray's own ``t_max``
                   with no hits, in traversal order
table hit          the primitive unit's answer for one (ray, leaf): hit or not,
                   and the hit distance
``d*``             the smallest table hit distance over the upper set, or
                   ``t_max`` when none hits
lower set          the leaves that the exact slab test (real numbers, no
                   rounding) reaches from the root with ``t_max`` = ``d*``
=================  ============================================================

A table hit distance is an fp32 value inside the exact interval in which the ray
is within the leaf's box and every ancestor's box, at or above ``t_min`` and
strictly below ``t_max``. The leaf that gives ``d*`` is therefore always in the
lower set. Because the box tester rounds outward, every box that the exact test
hits at ``d*`` is also hit in hardware at any distance of ``d*`` or more, so the
tile's references for a ray must include the lower set and lie within the upper
set. A tester that rounds the wrong way loses lower-set leaves, which comparing
against the bit-exact model alone would not show.

The primitive unit model in the testbench answers a leaf reference from the
table and follows the rule of the update link: it sets the hit bit only when the
table distance is below every distance that it has already sent for the ray.
The hit distance of the ray then ends at ``d*``, and the result's hit bit is set
exactly when some upper-set leaf has a table hit.

A ray with the first-hit flag (bit 24) ends at the first table hit that reaches
it. Until then its hit distance is ``t_max``, so its references start with the
upper set in order, up to and including the first leaf with a table hit. For
such rays the lower flag marks that prefix, and the result has end code 1 and
the hit bit when any upper-set leaf hits, and end code 0 otherwise. References
after the prefix are allowed only from the upper set.

Trail overflow occurs only in the ``deep`` case, whose table has no hits, so its
results do not depend on timing. A ray that overflows makes exactly its upper
set, and every one of its entries carries the lower flag. The exact traversal
gives no lower set for it, because it takes children in another order and so
can reach other leaves before the overflow.

Case files
----------

Each case is a directory ``tests/cases/NAME/`` with the files below. They are
plain hex text for ``$readmemh``: one word per line, most significant digit
first, every digit present. Each file begins with a ``//`` line that says it is
generated and by which script, and ``info.mem`` carries a ``//`` comment after
each word. Fields not listed are zero.

==============  ===========  ==================================================
file            word (bits)  contents
==============  ===========  ==================================================
``info.mem``    32           counts and addresses, see below
``nodes.mem``   512          node lines, sparse (``@`` index lines)
``kinds.mem``   4            kind of every line of the image
``rays.mem``    288          rays in dispatch order, tile ray format
``expect.mem``  192          expectations, one word a ray in ``rays.mem`` order
``leaves.mem``  128          upper-set references of all rays
==============  ===========  ==================================================

The image covers lines ``base`` to ``base + lines - 1``. Index ``i`` of
``nodes.mem`` and ``kinds.mem`` is line ``base + i``, so the testbench declares
both arrays with ``lines`` entries. ``nodes.mem`` holds only the node lines,
each after an ``@`` line with its index in hex. The lines of a cluster that are
leaves hold primitive data, which the tile never reads and the image leaves out.

``info.mem``, word by word:

=====  ========================================================================
word   contents
=====  ========================================================================
0      format version, 1
1      ``base``, line address of image index 0
2      ``lines``, entries of the image
3      root line (``ROOT`` gets it shifted left by six)
4      node lines in the image
5      rays
6      entries of ``leaves.mem``
7      entries with the lower flag
8      node tests of all rays without hits
9      rays with a table hit
10     table hits over all entries
11     deepest depth ``d`` at which a node is tested
12     CRC-32 of the box test's answers for the first 16 node lines and the
       first 16 rays, which shows whether the files match ``model/boxtest.py``
=====  ========================================================================

``kinds.mem``: 0 not part of the tree, 1 node, 2 leaf. A node request for a line
of another kind than 1 is an error of the tile.

``expect.mem``, one word a ray:

=======  ======================================================================
bits     contents
=======  ======================================================================
31:0     result without hits (every update is leaf done only)
63:32    result with the table applied
95:64    ``d*`` (fp32 bits)
111:96   node tests without hits
127:112  index of the ray's first entry in ``leaves.mem``
143:128  entries of the ray (upper set)
159:144  entries of the ray with the lower flag
=======  ======================================================================

``leaves.mem`` holds the entries of each ray together, rays in ``rays.mem``
order, each ray's entries in traversal order:

=======  ======================================================================
bits     contents
=======  ======================================================================
63:0     the leaf reference as on ``leaf_data``, with the tile ray slot (32:24)
         zero
95:64    table hit distance (fp32 bits), zero without a hit
96       table hit
97       lower flag
=======  ======================================================================

To check a leaf reference, the testbench finds the ray by id, searches the ray's
entries for the leaf line, and compares the whole reference with bits 32:24
masked. A ray never references one leaf line twice. Without hits the references
of each ray must match its entries exactly and in order.

Cases
-----

Every case but ``refit_b`` has its own base address (line ``N << 16`` for case
number ``N``), so that a line left in a cache from the case before cannot pass
for a line of this one. Ray ids are unique over all cases, with the case number
in bits 23:16.

==============  ====  ========================================================
case            no.   use
==============  ====  ========================================================
``workload``    1     peak load: more node lines than a node cache holds, and
                      enough rays for a steady window at four node tests a cycle
``misses``      2     a scene of several thousand node lines, so that the caches
                      miss often
``deep``        3     a chain of nodes 28 levels deep: rays that overflow the
                      trail and rays that turn back at depth 20 or earlier
``refit_a``     4     one tree before its boxes move
``refit_b``     5     the same tree at the same lines after every box moved; run
                      it after ``refit_a`` with a new rising dispatch enable
``updates``     6     small scene, rays with several leaves and many table hits
``first_hit``   7     the same scene, three rays in four with the first-hit flag
``reserved``    8     the same scene, every third ray with reserved flags set
                      (mixed with the first-hit flag), among ordinary rays
==============  ====  ========================================================

The workload is a wall of 2,200 small primitives, 14 by 12 by 6 units, facing the
camera. Its 329 node lines are more than the 256 lines of a node cache, and 64 of
the 128 cache sets (line bits 6:0) hold three or four of them. The rays go out row
by row, as a dispatcher sends primary rays, so the lines in use move across the
wall with the rows. Every partition therefore keeps missing at about the same rate
through the run, while the upper levels of the tree stay in its cache. The 26,356
node tests take about 6,600 cycles at four a cycle, and with 512 rays in flight
that leaves a steady window of several thousand cycles.

Figures of the cases as generated. Depth is the deepest node below the root,
leaves are the leaf children in the tree, and node tests and references are
those without hits.

============  =====  =====  ======  =====  ======  =====  ==========  ========
case          nodes  depth  leaves  rays   tests   tests  references  share
                                           a ray
============  =====  =====  ======  =====  ======  =====  ==========  ========
workload      329    4      936     1280   26,356  20.6   3,690       1 in 7.1
misses        3,145  6      8,599   256    27,412  107.1  3,388       1 in 8.1
deep          28     27     70      64     1,922   30.0   100         1 in 19
refit_a       55     3      172     256    3,111   12.2   335         1 in 9.3
refit_b       55     3      172     256    3,128   12.2   320         1 in 9.8
updates       40     3      108     200    4,045   20.2   843         1 in 4.8
first_hit     40     3      108     160    3,022   18.9   574         1 in 5.3
reserved      40     3      108     120    1,593   13.3   330         1 in 4.8
============  =====  =====  ======  =====  ======  =====  ==========  ========

Other figures, from the same files:

- ``deep``: 24 rays end with trail overflow (10 of them after leaf references)
  and 40 finish, 16 of which test a node at depth 20. Its table has no hits.
- ``refit_a`` and ``refit_b``: 201 of the 256 rays reference a different set
  of leaves after the boxes move, and every one of the 55 node lines changes.
- ``updates``: 178 of 200 rays have a table hit, and the lower set holds 359 of
  the 843 references, so shortening matters for most rays.
- ``first_hit``: 90 rays end at a first hit (end code 1).
- ``reserved``: 35 rays are rejected (end code 5).

Regeneration
------------

``python3 model/make_cases.py [CASE ...]`` rewrites the cases from fixed seeds,
and the files are identical on every run. It takes about three minutes. Note that
the files depend on the box test, so every change of ``model/boxtest.py`` needs
a new run, and the self-check fails on files whose word 12 of ``info.mem`` no
longer matches.

Self-check
----------

``python3 model/check_model.py`` checks the model against itself and the case
files against the model:

- every 512-bit node word and 288-bit ray word survives decode and encode;
- in a built scene every primitive box lies inside the quantized box of its
  leaf and of every ancestor, child and parent pointers agree, and the root's
  parent pointer is 0;
- the traversal gives the same leaf sequence, node tests and end code as an
  independent recursive walk that visits hit children in key order;
- every leaf that the exact test reaches along its whole path, and the leaf of
  every primitive that the ray meets, is in the upper set;
- the model's own exact slab and the box test's exact rule agree on every
  child;
- the case files are consistent (counts, kinds, child and parent lines, lower
  flags, the ``d*`` leaf in the lower set), and with ``--full`` every ray is
  traversed again and every case is regenerated and compared.

``--broken quantize`` rounds child boxes inward and ``--broken tester`` drops
grazing hits from the box test. Both must fail.


#!/usr/bin/env python3
"""Spoilt copies of the merged tile GDS for the M4 tip check.

    python3 flow/tile/spoil_m4_tips.py tip|shift TILE_GDS OUT_GDS
"""

import sys

import klayout.db as db

M4 = (40, 0)
GAP_UM = 0.030
SHIFT_UM = 0.012

if len(sys.argv) != 4 or sys.argv[1] not in ("tip", "shift"):
    sys.exit(__doc__)
kind, gds_in, gds_out = sys.argv[1:]
layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()

# tip: a 0.2 um stub on the track of a long horizontal M4 wire of the top, 30 nm past its
# east end, at the first such wire with free room there
if kind == "tip":
    m4 = layout.find_layer(*M4)
    metal = db.Region(top.shapes(m4))
    metal.merge()
    every = db.Region(top.begin_shapes_rec(m4))
    gap = round(GAP_UM / layout.dbu)
    length = round(0.2 / layout.dbu)
    stubs = db.Region()
    stubs.merged_semantics = False
    for polygon in metal.each():
        wire = polygon.bbox()
        if wire.width() >= 10 * wire.height() and wire.width() >= 1000:
            stubs.insert(db.Box(wire.right + gap, wire.bottom, wire.right + gap + length, wire.top).enlarged(gap - 1, gap - 1))
    free = stubs.not_interacting(every)
    if free.is_empty():
        sys.exit("no horizontal M4 wire of the top with room past its end")
    stub = min(polygon.bbox() for polygon in free.each()).enlarged(1 - gap, 1 - gap)
    top.shapes(m4).insert(stub)
    print(f"M4 stub {stub.to_dtype(layout.dbu)}, 30 nm past the end of a top wire")

# shift: the fourth partition instance by row and column moved 12 nm north, off the M4 and M6 tracks
else:
    part = layout.cell("rt_part")
    instances = sorted((instance for instance in top.each_inst() if instance.cell_index == part.cell_index()),
                       key=lambda instance: (instance.dcplx_trans.disp.y, instance.dcplx_trans.disp.x))
    if len(instances) != 8:
        sys.exit(f"{len(instances)} partition instances in {top.name}")
    instance = instances[3]
    instance.transform(db.DTrans(0, SHIFT_UM))
    print(f"partition instance moved to {instance.dcplx_trans.disp}")

layout.write(gds_out)

# GDS of the tile from its routed DEF, with the cells' own layouts and the routed
# partition's GDS in place of its abstract
#   klayout -zz -r flow/tile/stream.py -rd in_def=DEF -rd part_lef=LEF -rd part_gds=GDS
#       -rd out_gds=GDS -rd platform=ASAP7_DIR

import os
import re
import sys

import pya

PARTITION = "rt_part"
# The kit has no layout for the fakeram and fakeregfile macros inside the partition, so
# they stay empty cells with their names and places, which sign-off takes as black boxes.
EMPTY_ALLOWED = re.compile(r"fake(ram|regfile).*")
STANDARD_CELL = re.compile(r".*_ASAP7_75t_[RLS]+")

CELL_GDS = ["asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]
CELL_LEF = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]

# Layer map and reader settings from the platform's technology, with the LEFs named by
# full path: the technology's own LEF paths count from the DEF's folder, and a DEF read
# from elsewhere then loses its vias with only a warning.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/{name}" for name in CELL_LEF]
    + [os.path.abspath(part_lef)]
)

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# Standard cells and the partition lose their LEF views; the generated vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in CELL_GDS:
    layout.read(f"{platform}/gds/{name}")

# Partition
# Its via cells take a prefix, since the top's generated vias can share their names with
# other shapes. Its standard cells are emptied before the merge, so that the kit's
# layouts, already read, are not added a second time.
part = pya.Layout()
part.read(part_gds)
if abs(part.dbu - layout.dbu) > 1e-12:
    print(f"stream: partition GDS at {part.dbu} um a unit, tile at {layout.dbu}")
    sys.exit(1)
part_top = part.top_cell()
if part_top.name != PARTITION:
    print(f"stream: partition GDS has top cell {part_top.name}")
    sys.exit(1)
for cell in part.each_cell():
    if STANDARD_CELL.fullmatch(cell.name):
        cell.clear()
    elif cell.cell_index() != part_top.cell_index() and not EMPTY_ALLOWED.fullmatch(cell.name):
        cell.name = f"{PARTITION}_{cell.name}"
part_stream = out_gds + ".part.gds"
part.write(part_stream)

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
layout.read(part_stream, merge)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

failed = False
empty = []
for cell in result.each_cell():
    if cell.is_empty() and cell.cell_index() != result_top.cell_index():
        if EMPTY_ALLOWED.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            print(f"stream: cell {cell.name} has no layout")
            failed = True
print(f"stream: left empty as black boxes: {', '.join(sorted(empty))}")

partitions = [inst for inst in result_top.each_inst() if inst.cell.name == PARTITION]
print(f"stream: {len(partitions)} instances of {PARTITION}")
if len(partitions) != 8:
    failed = True

# A stream without vias means the DEF's vias were lost on the way; V1 is counted in the
# top's own cells and in the partition's.
via_layer = result.layer(21, 0)
top_vias = sum(1 for _ in result_top.begin_shapes_rec(via_layer))
part_cell = result.cell(PARTITION)
part_vias = sum(1 for _ in part_cell.begin_shapes_rec(via_layer)) if part_cell else 0
print(f"stream: {top_vias} shapes on V1 in the tile, {part_vias} in one partition")
if part_vias == 0 or top_vias <= 8 * part_vias:
    print("stream: the top's own V1 shapes are missing")
    failed = True

if failed:
    sys.exit(1)
result.write(out_gds)
print(f"stream: wrote {out_gds}")

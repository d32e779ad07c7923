# GDS of the partition from its routed DEF, with the cells' own layouts
#   klayout -zz -r flow/part/stream.py -rd in_def=DEF -rd out_gds=GDS -rd platform=ASAP7_DIR

import re
import sys

import pya

# The kit has no layout for the fakeram and fakeregfile macros, so they stay empty
# cells with their names and places, which sign-off takes as black boxes.
EMPTY_ALLOWED = re.compile(r"fake(ram|regfile).*")

CELL_GDS = ["asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds"]
CELL_LEF = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef"]
SRAM_LEF = ["fakeram7_64x256.lef", "fakeram7_128x64.lef", "fakeram_256x128.lef", "fakeregfile_64x64.lef"]

# Layer map and reader settings from the platform's technology, with the LEFs named by
# full path: the technology's own LEF paths count from the DEF's folder, and a DEF read
# from elsewhere then loses its vias with only a warning.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/{name}" for name in CELL_LEF + SRAM_LEF
]

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# Cells take their layout from the kit's GDS: the LEF views are emptied first, and
# the generated vias are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in CELL_GDS:
    layout.read(f"{platform}/gds/{name}")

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

# A stream without vias means the DEF's vias were lost on the way.
via_layer = result.find_layer(21, 0)
via_shapes = 0
if via_layer is not None:
    via_shapes = sum(1 for _ in result_top.begin_shapes_rec(via_layer))
print(f"stream: {via_shapes} shapes on V1")
if via_shapes == 0:
    print("stream: no V1 shapes")
    failed = True

if failed:
    sys.exit(1)
result.write(out_gds)
print(f"stream: wrote {out_gds}")

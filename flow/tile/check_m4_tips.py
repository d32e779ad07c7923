#!/usr/bin/env python3
"""M4 tip-to-tip spacing over the whole merged tile GDS, and the partitions' places on the top's tracks.

    python3 flow/tile/check_m4_tips.py TILE_GDS TILE_DEF PART_DEF

Exit status 1 on any marker or miss, and on anything that could not be read.
"""

import os
import re
import sys

import klayout.db as db

PARTITION = "rt_part"
SRAM = re.compile(r"fake(ram|regfile)\w*")
M4 = (40, 0)
# Horizontal spacing between M4 shapes that face each other along a track (ASAP7 M4.S.2)
TIP_SPACING_UM = 0.040
# Layers whose tracks a partition shares with the top, and the direction of their steps.
# M2 is left out: its tracks follow each level's own rows, and no top wire meets the
# partition's M2.
ROUTING = {"M3": "X", "M4": "Y", "M5": "X", "M6": "Y", "M7": "X"}
# A marker this close to an SRAM's pin edge is named after that SRAM
PIN_EDGE_BAND_UM = 0.2
LISTED = 12

failures = []


def check(ok, what):
    print(("PASS  " if ok else "FAIL  ") + what)
    if not ok:
        failures.append(what)


def def_text(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    return text, units


def tracks_of(text):
    """The first offset and the step of each routing layer's tracks in its own direction."""
    tracks = {}
    for axis, offset, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
        if ROUTING.get(layer) == axis:
            tracks.setdefault(layer, (int(offset), int(step)))
    return tracks


def lef_size(path, macro):
    inside = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise ValueError(f"no SIZE of {macro} in {path}")


def srams_of(text, units, lef_dir):
    """Each SRAM of the partition: name, box and the x of its pin edge, in partition microns."""
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    found = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        if not SRAM.fullmatch(master):
            continue
        width, height = lef_size(os.path.join(lef_dir, f"{master}.lef"), master)
        x, y = int(x) / units, int(y) / units
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        # The kit's SRAMs have their pins along the west side of the LEF view.
        pin_x = x + width if orient in ("FN", "S") else x
        found.append((name.replace("\\", ""), db.DBox(x, y, x + width, y + height), pin_x))
    return found


if len(sys.argv) != 4:
    sys.exit(__doc__)
gds_path, tile_def, part_def = sys.argv[1:]
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

try:
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    tile_text, tile_units = def_text(tile_def)
    part_text, part_units = def_text(part_def)
    srams = srams_of(part_text, part_units, lef_dir)
except (OSError, ValueError, IndexError, TypeError, RuntimeError) as error:
    print(f"FAIL  inputs: {error}")
    sys.exit(1)

part_cell = layout.cell(PARTITION)
partitions = []
if part_cell is not None:
    for instance in top.each_inst():
        if instance.cell_index == part_cell.cell_index():
            partitions.append(instance.dcplx_trans)
partitions.sort(key=lambda trans: (trans.disp.y, trans.disp.x))
check(len(partitions) == 8, f"{len(partitions)} instances of {PARTITION} in {top.name}")
check(len(srams) > 0, f"{len(srams)} SRAMs in the partition's DEF")
if not partitions or not srams:
    sys.exit(1)
names = {}
for name, place in re.findall(r"- (u_part_\d+) " + PARTITION + r" \+ \w+ \( (-?\d+ -?\d+) \)", tile_text):
    names[tuple(int(value) for value in place.split())] = name

# Partition places on the tracks
# A partition's wires and pins stay on the top's tracks only when each of its tracks,
# placed and mirrored as the instance is, lands on one of the top's.
top_tracks, part_tracks = tracks_of(tile_text), tracks_of(part_text)
check(set(top_tracks) == set(ROUTING) and set(part_tracks) == set(ROUTING),
      f"tracks of {', '.join(ROUTING)} in both DEFs, in their layers' directions")
labels = []
for trans in partitions:
    origin = (round(trans.disp.x * tile_units), round(trans.disp.y * tile_units))
    label = names.get(origin, PARTITION)
    labels.append(label)
    sense = trans * db.DVector(1, 1)
    off = [] if origin in names else ["at no place of the tile DEF"]
    if trans.angle % 180:
        off.append(f"turned by {trans.angle:.0f} degrees")
    for layer, axis in ROUTING.items():
        if layer not in top_tracks or layer not in part_tracks:
            continue
        along = 0 if axis == "X" else 1
        (top_offset, step), (part_offset, part_step) = top_tracks[layer], part_tracks[layer]
        flip = (sense.x if axis == "X" else sense.y) < 0
        miss = (origin[along] + (-part_offset if flip else part_offset) - top_offset) % step
        if miss or part_step != step:
            off.append(f"{layer} {miss} off its {step} step")
    check(not off, f"{label} at ({trans.disp.x:.3f}, {trans.disp.y:.3f}) on the top's tracks" + (f": {', '.join(off)}" if off else ""))

# M4 tips
# The deck's rule as the sign-off DRC runs it, but over every window: merged M4, space
# below the limit measured in projection, markers on the edges that face along a track.
m4 = layout.find_layer(*M4)
if m4 is None:
    check(False, f"M4 ({M4[0]}/{M4[1]}) in {gds_path}")
    sys.exit(1)
metal = db.Region(top.begin_shapes_rec(m4))
metal.merge()
spacing = round(TIP_SPACING_UM / layout.dbu)
pairs = metal.space_check(spacing, False, db.Metrics.Projection)
outlines = [db.DBox(part_cell.dbbox()).transformed(trans) for trans in partitions]


def inside(edge):
    box = edge.to_dtype(layout.dbu).bbox()
    return next((index for index, outline in enumerate(outlines) if outline.contains(box.p1) and outline.contains(box.p2)), None)


def sram_at(index, edge):
    local = edge.to_dtype(layout.dbu).bbox().transformed(partitions[index].inverted())
    for name, box, pin_x in srams:
        if box.enlarged(TIP_SPACING_UM, 0).overlaps(local) and abs(local.center().x - pin_x) < PIN_EDGE_BAND_UM:
            return f"pin edge of {name}", local
    return "away from any SRAM pin edge", local


kinds = {}
listed = []
for pair in pairs.each():
    if pair.first.dx() != 0 or pair.second.dx() != 0:
        continue
    sides = {inside(pair.first), inside(pair.second)}
    if len(sides) == 1 and None not in sides:
        index = sides.pop()
        where, local = sram_at(index, pair.first)
        kind = f"inside {labels[index]}, {where}"
        text = f"{labels[index]} at ({local.left:.3f}, {local.bottom:.3f}) in the partition, {where}"
    elif None in sides and len(sides) == 2:
        kind = "top M4 against a partition's M4"
        text = f"top against {labels[(sides - {None}).pop()]} at {pair.first.to_dtype(layout.dbu)}"
    elif sides == {None}:
        kind = "top M4 against top M4"
        text = f"top at {pair.first.to_dtype(layout.dbu)}"
    else:
        kind = "across two partitions"
        text = f"{pair.first.to_dtype(layout.dbu)}"
    kinds[kind] = kinds.get(kind, 0) + 1
    if len(listed) < LISTED:
        listed.append(text)

total = sum(kinds.values())
for kind, count in sorted(kinds.items()):
    print(f"      {count:5d}  {kind}")
for text in sorted(listed):
    print(f"      {text}")
check(total == 0, f"{total} M4 pairs under {TIP_SPACING_UM * 1000:.0f} nm tip to tip in {gds_path}")

sys.exit(1 if failures else 0)

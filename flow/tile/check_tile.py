#!/usr/bin/env python3
"""Hold the placed tile and the flow's settings to the floorplan targets.

    flow/tile/check_tile.py SETTINGS PART_LEF PLACED_DEF PIN_ORDER BUMPS [GUIDE]

Checks the partitions' places and orientations, the channels, the outline's aspect
ratio, the south-edge pin order, that no cell stands outside the strip, the routing
layers (settings, pins, supplies and, given the global route's guides, signal routes)
and the bump map. Exit status 1 on any miss, and on anything that could not be read.
"""

import csv
import re
import sys

PARTITION = "rt_part"
SUPPLIES = {"VDD", "VDD_RT", "VSS"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ASPECT = (1.9, 2.1)
BUMP_PITCH = 50.0

failures = []


def check(ok, what):
    print(("PASS  " if ok else "FAIL  ") + what)
    if not ok:
        failures.append(what)


def settings_of(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match[1]] = match[2].strip("{}")
    return values


def lef_size(path, macro):
    inside = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise ValueError(f"no SIZE of {macro} in {path}")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(y), ) for y in re.findall(r"^ROW \S+ \S+ \d+ (\d+)", text, re.M)]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", block)
        special = "+ SPECIAL" in block or re.search(r"\+ USE (POWER|GROUND)", block)
        pins.setdefault(name, []).append((layer.group(1) if layer else None,
                                          int(place.group(1)) / units if place else None,
                                          int(place.group(2)) / units if place else None,
                                          bool(special)))
    special_layers = {}
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")] if "\nSPECIALNETS" in text else ""
    for block in re.split(r"\n\s*- ", section)[1:] if section else []:
        net = block.split()[0]
        special_layers[net] = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", block))
    signal_layers = set()
    if "\nNETS" in text:
        section = text[text.index("\nNETS"):text.index("\nEND NETS")]
        signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", section))
    row_height = 0.27
    strip_top = (max(y for y, in rows) / units + row_height) if rows else None
    return die, strip_top, components, pins, special_layers, signal_layers


def pin_order(path):
    order = []
    for line in open(path):
        if re.match(r"\s*(#|$)", line):
            continue
        order.extend(line.split()[1:])
    return order


def expand(order, pins):
    bits = []
    for port in order:
        found = []
        for name in pins:
            match = re.fullmatch(re.escape(port) + r"(\[(\d+)\])?", name)
            if match:
                found.append((int(match.group(2)) if match.group(2) else -1, name))
        if not found:
            check(False, f"pin order: port {port} is not in the design")
        bits.extend(name for _, name in sorted(found))
    return bits


def main():
    settings_path, lef_path, def_path, order_path, bumps_path = sys.argv[1:6]
    guide_path = sys.argv[6] if len(sys.argv) > 6 else None
    settings = settings_of(settings_path)
    part_width, part_height = lef_size(lef_path, PARTITION)
    die, strip_top, components, pins, special_layers, signal_layers = read_def(def_path)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    limit = float(settings["channel_limit"])

    # Partitions
    parts = {name: value for name, value in components.items() if value[0] == PARTITION}
    expected = [f"u_part_{index}" for index in range(8)]
    check(sorted(parts) == expected, f"eight partitions u_part_0 to u_part_7 ({len(parts)} of {PARTITION})")
    if sorted(parts) != expected:
        return
    allowed = {"R0", "N", "MY", "FN"}
    east = settings.get("east_orientation", "R0")
    for column in range(4):
        for index in (column, column + 4):
            orient = parts[f"u_part_{index}"][3]
            wanted = {"R0", "N"} if column < 2 or east == "R0" else {"MY", "FN"}
            check(orient in allowed and orient in wanted,
                  f"u_part_{index} orientation {orient} (column {column}: {'/'.join(sorted(wanted))})")
    for column in range(4):
        near, far = parts[f"u_part_{column}"], parts[f"u_part_{column + 4}"]
        check(abs(near[1] - far[1]) < 1e-6 and far[2] > near[2],
              f"column {column}: u_part_{column + 4} straight above u_part_{column}")
    for row, first in (("near", 0), ("far", 4)):
        for column in range(3):
            west, east_part = parts[f"u_part_{first + column}"], parts[f"u_part_{first + column + 1}"]
            channel = east_part[1] - (west[1] + part_width)
            check(0 < channel <= limit,
                  f"{row} row, channel between columns {column} and {column + 1}: {channel:.3f} um (at most {limit:g})")
    near_top = max(parts[f"u_part_{index}"][2] for index in range(4)) + part_height
    far_bottom = min(parts[f"u_part_{index}"][2] for index in range(4, 8))
    channel = far_bottom - near_top
    check(0 < channel <= limit, f"channel between the rows: {channel:.3f} um (at most {limit:g})")
    near_bottom = min(parts[f"u_part_{index}"][2] for index in range(4))
    check(near_bottom >= float(settings["strip_height"]) - 1e-6,
          f"near row at y = {near_bottom:.3f} um, above the {settings['strip_height']} um strip")
    inside = all(die[0] <= x and x + part_width <= die[2] and die[1] <= y and y + part_height <= die[3]
                 for _, x, y, _ in parts.values())
    check(inside, "partitions inside the die")

    # Outline
    aspect = die_width / die_height
    check(ASPECT[0] <= aspect <= ASPECT[1],
          f"tile {die_width:.3f} x {die_height:.3f} um, {aspect:.2f}:1 (from {ASPECT[0]} to {ASPECT[1]})")

    # Cells stay in the strip
    outside = [name for name, (master, x, y, _) in components.items()
               if master != PARTITION and (strip_top is None or y >= strip_top)]
    check(strip_top is not None and not outside,
          f"every cell in the strip below y = {strip_top:.2f} um ({len(outside)} outside, first {outside[:3]})")

    # Pins
    order = expand(pin_order(order_path), pins)
    signal = {name for name, shapes in pins.items() if not any(shape[3] for shape in shapes)}
    check(bool(order) and set(order) == signal and len(order) == len(signal),
          f"pin order names every signal port once ({len(order)} named, {len(signal)} ports)")
    placed = [(name, pins[name][0]) for name in order if name in pins]
    south = [name for name, (layer, x, y, _) in placed if y is None or y > 0.1]
    check(not south, f"every signal pin on the south edge ({len(south)} not, first {south[:3]})")
    xs = [shape[1] for _, shape in placed]
    backwards = [placed[index + 1][0] for index in range(len(xs) - 1) if not xs[index + 1] > xs[index]]
    check(not backwards, f"south-edge pins west to east in the file's order ({len(backwards)} out of order, first {backwards[:3]})")

    # Layers
    low, high = LAYERS.index(settings["min_routing_layer"]), LAYERS.index(settings["max_routing_layer"])
    check((settings["min_routing_layer"], settings["max_routing_layer"]) == ("M2", "M7"),
          f"signal routing layers {settings['min_routing_layer']} to {settings['max_routing_layer']} (M2 to M7)")
    pin_layers = {shape[0] for name in signal for shape in pins[name]}
    check(all(layer in LAYERS[low:high + 1] for layer in pin_layers), f"signal pins on {sorted(pin_layers)}")
    supply_only = {layer for layer in ("M8", "M9")}
    check(not (signal_layers & supply_only), "no signal wiring on M8 or M9")
    check(set(special_layers) <= SUPPLIES and all(layers & supply_only for layers in special_layers.values())
          and set(special_layers) == SUPPLIES,
          f"supply wiring of {sorted(special_layers)} reaches M8 and M9")
    if guide_path:
        guide_layers = set()
        for line in open(guide_path):
            fields = line.split()
            if len(fields) == 5:
                guide_layers.add(fields[4])
        above = sorted(layer for layer in guide_layers if LAYERS.index(layer) > high)
        check(not above, f"global routes on {sorted(guide_layers)}, none above {settings['max_routing_layer']}")

    # Bumps
    bumps = [(row["net"], float(row["x_um"]), float(row["y_um"])) for row in csv.DictReader(open(bumps_path))]
    xs = sorted({x for _, x, _ in bumps})
    ys = sorted({y for _, _, y in bumps})
    on_grid = all(abs((value - values[0]) / BUMP_PITCH - round((value - values[0]) / BUMP_PITCH)) < 1e-6
                  for values in (xs, ys) for value in values)
    check(bool(bumps) and on_grid, f"{len(bumps)} bumps on a {BUMP_PITCH:g} um grid")
    strip = [bump for bump in bumps if bump[2] < near_bottom]
    over = [bump for bump in bumps if bump[2] >= near_bottom]
    check(len({y for _, _, y in strip}) == 1 and {net for net, _, _ in strip} == {"VDD", "VSS"}
          and all(a[0] != b[0] for a, b in zip(sorted(strip, key=lambda b: b[1]), sorted(strip, key=lambda b: b[1])[1:])),
          "one row over the strip, VDD and VSS alternating")
    strip_y = strip[0][2] if strip else 0
    check(abs(strip_y - float(settings["strip_height"]) / 2) <= BUMP_PITCH / 10,
          f"strip row at y = {strip_y:g} um, along the strip's middle")
    grid = {(round((x - xs[0]) / BUMP_PITCH), round((y - ys[0]) / BUMP_PITCH)): net for net, x, y in over}
    alternate = all(net in ("VDD_RT", "VSS") and all(
        grid.get((column + dx, row + dy), None) in (None, "VSS" if net == "VDD_RT" else "VDD_RT")
        for dx, dy in ((1, 0), (0, 1))) for (column, row), net in grid.items())
    check(bool(over) and alternate, "VDD_RT and VSS alternating over the partitions")
    inside = all(die[0] <= x <= die[2] and die[1] <= y <= die[3] for _, x, y in bumps)
    check(inside, "bumps over the die")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        check(False, f"could not read the inputs: {error}")
    print(f"{len(failures)} failed" if failures else "all passed")
    sys.exit(1 if failures else 0)

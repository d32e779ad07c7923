#!/usr/bin/env python3
"""Bump map of the tile and the supply feed points under each bump.

Reads the floorplan DEF (die, and the M9 supply straps) and writes the bump map
(net, x, y in um) and the feed points on the M9 straps under every bump, in the form
of the sign-off configuration's power.sources.

    bumps.py FLOORPLAN.def BUMPS.csv SOURCES.toml
"""

import csv
import re
import sys

PITCH = 50.0
PAD = 16.0
STRIP_ROW_Y = 40.0
# points along each strap under a pad
ALONG = (-5.0, 0.0, 5.0)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    net = None
    for line in special.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        wire = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", line)
        if wire and net:
            width, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            straps.setdefault(net, []).append((
                float(x0) / units, min(float(y0), float(y1)) / units,
                max(float(y0), float(y1)) / units, float(width) / units))
    return die, straps


def main():
    def_path, csv_path, toml_path = sys.argv[1:4]
    (_, _, width, height), straps = read_def(def_path)

    # Grid
    # Columns centred on the tile; the strip row at the strip's middle and the rows over
    # the partitions on up from it, each pad wholly inside the die.
    columns = int((width - PAD) // PITCH) + 1
    first_x = (width - (columns - 1) * PITCH) / 2
    bumps = []
    for column in range(columns):
        x = first_x + column * PITCH
        bumps.append(("VDD" if column % 2 == 0 else "VSS", x, STRIP_ROW_Y))
        row = 1
        while STRIP_ROW_Y + row * PITCH + PAD / 2 <= height:
            net = "VDD_RT" if (column + row) % 2 == 1 else "VSS"
            bumps.append((net, x, STRIP_ROW_Y + row * PITCH))
            row += 1

    # Feed points
    # On every strap of the bump's net whose centre line lies under the pad.
    sources = {}
    for net, x, y in bumps:
        points = []
        for strap_x, y_min, y_max, strap_width in straps.get(net, []):
            if abs(strap_x - x) > PAD / 2 - strap_width / 2:
                continue
            for step in ALONG:
                if y_min <= y + step <= y_max:
                    points.append((strap_x, y + step))
        if not points:
            sys.exit(f"bumps.py: no M9 strap of {net} under the bump at ({x:.3f}, {y:.3f})")
        sources.setdefault(net, []).extend(points)

    with open(csv_path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["net", "x_um", "y_um"])
        for net, x, y in bumps:
            writer.writerow([net, f"{x:.3f}", f"{y:.3f}"])
    with open(toml_path, "w") as out:
        out.write("# feed points under the bumps, on M9\n")
        for net in sorted(sources):
            points = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sources[net])
            out.write(f"sources.{net} = [{points}]\n")
    counts = {net: sum(1 for bump in bumps if bump[0] == net) for net in sorted(sources)}
    print("bumps: " + ", ".join(f"{net} {count}" for net, count in counts.items())
          + f", {columns} columns {PITCH:g} um apart")


if __name__ == "__main__":
    main()

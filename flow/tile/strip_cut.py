#!/usr/bin/env python3
"""Wires across the south strip from the global route's guides.

At every gcell edge along the strip, counts the nets whose horizontal guides on M2 to
M7 run across it below the strip's top, and sets the count against the layer's tracks
in the strip's height. Prints the worst cut of each layer and the cut between columns
1 and 2.

    strip_cut.py PLACED.def ROUTE.guide
"""

import bisect
import re
import sys

# horizontal layers and their track pitch in um
PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
PARTITION = "rt_part"


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [int(y) for y in re.findall(r"^ROW \S+ \S+ \d+ (\d+)", text, re.M)]
    row_height = 270 * units / 1000
    strip_top = (max(rows) + row_height) / units
    parts = re.findall(rf"- (u_part_\d) {PARTITION} \+ (?:FIRM|PLACED|FIXED) \( (\d+) (\d+) \)", text)
    columns = sorted({int(x) / units for _, x, _ in parts})
    return units, strip_top, columns


def main():
    units, strip_top, columns = read_def(sys.argv[1])
    spans = {layer: [] for layer in PITCH}
    net = None
    for line in open(sys.argv[2]):
        line = line.strip()
        if line and line not in "()" and " " not in line:
            net = line
            continue
        fields = line.split()
        if len(fields) != 5 or fields[4] not in PITCH:
            continue
        x0, y0, x1, y1 = (int(value) / units for value in fields[:4])
        if y0 >= strip_top or x1 - x0 <= y1 - y0:
            continue
        spans[fields[4]].append((x0, x1, net))

    # the west edge of column 2
    cut_12 = columns[2]
    print(f"strip: 0 to {strip_top:.2f} um; cut between columns 1 and 2 at x = {cut_12:.2f} um")
    print(f"{'layer':<6} {'tracks':>7} {'wires at 1|2':>13} {'share':>6} {'worst wires':>12} {'share':>6} {'at x um':>8}")
    for layer, pitch in PITCH.items():
        tracks = int(strip_top / pitch)
        edges = sorted({x for x0, x1, _ in spans[layer] for x in (x0, x1)})
        if not edges:
            print(f"{layer:<6} {tracks:>7} {'none':>13}")
            continue
        # nets across each gcell edge, by sweeping the spans
        deltas = {}
        for x0, x1, _ in spans[layer]:
            deltas[x0] = deltas.get(x0, 0) + 1
            deltas[x1] = deltas.get(x1, 0) - 1
        running = 0
        best = (0, 0.0)
        positions = sorted(deltas)
        counts = []
        for x in positions:
            running += deltas[x]
            counts.append(running)
            if running > best[0]:
                best = (running, x)
        at_cut = counts[bisect.bisect_right(positions, cut_12) - 1] if positions[0] <= cut_12 else 0
        print(f"{layer:<6} {tracks:>7} {at_cut:>13} {at_cut / tracks:>6.0%} {best[0]:>12} "
              f"{best[0] / tracks:>6.0%} {best[1]:>8.1f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Worst setup slack, TNS and failing count by path group and kind of endpoint.

    endpoints.py ENDPOINTS.rpt   (report_checks -format end)
"""

import re
import sys
from collections import defaultdict


def kind(name):
    if re.match(r"scan_(out|in|en)", name) or re.match(r"u_part_\d/scan_", name) or name.endswith("/SI"):
        return "scan"
    if re.match(r"u_part_\d/", name):
        return "partition pin"
    if "/" not in name:
        return "tile port"
    return "top register"


def main():
    slacks = defaultdict(list)
    group = None
    for line in open(sys.argv[1]):
        heading = re.match(r"\S+/\S+ group (.+)", line)
        if heading:
            group = heading.group(1).strip()
            continue
        row = re.match(r"(\S+) (?:\(\S+\) )?\s*-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)", line)
        if row:
            slacks[(group, kind(row.group(1)))].append((float(row.group(2)), row.group(1)))
    print(f"{'group':<12} {'endpoint':<14} {'count':>6} {'failing':>7} {'WNS ps':>8} {'TNS ps':>10}  worst")
    for (group, endpoint), values in sorted(slacks.items()):
        values.sort()
        failing = [slack for slack, _ in values if slack < 0]
        print(f"{group:<12} {endpoint:<14} {len(values):>6} {len(failing):>7} {values[0][0]:>8.1f} "
              f"{sum(failing):>10.1f}  {values[0][1]}")


if __name__ == "__main__":
    main()

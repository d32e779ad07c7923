#!/usr/bin/env python3
"""Hold the built levels to the targets that the sign-off command does not measure.

    flow/check_targets.py [--part-def DEF] [--tile-def DEF] [--signoff DIR] ...

SLVT share of the cells at each level, the partition's utilization at the floorplan,
the tile's channels and south-edge pin order (read from the floorplan checks' own
output), and the split of the static IR drop between the levels on each rail (read
from the sign-off reports). Exit status 1 on any miss, and on anything missing or
unread.
"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

SLVT_LIMIT_PCT = 35.0
UTILIZATION_PCT = 53.0
UTILIZATION_SLACK_PCT = 1.0
CHANNEL_LIMIT_UM = 12.0
IR_LIMITS_PCT = {"rt_part": 0.5, "rt_tile": 1.9}
IR_TOTAL_PCT = 2.4
RAILS = {"rt_part": ("VDD_RT", "VSS"), "rt_tile": ("VDD", "VDD_RT", "VSS")}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

failures = []


def check(ok, what):
    print(("PASS  " if ok else "FAIL  ") + what)
    if not ok:
        failures.append(what)


def final_first(*paths):
    found = [path for path in paths if path and os.path.exists(path)]
    return found[0] if found else None


# SLVT share
def slvt_share(level, path):
    if not path:
        check(False, f"{level}: no DEF to count SLVT cells in")
        return
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        check(False, f"{level}: no COMPONENTS in {path}")
        return
    counts = {"R": 0, "L": 0, "SL": 0}
    for master in re.findall(r"^\s*- \S+ (\S+)", section[1], re.M):
        flavour = FLAVOUR.search(master)
        if flavour and not PHYSICAL.match(master):
            counts[flavour[1]] += 1
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else None
    check(total > 0 and share <= SLVT_LIMIT_PCT,
          f"{level}: SLVT {counts['SL']} of {total} cells, {share or 0:.1f}% (at most {SLVT_LIMIT_PCT:g}%; "
          f"LVT {counts['L']}, RVT {counts['R']}) in {path}")


# Floorplan checks, whose lines are read here
def run_check(command):
    print("running: " + " ".join(command))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        check(False, f"{command[1]} did not run: {error}")
        return []
    lines = result.stdout.splitlines()
    if not lines:
        check(False, f"{command[1]} printed nothing (exit {result.returncode}): {result.stderr.strip()[-200:]}")
    return lines


def utilization(args):
    lines = run_check([sys.executable, "flow/check_floorplan.py", args.part_settings, args.part_floorplan_def, args.part_placed_def])
    found = [re.search(r"utilization at the floorplan ([\d.]+)%", line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        check(False, "partition utilization: no figure in the floorplan check's output")
        return
    value = float(found[0][1])
    check(abs(value - UTILIZATION_PCT) <= UTILIZATION_SLACK_PCT,
          f"partition utilization at the floorplan {value:.1f}% ({UTILIZATION_PCT:g}% within {UTILIZATION_SLACK_PCT:g} point)")


def channels_and_pins(args):
    lines = run_check([sys.executable, "flow/tile/check_tile.py", args.tile_settings, args.part_lef, args.tile_def,
                       args.pin_order, args.bumps])
    channels = []
    for line in lines:
        match = re.search(r"((?:\w+ row, )?channel between .*?): (-?[\d.]+) um", line)
        if match:
            channels.append((match[1], float(match[2])))
    check(len(channels) == 7, f"tile channels: {len(channels)} read from the tile check (3 a row, 1 between the rows)")
    for where, width in channels:
        check(0 < width <= CHANNEL_LIMIT_UM, f"{where}: {width:.3f} um (at most {CHANNEL_LIMIT_UM:g})")
    pin_lines = [line for line in lines if re.search(r"pin order|south-edge pins|signal pin on the south edge", line)]
    check(len(pin_lines) >= 3, f"pin order: {len(pin_lines)} lines read from the tile check")
    for line in pin_lines:
        check(line.startswith("PASS"), "tile check: " + line[6:])
    others = [line for line in lines if line.startswith("FAIL") and line not in pin_lines and "channel" not in line]
    for line in others:
        print("note  tile check, not a target here: " + line[6:])


# IR drop split
def ir_shares(level, folder):
    """{net: share in %} from the newest report of this level that ran the ir check."""
    reports = sorted(glob.glob(os.path.join(folder, level + "*", "report.json")), key=os.path.getmtime, reverse=True)
    for path in reports:
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            check(False, f"{level}: {path} unread: {error}")
            continue
        ir = report.get("checks", {}).get("ir")
        if not ir:
            continue
        shares = {}
        for item in ir.get("items", []):
            match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
            if not match:
                continue
            value = re.match(r"\s*(-?[\d.]+(?:[eE][-+]?\d+)?) %", item.get("text", ""))
            if not value:
                check(False, f"{level}: IR drop of {match[1]} unread in {path}: {item.get('text')}")
                continue
            shares[match[1]] = float(value[1])
        print(f"read: {level} IR drop from {path} (verdict {report.get('verdict')}, ir {ir.get('status')})")
        return shares
    check(False, f"{level}: no sign-off report with the ir check under {folder}/{level}*")
    return None


def ir_split(args):
    shares = {level: ir_shares(level, args.signoff) for level in RAILS}
    for level, rails in RAILS.items():
        if shares[level] is None:
            continue
        for rail in rails:
            value = shares[level].get(rail)
            check(value is not None and value <= IR_LIMITS_PCT[level],
                  f"{level} share of the drop on {rail}: "
                  + (f"{value:.3f}%" if value is not None else "missing") + f" (at most {IR_LIMITS_PCT[level]:g}%)")
    if None in shares.values():
        check(False, "IR drop per rail: not summed, a level's report is missing")
        return
    for rail in RAILS["rt_tile"]:
        parts = [shares[level].get(rail) for level in RAILS if rail in RAILS[level]]
        if None in parts:
            check(False, f"IR drop on {rail}: a level's figure is missing")
            continue
        check(sum(parts) <= IR_TOTAL_PCT,
              f"IR drop on {rail}, both levels: {' + '.join(f'{part:.3f}' for part in parts)} = {sum(parts):.3f}% "
              f"(at most {IR_TOTAL_PCT:g}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--part-def", help="partition DEF for the SLVT count (default: 6_final, else 3_place)")
    parser.add_argument("--tile-def", help="tile DEF (default: 6_final, else 2_place)")
    parser.add_argument("--part-settings", default="flow/part/settings.tcl")
    parser.add_argument("--part-floorplan-def", default="build/part/2_scan.def")
    parser.add_argument("--part-placed-def", default="build/part/3_place.def")
    parser.add_argument("--tile-settings", default="flow/tile/settings.tcl")
    parser.add_argument("--part-lef", default="build/tile/part_views/rt_part.lef")
    parser.add_argument("--pin-order", default="flow/tile/pin_order.txt")
    parser.add_argument("--bumps", default="flow/tile/bumps.csv")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    args = parser.parse_args()
    args.part_def = args.part_def or final_first("build/part/6_final.def", "build/part/3_place.def")
    args.tile_def = args.tile_def or final_first("build/tile/6_final.def", "build/tile/2_place.def")

    try:
        slvt_share("rt_part", args.part_def)
        slvt_share("rt_tile", args.tile_def)
        utilization(args)
        channels_and_pins(args)
        ir_split(args)
    except (OSError, ValueError, KeyError) as error:
        check(False, f"could not read the inputs: {error}")
    print(f"check_targets: {len(failures)} failed" if failures else "check_targets: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

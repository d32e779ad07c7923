#!/usr/bin/env python3
"""Port slacks of the parent harness against the flat timing of the routed tile.

    compare_slack.py CORNER/MODE FLAT.tsv FLAT_NOCRPR.tsv [HARNESS.tsv]

Each port's setup and hold slack in the harness must be within 5 ps, or 2% of the
flat path's data arrival time where that is larger, of the flat slack without
common-path credit, and neither may be negative: both are the parent's view, in which
the tile's budgets count from a clock arrival that the parent's own registers share
no tree with. Exits 1 on a mismatch, a negative slack, a port missing from either
side, a missing file or a line that it cannot read. Without a harness (the modes
that have no timing model) only the flat slacks without common-path credit are
judged, and none may be negative.
"""

import collections
import re
import sys

HEADER = ["port", "direction", "setup_slack_ps", "setup_arrival_ps", "hold_slack_ps", "hold_arrival_ps"]
FLOOR_PS = 5.0
SHARE = 0.02
# Clocks, and the asynchronous inputs and the regulator level, which the tile bounds
# with set_max_delay alone: the parent gets rules for them, not budgets.
UNCOMPARED = {"clk", "hclk", "rst_n", "hresetn", "rt_pwr_good", "rt_pwr_en"}


class Unreadable(Exception):
    pass


def read(path):
    rows = {}
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != HEADER:
            raise Unreadable(f"{path}: header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or fields[1] not in ("input", "output", "inout"):
                raise Unreadable(f"{path}:{number}: {line.strip()}")
            values = []
            for field in fields[2:]:
                if field == "none":
                    values.append(None)
                elif re.fullmatch(r"-?\d+(\.\d+)?", field):
                    values.append(float(field))
                else:
                    raise Unreadable(f"{path}:{number}: {line.strip()}")
            if (values[0] is None) != (values[1] is None) or (values[2] is None) != (values[3] is None):
                raise Unreadable(f"{path}:{number}: a slack without its arrival")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Unreadable(f"{path}: no ports")
    return rows


def interface(port):
    return port.split("[")[0]


def print_negative(corner, negative):
    for miss in negative[:40]:
        print(f"NEGATIVE  {corner}: {miss}")
    if len(negative) > 40:
        print(f"NEGATIVE  {corner}: {len(negative) - 40} more")


def flat_only(corner, plain):
    """Negative slacks of the flat timing without common-path credit"""
    least = collections.OrderedDict()
    negative = []
    checked = 0
    for port in sorted(plain, key=lambda name: (interface(name), name)):
        if interface(port) in UNCOMPARED:
            continue
        for check, index in (("setup", 0), ("hold", 2)):
            slack = plain[port][1][index]
            if slack is None:
                continue
            checked += 1
            key = (interface(port), check)
            if key not in least or slack < least[key][1]:
                least[key] = (port, slack)
            if slack < 0:
                negative.append(f"{port} {check}: {slack:.1f} ps in the flat timing")
    print(f"{corner}: least slack a port group in the parent's view, flat timing without common-path credit (ps)")
    print(f"{'interface':12s} {'check':6s} {'port':16s} {'flat':>8s}")
    for (name, check), (port, slack) in least.items():
        print(f"{name:12s} {check:6s} {port:16s} {slack:8.1f}")
    print_negative(corner, negative)
    if not checked:
        print(f"FAIL  {corner}: no port timed")
        return 1
    print(f"FLAT {'FAIL' if negative else 'PASS'} {corner}: {checked} port checks, {len(negative)} negative")
    return 1 if negative else 0


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__.strip())
        return 1
    corner = sys.argv[1]
    try:
        flat, plain = (read(path) for path in sys.argv[2:4])
        harness = read(sys.argv[4]) if len(sys.argv) == 5 else None
    except (OSError, Unreadable) as error:
        print(f"FAIL  {corner}: cannot read the slacks: {error}")
        return 1
    if harness is None:
        return flat_only(corner, plain)

    failures = []
    if set(flat) != set(plain) or set(flat) != set(harness):
        missing = sorted(set(flat) - set(harness))
        extra = sorted(set(harness) - set(flat))
        failures.append(f"ports differ: {len(missing)} missing from the harness (first {missing[:3]}), "
                        f"{len(extra)} only there (first {extra[:3]})")

    # Port by port, grouped by interface for the table
    worst = collections.OrderedDict()
    credit = collections.defaultdict(float)
    compared = 0
    negative = []
    least = collections.OrderedDict()
    for port in sorted(set(flat) & set(plain) & set(harness), key=lambda name: (interface(name), name)):
        if interface(port) in UNCOMPARED:
            continue
        if flat[port][0] != harness[port][0]:
            failures.append(f"{port}: {flat[port][0]} in the flat timing, {harness[port][0]} in the harness")
            continue
        for check, index in (("setup", 0), ("hold", 2)):
            reference, arrival = plain[port][1][index], plain[port][1][index + 1]
            found = harness[port][1][index]
            if flat[port][1][index] is not None and reference is not None:
                key = (interface(port), check)
                credit[key] = max(credit[key], flat[port][1][index] - reference)
            if reference is None or found is None:
                if reference is not found:
                    failures.append(f"{port} {check}: timed in only one of flat timing and harness "
                                    f"({reference} against {found})")
                continue
            compared += 1
            key = (interface(port), check)
            if key not in least or found < least[key][1]:
                least[key] = (port, found, reference)
            for view, slack in (("harness", found), ("flat", reference)):
                if slack < 0:
                    negative.append(f"{port} {check}: {slack:.1f} ps in the {view} timing")
            difference = found - reference
            tolerance = max(FLOOR_PS, SHARE * abs(arrival))
            key = (interface(port), check)
            if key not in worst or abs(difference) - tolerance > abs(worst[key][1]) - worst[key][2]:
                worst[key] = (port, difference, tolerance, reference, found)
            if abs(difference) > tolerance:
                failures.append(f"{port} {check}: harness {found:.1f} ps against flat {reference:.1f} ps "
                                f"({difference:+.1f}, allowed {tolerance:.1f})")

    print(f"{corner}: worst difference a port group, harness minus flat without common-path credit (ps)")
    print(f"{'interface':12s} {'check':6s} {'port':16s} {'flat':>8s} {'harness':>8s} {'diff':>7s} {'allowed':>8s} {'credit':>7s}")
    for (name, check), (port, difference, tolerance, reference, found) in worst.items():
        print(f"{name:12s} {check:6s} {port:16s} {reference:8.1f} {found:8.1f} {difference:+7.1f} {tolerance:8.1f} "
              f"{credit[(name, check)]:7.1f}")
    print(f"{corner}: least slack a port group in the parent's view (ps)")
    print(f"{'interface':12s} {'check':6s} {'port':16s} {'harness':>8s} {'flat':>8s}")
    for (name, check), (port, found, reference) in least.items():
        print(f"{name:12s} {check:6s} {port:16s} {found:8.1f} {reference:8.1f}")
    print_negative(corner, negative)
    if negative:
        failures.append(f"{len(negative)} negative slacks in the parent's view")
    for failure in failures[:20]:
        print(f"FAIL  {corner}: {failure}")
    if len(failures) > 20:
        print(f"FAIL  {corner}: {len(failures) - 20} more")
    if not compared:
        print(f"FAIL  {corner}: no port compared")
        return 1
    print(f"HARNESS {'FAIL' if failures else 'PASS'} {corner}: {compared} port checks, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

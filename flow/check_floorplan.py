#!/usr/bin/env python3
"""Hold a placed partition and the flow's settings to the floorplan and scan targets.

    flow/check_floorplan.py SETTINGS FLOORPLAN_DEF PLACED_DEF

FLOORPLAN_DEF is the design after the scan swap and before placement, where the core
utilization is judged; PLACED_DEF is judged for everything else. Exit status 1 on any
miss, and on anything that could not be read.
"""

import glob
import os
import re
import sys

SOUTH, WEST, EAST, NORTH = "south", "west", "east", "north"
TAPS = re.compile(r"^(PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)")
LIMIT_TOP_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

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


def lef_macros(paths):
    """{master: (width, height, {pin: direction})}"""
    macros = {}
    for path in paths:
        name, pin, size, pins = None, None, None, {}
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, size, pins = words[1], None, {}
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                pins[pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                macros[name] = (size[0], size[1], pins)
                name = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "special_layers": set()}
    section = None
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"], design["units"] = die, units
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = map(int, row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    for block in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) \d+ ;\n(.*?)^END \1", text, re.M | re.S):
        section, body = block[1], block[2]
        for item in body.split(";\n"):
            item = " ".join(item.split())
            if not item.startswith("-"):
                continue
            if section == "COMPONENTS":
                name, master = item.split()[1:3]
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
                x, y, orient = (int(match[1]) / units, int(match[2]) / units, match[3]) if match else (None, None, None)
                design["components"][name.replace("\\", "")] = (master, x, y, orient)
            elif section == "PINS":
                name = item.split()[1].replace("\\", "")
                net = re.search(r"\+ NET (\S+)", item)
                layer = re.search(r"\+ LAYER (\S+)", item)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
                use = re.search(r"\+ USE (\S+)", item)
                design["pins"][name] = {
                    "net": net[1].replace("\\", "") if net else None,
                    "layer": layer[1] if layer else None,
                    "at": (int(place[1]) / units, int(place[2]) / units) if place else None,
                    "use": use[1] if use else "SIGNAL",
                }
            elif section == "NETS":
                name = item.split()[1].replace("\\", "")
                design["nets"][name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", item)]
            elif section == "SPECIALNETS":
                design["special_layers"] |= set(re.findall(r"\+ (?:ROUTED|FIXED|SHAPE \S+)?\s*(M\d|Pad) ", item))
                design["special_layers"] |= set(re.findall(r"(?:NEW|ROUTED|FIXED) (M\d|Pad) ", item))
            elif section == "BLOCKAGES":
                if "PLACEMENT" in item:
                    for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                        design["blockages"].append([int(value) / units for value in box])
    return design


def core_of(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def box_of(component, macros):
    master, x, y, orient = component
    width, height, _ = macros[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    settings = settings_of(sys.argv[1])
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    macros = lef_macros([os.path.join(platform, "asap7_tech_1x_201209.lef")]
                        + sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
                        + [os.path.join(platform, name + ".lef") for name in settings["sram_masters"].split()])
    floorplan, placed = read_def(sys.argv[2]), read_def(sys.argv[3])
    srams = set(settings["sram_masters"].split())

    # Utilization at the floorplan, scan twins in
    core = core_of(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(macros[c[0]][0] * macros[c[0]][1] for name, c in floorplan["components"].items() if not TAPS.match(name))
    target = float(settings["core_utilization"])
    check(abs(used / core_area - target) <= 0.01,
          f"utilization at the floorplan {100 * used / core_area:.1f}% (target {100 * target:.0f}%, within 1 point)")
    check(not any(c[0].startswith("DFFHQN") for c in floorplan["components"].values()), "every flop is a scan flop before placement")

    # SRAMs: edges, orientation, pin edges toward the logic, inside the core, no overlap
    core = core_of(placed)
    margin = float(settings["sram_spacing"]) + 0.1
    placed_srams = {name: c for name, c in placed["components"].items() if c[0] in srams}
    check(len(placed_srams) == 9, f"{len(placed_srams)} SRAMs placed (9)")
    boxes = {name: box_of(c, macros) for name, c in placed_srams.items()}
    for name, c in sorted(placed_srams.items()):
        box, orient = boxes[name], c[3]
        check(orient in ("N", "FN"), f"{name} orientation {orient} (R0 or MY)")
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        check(inside, f"{name} inside the core")
        edges = [side for side, gap in ((WEST, box[0] - core[0]), (EAST, core[2] - box[2]), (NORTH, core[3] - box[3])) if gap < margin]
        check(bool(edges), f"{name} on the {', '.join(edges) or 'no'} edge (north, east or west)")
        pin_side = WEST if orient == "N" else EAST
        free = box[0] - core[0] if pin_side == WEST else core[2] - box[2]
        facing = [other for other, b in boxes.items() if other != name and b[1] < box[3] and box[1] < b[3]
                  and (0 <= (box[0] - b[2] if pin_side == WEST else b[0] - box[2]) < float(settings["min_channel"]))]
        check(free > margin and not facing, f"{name} pins face the logic ({pin_side} side, {free:.1f} um to the core edge)")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    check(not clashes, f"SRAMs overlap nothing ({len(clashes)} pairs overlap)")

    # Keep-outs: a placement blockage along each pin edge, no logic in it
    strip = float(settings["hold_strip"])
    for name in names:
        box, orient = boxes[name], placed_srams[name][3]
        edge = box[0] if orient == "N" else box[2]
        found = [b for b in placed["blockages"] if b[1] <= box[1] + 1e-6 and b[3] >= box[3] - 1e-6
                 and b[2] - b[0] >= strip - 1e-6 and min(abs(b[0] - edge), abs(b[2] - edge)) < 2.0]
        check(bool(found), f"{name} has a {strip:g} um hold-buffer strip along its pin edge")
    unplaced = [name for name, c in placed["components"].items() if c[1] is None]
    check(not unplaced, f"every instance placed ({len(unplaced)} are not)")
    logic = [(name, box_of(c, macros)) for name, c in placed["components"].items()
             if c[0] not in srams and not TAPS.match(name) and c[1] is not None]
    intruders = [name for name, box in logic for b in placed["blockages"] if overlaps(box, b)]
    check(not intruders, f"no logic cell in a keep-out ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

    # Pins: signals on the south edge on vertical layers, supplies on M6
    die = placed["die"]
    vertical = settings["pin_layers_vertical"].split()
    signals = {name: pin for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    away = [name for name, pin in signals.items() if pin["at"] is None or abs(pin["at"][1] - die[1]) > 0.5]
    check(bool(signals) and not away, f"{len(signals)} signal pins on the south edge ({len(away)} elsewhere{': ' + away[0] if away else ''})")
    wrong = [name for name, pin in signals.items() if pin["layer"] not in vertical]
    check(not wrong, f"signal pins on {', '.join(vertical)} ({len(wrong)} on other layers)")
    supplies = [pin for pin in placed["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    check(all(pin["layer"] == "M6" for pin in supplies) and {pin["net"] for pin in supplies} >= {"VDD_RT", "VSS"},
          f"supply pins of VDD_RT and VSS on M6 ({len(supplies)} pins)")

    # Routing layers
    low, high = settings["min_routing_layer"], settings["max_routing_layer"]
    check(high == LIMIT_TOP_LAYER and LAYER_ORDER.index(low) >= 1,
          f"signal routing {low}-{high} (partition limit {LIMIT_TOP_LAYER})")
    above = sorted(layer for layer in placed["special_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index(LIMIT_TOP_LAYER))
    check(not above, f"power grid within M1-{LIMIT_TOP_LAYER} ({', '.join(above) or 'nothing'} above)")

    # Scan chains: traced from each scan_in through SI and QN to its scan_out
    components, nets = placed["components"], placed["nets"]
    net_of_pin = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of_pin[inst, pin] = net
    flops = {name for name, c in components.items() if c[0].startswith("SDFH")}

    # Scan inputs on a net, also behind the buffers and inverter pairs that repair put in
    def scan_loads(net, depth=0):
        found = []
        for inst, pin in nets.get(net, []):
            if inst in flops and pin == "SI":
                found.append(inst)
            elif inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", components[inst][0]) and depth < 8:
                found += scan_loads(net_of_pin.get((inst, "Y")), depth + 1)
        return found

    def reaches(net, end, depth=0):
        if net == end:
            return True
        return depth < 8 and any(reaches(net_of_pin.get((inst, "Y")), end, depth + 1) for inst, pin in nets.get(net, [])
                                 if inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", components[inst][0]))

    def clock_root(inst, depth=0):
        net = net_of_pin.get((inst, "CLK"))
        while net and depth < 32:
            port = [i for i, p in nets[net] if i == "PIN" and placed["pins"].get(p, {}).get("use") != "POWER"]
            ports = [p for i, p in nets[net] if i == "PIN"]
            if ports:
                return ports[0]
            drivers = [(i, p) for i, p in nets[net] if i != "PIN" and macros[components[i][0]][2].get(p) == "OUTPUT"]
            if not drivers:
                return None
            driver = drivers[0][0]
            pins = macros[components[driver][0]][2]
            net = net_of_pin.get((driver, "CLK" if "CLK" in pins else "A"))
            depth += 1
        return None

    chained, chains = set(), []
    count = int(settings["scan_chains"])
    for chain in range(count):
        start = placed["pins"].get(f"scan_in[{chain}]", {}).get("net")
        end = placed["pins"].get(f"scan_out[{chain}]", {}).get("net")
        members, net, broken = [], start, None
        while net and not (reaches(net, end) and not [f for f in scan_loads(net) if f not in chained]):
            nexts = [f for f in scan_loads(net) if f not in chained]
            if len(nexts) != 1:
                broken = f"{len(nexts)} scan inputs on net {net}"
                break
            flop = nexts[0]
            chained.add(flop)
            members.append(flop)
            net = net_of_pin.get((flop, "QN"))
        if not broken and not (net and reaches(net, end)):
            broken = "does not reach its scan output"
        roots = {clock_root(flop) for flop in members}
        chains.append(len(members))
        check(not broken and members, f"chain {chain}: {len(members)} flops from scan_in[{chain}] to scan_out[{chain}]"
              + (f" ({broken})" if broken else ""))
        check(len(roots) == 1 and None not in roots, f"chain {chain} stays on one clock ({', '.join(sorted(map(str, roots)))})")
    extra = [f"scan_in[{n}]" for n in range(count, count + 8) if f"scan_in[{n}]" in placed["pins"]]
    check(not extra, f"{count} chains, as many as scan inputs")
    left = flops - chained
    check(not left, f"every scan flop is on a chain ({len(left)} are not{': ' + sorted(left)[0] if left else ''})")
    if chains:
        check(max(chains) - min(chains) <= max(chains) // 10 + 1, f"chain lengths {chains} within 10% of each other")

    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

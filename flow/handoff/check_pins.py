#!/usr/bin/env python3
"""Pins of the tile's abstract against the final DEF, the pin order and the bump map.

    check_pins.py TILE.lef FINAL.def PIN_ORDER.txt BUMPS.csv

Exits 1 on any mismatch, on a missing file and on a line that it cannot read.
"""

import csv
import re
import sys

DESIGN = "rt_tile"
SUPPLIES = {"VDD": "POWER", "VDD_RT": "POWER", "VSS": "GROUND"}
METALS = [f"M{index}" for index in range(1, 10)]
# Coordinates agree within one database unit (1 nm).
TOLERANCE = 0.001
# Bump pad edge (bump_size of the tile settings), um
PAD = 16.0

failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)
    return condition


class Unreadable(Exception):
    pass


def read_lef(path):
    """The macro's size and pins ({name: {direction, use, shapes}}) and its OBS layers."""
    macro = None
    size = None
    pins = {}
    obstructions = set()
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        head = words[0]
        where = f"{path}:{number}: {line}"
        if section is None:
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END") and macro is None:
                continue
            if head == "MACRO":
                if macro is not None:
                    raise Unreadable(f"a second macro: {where}")
                macro = words[1]
                section = "macro"
                continue
            if head == "END" and words[1:] == ["LIBRARY"]:
                continue
            raise Unreadable(where)
        if section == "macro":
            if head in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if head == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif head == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
                section = "pin"
                name = words[1]
            elif head == "OBS":
                section = "obs"
            elif head == "END" and words[1:] == [macro]:
                section = "done"
            else:
                raise Unreadable(where)
        elif section == "pin":
            if head == "DIRECTION":
                pin["direction"] = words[1]
            elif head == "USE":
                pin["use"] = words[1]
            elif head in ("SHAPE", "PORT"):
                pass
            elif head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                if layer is None:
                    raise Unreadable(f"a shape before any layer: {where}")
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif head == "END" and len(words) == 1:
                layer = None
            elif head == "END" and words[1:] == [name]:
                section = "macro"
            else:
                raise Unreadable(where)
        elif section == "obs":
            if head == "LAYER":
                obstructions.add(words[1])
            elif head in ("RECT", "POLYGON"):
                pass
            elif head == "END" and len(words) == 1:
                section = "macro"
            else:
                raise Unreadable(where)
        elif section == "done":
            if head == "END" and words[1:] == ["LIBRARY"]:
                continue
            raise Unreadable(where)
    if macro is None or size is None:
        raise Unreadable(f"{path}: no macro with a size")
    return macro, size, pins, obstructions


def read_def(path):
    """The die, the pins as absolute shapes, and the metal layers that the wiring uses."""
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0].replace("\\", "")
        pin = {"direction": None, "use": None, "shapes": []}
        layers = []
        ports = []
        for part in re.split(r"\s\+ ", " " + " ".join(block.split()[1:]).rstrip(" ;")):
            words = part.split()
            if not words:
                continue
            if words[0] in ("NET", "DIRECTION", "USE") and len(words) == 2:
                pin[words[0].lower()] = words[1]
            elif words == ["SPECIAL"]:
                pass
            elif words == ["PORT"]:
                if layers:
                    raise Unreadable(f"{path}: pin {name}: a port without a place")
            elif words[0] == "LAYER" and len(words) == 10:
                layers.append((words[1], [int(words[index]) for index in (3, 4, 7, 8)]))
            elif words[0] in ("FIXED", "PLACED", "COVER") and len(words) == 6 and words[5] == "N":
                x, y = int(words[2]), int(words[3])
                ports.extend((layer, (x + x0, y + y0, x + x1, y + y1)) for layer, (x0, y0, x1, y1) in layers)
                layers = []
            else:
                raise Unreadable(f"{path}: pin {name}: '+ {part}'")
        if layers or not ports:
            raise Unreadable(f"{path}: pin {name}: a shape without a place")
        pin["shapes"] = [(layer, tuple(value / units for value in box)) for layer, box in ports]
        pins[name] = pin
    declared = int(re.search(r"\nPINS (\d+) ;", text).group(1))
    if declared != len(pins):
        raise Unreadable(f"{path}: PINS {declared} but {len(pins)} read")
    used = set(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d)\b", text[text.index("\nSPECIALNETS"):]))
    return design.group(1) if design else None, die, pins, used


def pin_order(path):
    order = []
    for number, line in enumerate(open(path), 1):
        if re.match(r"\s*(#|$)", line):
            continue
        words = line.split()
        if len(words) < 2:
            raise Unreadable(f"{path}:{number}: an interface without ports")
        order.extend(words[1:])
    return order


def expand(order, names):
    bits = []
    for port in order:
        found = []
        for name in names:
            match = re.fullmatch(re.escape(port) + r"(\[(\d+)\])?", name)
            if match:
                found.append((int(match.group(2)) if match.group(2) else -1, name))
        if not found:
            check(False, f"pin order: port {port} is in the design")
        bits.extend(name for _, name in sorted(found))
    return bits


def edge(box, die):
    x0, y0, x1, y1 = box
    sides = []
    if abs(y0 - die[1]) < TOLERANCE:
        sides.append("south")
    if abs(y1 - die[3]) < TOLERANCE:
        sides.append("north")
    if abs(x0 - die[0]) < TOLERANCE:
        sides.append("west")
    if abs(x1 - die[2]) < TOLERANCE:
        sides.append("east")
    return sides[0] if len(sides) == 1 else "none"


def same_box(first, second):
    return all(abs(a - b) < TOLERANCE for a, b in zip(first, second))


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip())
        return 1
    lef_path, def_path, order_path, bumps_path = sys.argv[1:5]
    try:
        macro, size, lef_pins, obstructions = read_lef(lef_path)
        design, die, def_pins, used = read_def(def_path)
        order = pin_order(order_path)
        bumps = [(row["net"], float(row["x_um"]), float(row["y_um"])) for row in csv.DictReader(open(bumps_path))]
    except (OSError, Unreadable, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        return 1

    # Outline
    check(macro == DESIGN and design == DESIGN, f"macro {macro} and DEF design {design} are {DESIGN}")
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(size[0] - width) < TOLERANCE and abs(size[1] - height) < TOLERANCE,
          f"abstract size {size[0]:.3f} x {size[1]:.3f} um equals the die {width:.3f} x {height:.3f} um")

    # Signal pins: names, direction, layer, shape and edge
    lef_signal = [name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")]
    def_signal = [name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")]
    expected = expand(pin_order(order_path), def_signal)
    check(len(expected) == len(set(expected)) == len(def_signal) and set(expected) == set(def_signal),
          f"pin order names every DEF signal pin once ({len(expected)} named, {len(def_signal)} in the DEF)")
    missing = sorted(set(def_signal) - set(lef_signal))
    extra = sorted(set(lef_signal) - set(def_signal))
    check(not missing and not extra,
          f"abstract and DEF have the same {len(def_signal)} signal pins "
          f"({len(missing)} missing, first {missing[:3]}; {len(extra)} extra, first {extra[:3]})")
    wrong = []
    for name in sorted(set(lef_signal) & set(def_signal)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            wrong.append(f"{name}: direction {lef_pin['direction']} against {def_pin['direction']}")
        elif len(lef_pin["shapes"]) != 1 or len(def_pin["shapes"]) != 1:
            wrong.append(f"{name}: {len(lef_pin['shapes'])} shapes in the abstract, {len(def_pin['shapes'])} in the DEF")
        elif lef_pin["shapes"][0][0] != def_pin["shapes"][0][0]:
            wrong.append(f"{name}: layer {lef_pin['shapes'][0][0]} against {def_pin['shapes'][0][0]}")
        elif not same_box(lef_pin["shapes"][0][1], def_pin["shapes"][0][1]):
            wrong.append(f"{name}: shape {lef_pin['shapes'][0][1]} against {def_pin['shapes'][0][1]}")
    check(not wrong, f"direction, layer and shape of each signal pin agree ({len(wrong)} differ, first {wrong[:2]})")
    for label, pins in (("abstract", lef_pins), ("DEF", def_pins)):
        box = {name: pins[name]["shapes"][0][1] for name in expected if name in pins and pins[name]["shapes"]}
        off_edge = [name for name, shape in box.items() if edge(shape, die) != "south"]
        check(not off_edge, f"{label}: every signal pin on the south edge ({len(off_edge)} not, first {off_edge[:3]})")
        west_to_east = [name for name in sorted(box, key=lambda name: (box[name][0] + box[name][2]) / 2)]
        listed = [name for name in expected if name in box]
        moved = [name for index, name in enumerate(west_to_east) if name != listed[index]]
        check(len(box) == len(expected) and not moved,
              f"{label}: pins west to east in the recorded order ({len(moved)} out of place, first {moved[:3]})")

    # Supply pins: the abstract's shapes are the DEF's, and every bump lands on one of its net
    for net, use in SUPPLIES.items():
        lef_pin, def_pin = lef_pins.get(net), def_pins.get(net)
        if not check(lef_pin is not None and def_pin is not None, f"supply pin {net} in the abstract and the DEF"):
            continue
        check(lef_pin["use"] == use and lef_pin["direction"] == "INOUT", f"{net}: USE {lef_pin['use']} (wanted {use}), direction INOUT")
        lef_shapes = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in lef_pin["shapes"])
        def_shapes = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in def_pin["shapes"])
        check(len(lef_shapes) == len(def_shapes) and all(
            a[0] == b[0] and same_box(a[1], b[1]) for a, b in zip(lef_shapes, def_shapes)),
            f"{net}: the abstract's {len(lef_shapes)} shapes are the DEF's {len(def_shapes)}")
        landed = [bump for bump in bumps if bump[0] == net]
        astray = [(x, y) for _, x, y in landed if not any(
            box[0] < x + PAD / 2 and x - PAD / 2 < box[2] and box[1] < y + PAD / 2 and y - PAD / 2 < box[3]
            for layer, box in lef_pin["shapes"] if layer == "M9")]
        check(landed and not astray,
              f"{net}: {len(landed)} bumps, each pad over an M9 shape of the pin ({len(astray)} not, first {astray[:2]})")
    others = sorted(set(bump[0] for bump in bumps) - set(SUPPLIES))
    check(not others, f"bump map holds only {sorted(SUPPLIES)} ({others} besides)")

    # Obstructions on every metal that the tile wires
    wired = sorted(used & set(METALS), key=METALS.index)
    missing = [layer for layer in wired if layer not in obstructions]
    check(wired and not missing, f"obstructions on every wired layer {wired} ({missing} without)")

    print(f"{len(failures)} failed" if failures else "PINS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

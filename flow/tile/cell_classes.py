#!/usr/bin/env python3
"""Cells of a placed or routed top by class, from the names that the flow gives them.

usage: cell_classes.py DEF

Prints one row a class (count and share of the cells, fillers and partitions aside),
then for the repair buffers and hold cells the units whose outputs they carry, found
by following each net back through buffers to the cell or port that drives it. Exits 1
on a DEF without components or nets, or a cell that no rule names.
"""

import re
import sys

# First rule that matches a component wins: (class, master pattern, name pattern)
RULES = [
    ("filler", r"^FILLER", None),
    ("partition", r"^rt_part$", None),
    ("tap", r"^TAPCELL", None),
    ("hold cell", None, r"(^|/)hold\d+$"),
    ("hold cell", r"^HB\d", None),
    ("clock tree", None, r"(^|/)(clkbuf_|clkload|clock_delay|clk_root|clk_part_|clk_top|part_clock_buffer_)"),
    ("port buffer", None, r"(^|/)port_"),
    ("repair buffer", None, r"(^|/)(load_slew|max_length|max_cap|rebuffer|split|wire|fanout|buffer)\d+$"),
    ("clamp", None, r"^gen_part\[\d\]\.u_clamp(_idle)?/_\d+_$"),
    ("tie", r"^TIE(HI|LO)", None),
    ("logic and registers", None, r"."),
]


def components(text, path):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"cell_classes: {path} has no COMPONENTS section")
    found = re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M)
    if not found:
        sys.exit(f"cell_classes: {path} lists no component")
    return [(name.replace("\\", ""), master) for name, master in found]


def classify(name, master):
    for label, master_pattern, name_pattern in RULES:
        if master_pattern and not re.search(master_pattern, master):
            continue
        if name_pattern and not re.search(name_pattern, name):
            continue
        return label
    return None


def nets(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"cell_classes: {path} has no NETS section")
    driver_of = {}
    input_net = {}
    for body in text[start:end].split("\n    - ")[1:]:
        name = body.split(None, 1)[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body.split("+", 1)[0]):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                driver_of.setdefault(name, "port " + pin.replace("\\", ""))
            elif pin in ("Y", "QN", "Q", "GCLK"):
                driver_of[name] = inst
            elif pin == "A":
                input_net[inst] = name
    return driver_of, input_net


def unit(name):
    if name.startswith("port "):
        return "tile input " + re.sub(r"\[\d+\]", "", name[5:])
    name = re.sub(r"\[\d+\]", "[*]", name)
    if re.match(r"^u_part_\d$", name.split("/")[0]):
        return "partition output"
    parts = name.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "top glue logic"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    counts = {}
    label_of = {}
    for name, master in components(text, path):
        label = classify(name, master)
        if label is None:
            sys.exit(f"cell_classes: no class for {name} ({master})")
        counts[label] = counts.get(label, 0) + 1
        label_of[name] = label
    cells = sum(count for label, count in counts.items() if label not in ("filler", "partition"))
    order = [label for label, _, _ in RULES if label not in ("filler", "partition")]
    print(f"{'class':<22}{'cells':>8}{'share':>8}")
    for label in dict.fromkeys(order):
        count = counts.get(label, 0)
        print(f"{label:<22}{count:>8}{100.0 * count / cells:>7.1f}%")
    print(f"{'all, taps in':<22}{cells:>8}")

    # The units that the buffers serve
    driver_of, input_net = nets(text, path)
    buffered = ("repair buffer", "hold cell", "port buffer")
    for wanted in ("repair buffer", "hold cell"):
        served = {}
        for name, label in label_of.items():
            if label != wanted:
                continue
            source = name
            for _ in range(200):
                net = input_net.get(source)
                if net is None or net not in driver_of:
                    source = None
                    break
                source = driver_of[net]
                if source.startswith("port ") or label_of.get(source) not in buffered:
                    break
            key = unit(source) if source else "(no driver found)"
            served[key] = served.get(key, 0) + 1
        print()
        print(f"{wanted}s by the unit that drives the net")
        for key, count in sorted(served.items(), key=lambda item: -item[1])[:12]:
            print(f"  {count:>7}  {key}")


if __name__ == "__main__":
    main()

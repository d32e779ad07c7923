#!/usr/bin/env python3
"""Hold the final tile to its isolation strategy: every partition output reaches its
clamp first, each clamp takes its partition's isolation flop and gives the idle value
while isolated, and each sits on the always-on supply.

    flow/check_isolation.py --netlist TILE.v --def TILE.def --part-lef RT_PART.lef
                            --upf constraints/rt_tile.upf [--cell-lef LEF ...]

Exit status 1 on any miss, and on anything missing or unread.
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "gatelevel"))
import netlist  # noqa: E402

CLAMP_NAME = "gen_part[{index}].u_clamp"
ISOLATION_FLOP = "u_power_seq.isolate_q[{index}]"
TEST_PORTS = ("test_mode",)
FLOP = re.compile(r"^(SDF|DFF)")
MAX_CONE = 64

failures = []


def check(ok, what):
    print(("PASS  " if ok else "FAIL  ") + what)
    if not ok:
        failures.append(what)


# Cell functions
def gate_function(cell):
    """The output function of a simple cell as f(pins), or None."""
    base = cell.split("_ASAP7")[0]
    kind = re.match(r"^(BUF|HB|INV|AND|OR|NAND|NOR)(\d?)x?", base)
    if not kind:
        return None
    name = kind[1]
    if name in ("BUF", "HB"):
        return lambda pins: pins["A"]
    if name == "INV":
        return lambda pins: 1 - pins["A"]
    inputs = "ABCDE"[:int(kind[2] or 2)]
    if name == "AND":
        return lambda pins: int(all(pins[pin] for pin in inputs))
    if name == "OR":
        return lambda pins: int(any(pins[pin] for pin in inputs))
    if name == "NAND":
        return lambda pins: 1 - int(all(pins[pin] for pin in inputs))
    return lambda pins: 1 - int(any(pins[pin] for pin in inputs))


# Power intent
def tcl_commands(path):
    """The UPF's commands as word lists, with braces kept as one word."""
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words, depth, current = [], 0, ""
        for char in line:
            if char == "{":
                depth += 1
                if depth == 1:
                    continue
            elif char == "}":
                depth -= 1
                if depth == 0:
                    words.append(current)
                    current = ""
                    continue
            if char.isspace() and depth == 0:
                if current:
                    words.append(current)
                current = ""
            else:
                current += char
        if current:
            words.append(current)
        yield words


def options(words):
    found, key = {}, None
    for word in words[1:]:
        if word.startswith("-") and not re.match(r"^-\d", word):
            key = word
            found[key] = True
        elif key:
            found[key] = word
            key = None
    return found


def read_upf(path):
    domains, isolation = {}, []
    for words in tcl_commands(path):
        if words[0] == "create_power_domain":
            domains.setdefault(words[1], {})["elements"] = options(words).get("-elements", "").split()
        elif words[0] == "set_domain_supply_net":
            settings = options(words)
            domains.setdefault(words[1], {})["power"] = settings.get("-primary_power_net")
            domains[words[1]]["ground"] = settings.get("-primary_ground_net")
        elif words[0] == "set_isolation":
            settings = options(words)
            isolation.append({
                "name": words[1],
                "domain": settings.get("-domain"),
                "applies_to": settings.get("-applies_to"),
                "location": settings.get("-location"),
                "clamp": int(settings.get("-clamp_value", "0")),
                "sense": settings.get("-isolation_sense", "high"),
                "power": settings.get("-isolation_power_net"),
                "ground": settings.get("-isolation_ground_net"),
                "elements": settings.get("-elements", "").split() if "-elements" in settings else None,
                "exclude": settings.get("-exclude_elements", "").split(),
            })
    return domains, isolation


def strategy_for(pin, instance, strategies):
    """The isolation strategies that cover one output pin of a partition instance."""
    found, full = [], f"{instance}/{pin}"
    for strategy in strategies:
        if strategy["applies_to"] not in ("outputs", "both"):
            continue
        if strategy["elements"] is not None:
            if full in strategy["elements"] or instance in strategy["elements"]:
                found.append(strategy)
        elif full not in strategy["exclude"] and instance not in strategy["exclude"]:
            found.append(strategy)
    return found


# Partition abstract and cell views
def output_pins(lef_path):
    text = open(lef_path).read()
    return [name for name, direction in re.findall(r"^\s*PIN\s+(\S+)\s+DIRECTION\s+(\w+)", text, re.M)
            if direction == "OUTPUT"]


def cell_views(lef_paths):
    """{master: (width, height, {supply pin: rail centre y})} in um, from cell LEFs."""
    views = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match[2]
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            rails = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\s*$", body, re.M | re.S):
                if not re.search(r"USE\s+(POWER|GROUND)", pin[2]):
                    continue
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin[2])
                if rect:
                    rails[pin[1]] = (float(rect[2]) + float(rect[4])) / 2
            if size:
                views[match[1]] = (float(size[1]), float(size[2]), rails)
    return views


# Layout
def read_def(path, wanted):
    """Units, placements of the wanted components, supply connection rules and
    followpin rails, and the connections of every net that touches a wanted pin."""
    units, components, rules, rails, nets = 1000, {}, [], defaultdict(list), {}
    section, statement, net = None, "", None
    unescape = lambda name: name.replace("\\", "")
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                name = unescape(words[1])
                if name in wanted["cells"]:
                    placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(words))
                    components[name] = (words[2], placed and (int(placed[2]), int(placed[3]), placed[4]))
            elif section == "SPECIALNETS":
                if line.startswith("    - "):
                    net = line.split()[1]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                        rules.append((unescape(instance), pin, net))
                shape = re.search(r"\s(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+FOLLOWPIN\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)",
                                  line)
                if shape and net:
                    x1, y1 = int(shape[3]), int(shape[4])
                    x2 = x1 if shape[5] == "*" else int(shape[5])
                    y2 = y1 if shape[6] == "*" else int(shape[6])
                    if y1 == y2:
                        rails[net].append((y1, min(x1, x2), max(x1, x2)))
            elif section == "NETS":
                if line.startswith("    - "):
                    statement = line
                elif statement and not statement.startswith("+"):
                    statement += line
                if statement and ("+" in line or ";" in line):
                    head = statement.split("+")[0].split(";")[0]
                    pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    if any(instance in wanted["instances"] for instance, _ in pins):
                        nets[unescape(head.split()[1])] = pins
                    statement = "+"
    return units, components, rules, rails, nets


def supply_net(instance, pin, rules):
    """The supply net of one instance pin under the DEF's connection rules."""
    found = None
    for pattern, rule_pin, net in rules:
        if rule_pin != pin:
            continue
        if pattern == instance:
            return net
        if pattern == "*" or (("*" in pattern) and re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), instance)):
            found = found or net
    return found


# Netlist
class Graph:
    def __init__(self, module, block_outputs):
        self.module = module
        self.block_outputs = block_outputs
        self.alias = {}
        for target, source in module.assigns:
            self.alias[target] = source
        self.loads, self.driver, self.pin_net = defaultdict(list), {}, {}
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                width = len(bits)
                for position, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    bit = self.root(bit)
                    self.pin_net[index, pin_bit] = bit
                    if self.is_output(cell, pin_bit):
                        self.driver[bit] = (index, pin_bit)
                    else:
                        self.loads[bit].append((index, pin_bit))
        self.ports = {bit: kind for name, (kind, _, _) in module.ports.items() for bit in module.bits(name)}
        for target, _ in module.assigns:
            if target in self.ports:
                self.loads[self.root(target)].append(("port", target))

    def root(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def is_output(self, cell, pin):
        if cell in self.block_outputs:
            return pin in self.block_outputs[cell]
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN")

    def port_loads(self, net):
        return [("port", net)] if self.ports.get(net) == "output" else []


def isolate_cone(graph, net, depth=0, seen=None):
    """Cells and sources behind a net, through simple gates, to flop outputs and ports."""
    seen = set() if seen is None else seen
    if net in seen:
        return [], []
    seen.add(net)
    if net in graph.ports:
        return [], [("port", net)]
    if net not in graph.driver or depth > MAX_CONE:
        return [], [("open", net)]
    index, pin = graph.driver[net]
    cell, name, _ = graph.module.instances[index]
    if FLOP.match(cell):
        return [], [("flop", index, pin)]
    function = gate_function(cell)
    if function is None:
        return [index], [("cell", index, pin)]
    cells, sources = [index], []
    for input_pin in [p for p in graph.module.instances[index][2] if not graph.is_output(cell, p)]:
        inner_cells, inner_sources = isolate_cone(graph, graph.pin_net[index, input_pin], depth + 1, seen)
        cells += inner_cells
        sources += inner_sources
    return cells, sources


def evaluate(graph, net, values, memo):
    """Logic value of a net, given the values of the cone's sources."""
    if net in memo:
        return memo[net]
    if net in values:
        return values[net]
    index, pin = graph.driver[net]
    cell, _, pins = graph.module.instances[index]
    inputs = {name: evaluate(graph, graph.pin_net[index, name], values, memo)
              for name in pins if not graph.is_output(cell, name)}
    memo[net] = gate_function(cell)(inputs)
    return memo[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="the tile's final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the tile's final DEF")
    parser.add_argument("--part-lef", required=True, help="the partition's abstract, for its pin directions")
    parser.add_argument("--upf", default="constraints/rt_tile.upf")
    parser.add_argument("--cell-lef", nargs="*", help="standard cell LEFs (default: the platform's)")
    args = parser.parse_args()
    if not args.cell_lef:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        args.cell_lef = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))

    try:
        run(args)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        check(False, f"could not read the inputs: {error!r}")
    print(f"check_isolation: {len(failures)} failed" if failures else "check_isolation: all passed")
    sys.exit(1 if failures else 0)


def run(args):
    for path in [args.netlist, args.def_path, args.part_lef, args.upf] + args.cell_lef:
        if not os.path.isfile(path):
            raise OSError(f"missing input {path}")
    if not args.cell_lef:
        raise OSError("no standard cell LEF")

    # Power intent: the switched domain, its supplies and the strategies on its outputs
    domains, strategies = read_upf(args.upf)
    switched = [name for name, domain in domains.items() if domain.get("elements")]
    if len(switched) != 1:
        raise ValueError(f"{len(switched)} power domains with elements, one expected")
    domain = domains[switched[0]]
    strategies = [strategy for strategy in strategies if strategy["domain"] == switched[0]]
    check(bool(strategies) and all(s["location"] == "parent" and s["sense"] == "high" for s in strategies),
          f"UPF: {len(strategies)} isolation strategies on {switched[0]} ({domain['power']}), all at the parent, "
          "active high")
    always_on = {s["power"] for s in strategies}
    ground = {s["ground"] for s in strategies}
    if len(always_on) != 1 or domain["power"] in always_on:
        raise ValueError(f"isolation supplies {sorted(always_on)} against the domain's {domain['power']}")
    always_on, = always_on
    ground, = ground

    # Netlist
    module = next(iter(netlist.read(args.netlist).values()))
    outputs = output_pins(args.part_lef)
    graph = Graph(module, {cell: set(outputs) for cell, name, _ in module.instances if name in domain["elements"]})
    instances = {name: index for index, (_, name, _) in enumerate(module.instances)}
    print(f"read: {args.netlist} ({len(module.instances)} instances), {len(outputs)} outputs a partition "
          f"({args.part_lef}), {len(domain['elements'])} partitions in {switched[0]}")
    if not outputs:
        raise ValueError(f"{args.part_lef} has no output pin")

    clamps = {}          # clamp instance index: (partition, pin, clamp value)
    cone_cells = set()
    counts = defaultdict(int)
    for partition in domain["elements"]:
        if partition not in instances:
            check(False, f"{partition}: not in the netlist")
            continue
        index = int(re.search(r"(\d+)$", partition)[1])
        part_index = instances[partition]
        prefix = CLAMP_NAME.format(index=index)
        flop_prefix = ISOLATION_FLOP.format(index=index)
        misses = []
        for pin in outputs:
            what = f"{partition}/{pin}"
            covering = strategy_for(pin, partition, strategies)
            if len(covering) != 1:
                misses.append(f"{what}: {len(covering)} isolation strategies cover it, one expected")
                continue
            value = covering[0]["clamp"]
            net = graph.pin_net.get((part_index, pin))
            if net is None:
                misses.append(f"{what}: not connected")
                continue
            loads = [load for load in graph.loads.get(net, []) if load[0] != part_index] + graph.port_loads(net)
            if not loads:
                misses.append(f"{what}: drives nothing")
                continue
            for load in loads:
                if load[0] == "port":
                    misses.append(f"{what}: reaches port {load[1]} without a clamp")
                    continue
                load_index, load_pin = load
                cell, name, pins = module.instances[load_index]
                function = gate_function(cell)
                if not name.startswith(prefix + "/") and not name.startswith(prefix + "_idle/"):
                    misses.append(f"{what}: reaches {cell} {name}/{load_pin} before a clamp")
                    continue
                inputs = [p for p in pins if not graph.is_output(cell, p)]
                if function is None or len(inputs) != 2 or load_index in clamps:
                    misses.append(f"{what}: clamp {name} is a {cell}, not a two-input gate of its own")
                    continue
                isolate_pin, = [p for p in inputs if p != load_pin]
                isolate_net = graph.pin_net[load_index, isolate_pin]
                cells, sources = isolate_cone(graph, isolate_net)
                flops = [s for s in sources if s[0] == "flop"]
                others = [s for s in sources if s[0] != "flop" and not (s[0] == "port" and s[1] in TEST_PORTS)]
                if len(flops) != 1 or others or not module.instances[flops[0][1]][1].startswith(flop_prefix):
                    names = [module.instances[s[1]][1] if s[0] in ("flop", "cell") else s[1] for s in sources]
                    misses.append(f"{what}: clamp {name}/{isolate_pin} is driven from {', '.join(names) or 'nothing'}, "
                                  f"not from {flop_prefix} alone")
                    continue

                # Isolated (flop at 1, test pins low) the clamp must give its strategy's value
                # whatever the partition drives; released it must pass the partition's value.
                _, flop_index, flop_pin = flops[0]
                flop_net = graph.pin_net[flop_index, flop_pin]
                results = {}
                for isolated in (1, 0):
                    flop_value = isolated if flop_pin == "Q" else 1 - isolated
                    values = {flop_net: flop_value}
                    values.update({graph.root(port): 0 for port in TEST_PORTS})
                    isolate_value = evaluate(graph, isolate_net, values, {})
                    results[isolated] = [function({load_pin: data, isolate_pin: isolate_value}) for data in (0, 1)]
                if results[1] != [value, value] or results[0] != [0, 1]:
                    misses.append(f"{what}: clamp {name} gives {results[1]} isolated and {results[0]} released, "
                                  f"not [{value}, {value}] and [0, 1]")
                    continue
                clamps[load_index] = (partition, pin, value)
                cone_cells.update(cells)
                counts[value] += 1
        check(not misses, f"{partition}: {len(outputs)} outputs each reach only their own clamp, which "
              f"{flop_prefix} sets to the idle value" + (f"; {len(misses)} misses, first: {misses[0]}" if misses else ""))
        for miss in misses[:8]:
            print(f"      {miss}")
    print(f"clamps: {len(clamps)} ({counts[0]} to 0, {counts[1]} to 1), {len(cone_cells)} cells on their isolation inputs")

    # Layout: the same connections in the DEF, and every clamp and isolation cell on the
    # always-on rails
    names = {index: module.instances[index][1] for index in list(clamps) + list(cone_cells)}
    wanted = {"cells": set(names.values()), "instances": set(domain["elements"])}
    units, components, rules, rails, nets = read_def(args.def_path, wanted)
    print(f"read: {args.def_path} ({len(components)} of {len(wanted['cells'])} cells found, "
          f"{sum(len(r) for r in rails.values())} followpin rails)")

    net_of = defaultdict(list)
    for name, pins in nets.items():
        for pin in pins:
            net_of[pin].append(name)
    layout_misses = []
    for partition in domain["elements"]:
        if partition not in instances:
            continue
        part_index = instances[partition]
        for pin in outputs:
            net = graph.pin_net.get((part_index, pin))
            expected = {(partition, pin)} | {(module.instances[i][1], p) for i, p in graph.loads.get(net, [])
                                              if i not in ("port", part_index)}
            found = [set(nets[name]) for name in net_of.get((partition, pin), [])]
            if len(found) != 1 or found[0] != expected:
                layout_misses.append(f"{partition}/{pin}: the DEF connects {sorted(found[0]) if found else 'nothing'}")
    check(not layout_misses, "DEF: every partition output net connects the same pins as the netlist"
          + (f"; {len(layout_misses)} differ, first: {layout_misses[0]}" if layout_misses else ""))

    views = cell_views(args.cell_lef)
    supply_misses = []
    for index, name in sorted(names.items(), key=lambda item: item[1]):
        cell = module.instances[index][0]
        if name not in components or not components[name][1]:
            supply_misses.append(f"{name}: not placed in the DEF")
            continue
        master, (x, y, orient) = components[name]
        if master not in views:
            supply_misses.append(f"{name}: no LEF view of {master}")
            continue
        width, height, pin_rails = views[master]
        power = [pin for pin in pin_rails if supply_net(name, pin, rules) == always_on]
        grounds = [pin for pin in pin_rails if supply_net(name, pin, rules) == ground]
        if len(power) != 1 or len(grounds) != 1 or len(pin_rails) != 2:
            supply_misses.append(f"{name} ({master}): supply pins on "
                                 f"{sorted({supply_net(name, pin, rules) for pin in pin_rails})}, not {always_on} and {ground}")
            continue
        centre = pin_rails[power[0]]
        flipped = orient in ("FS", "S")
        rail_y = y + round((height - centre if flipped else centre) * units)
        left, right = x, x + round(width * units)
        if not any(rail == rail_y and start <= left and right <= end for rail, start, end in rails.get(always_on, [])):
            under = [net for net, shapes in rails.items()
                     if any(rail == rail_y and start <= left and right <= end for rail, start, end in shapes)]
            supply_misses.append(f"{name} ({master}, {orient} at {x / units:.3f} {y / units:.3f}): its {power[0]} pin "
                                 f"sits on {', '.join(under) or 'no'} rail, not on {always_on}")
    check(not supply_misses, f"DEF: {len(names)} clamp and isolation cells placed with their supply pins on "
          f"{always_on} and {ground} and their {always_on} pin on a {always_on} rail"
          + (f"; {len(supply_misses)} misses, first: {supply_misses[0]}" if supply_misses else ""))
    for miss in supply_misses[1:8]:
        print(f"      {miss}")


if __name__ == "__main__":
    main()

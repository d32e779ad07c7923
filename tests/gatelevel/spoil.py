#!/usr/bin/env python3
"""Write a copy of a final netlist with one known fault, to show that a check catches it.

    tests/gatelevel/spoil.py NETLIST OUT.v open-link      one scan flop's SI tied low
    tests/gatelevel/spoil.py NETLIST OUT.v enable-low     one scan flop's SE tied low
    tests/gatelevel/spoil.py NETLIST OUT.v unreset PORT   the flop behind PORT holds its own
                                                          state, so reset never reaches it
    tests/gatelevel/spoil.py NETLIST OUT.v test-low PORT  the gate in front of PORT sees
                                                          test_mode held low
"""

import re
import sys

import netlist

DRIVERS = ("Y", "QN", "Q")


def instance_span(text, name):
    """Start and end of one instance statement in the netlist text."""
    escaped = re.escape("\\" + name) + r"\s" if re.search(r"[^\w]", name) else r"\b" + re.escape(name) + r"\s"
    match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\(", text, re.M)
    if not match:
        raise ValueError(f"instance {name} not found")
    return match.start(), text.index(";", match.end())


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\s*\((?:[^()\\]|\\\S+\s)*\)", f".{pin}({net})", text[start:end], count=1)
    if not count:
        raise ValueError(f"{name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def drivers(module):
    """Each net's driving cell, and each assign's source."""
    driver = {}
    for cell, name, pins in module.instances:
        for pin in DRIVERS:
            if pin in pins and len(pins[pin]) == 1:
                driver[pins[pin][0]] = (cell, name, pins)
    source = {target: origin for target, origin in module.assigns}
    return driver, source


def flop_behind(module, port):
    """The flop whose output reaches a port through buffers, inverters and assigns."""
    driver, source = drivers(module)
    net = port
    for _ in range(64):
        net = source.get(net, net)
        if net not in driver:
            break
        cell, name, pins = driver[net]
        if cell.startswith(("SDF", "DFF")):
            return name, pins["QN"][0] if "QN" in pins else pins["Q"][0]
        if not cell.startswith(("BUF", "HB", "INV")):
            raise ValueError(f"{port} is driven through {cell} {name}, not straight from a flop")
        net = pins["A"][0]
    raise ValueError(f"no flop found behind {port}")


def test_input(module, port):
    """The gate in front of a port, its input that test_mode reaches through buffers and
    inverters, and that input's value with test_mode low."""
    driver, source = drivers(module)

    def through_buffers(net):
        inversions = 0
        for _ in range(64):
            net = source.get(net, net)
            if net not in driver or not driver[net][0].startswith(("BUF", "HB", "INV")):
                return net, inversions
            inversions += driver[net][0].startswith("INV")
            net = driver[net][2]["A"][0]
        raise ValueError(f"no end to the buffers in front of {net}")

    net, inversions = through_buffers(port)
    if inversions or net not in driver:
        raise ValueError(f"{port} is not driven through buffers from a gate")
    cell, name, pins = driver[net]
    for pin, nets in pins.items():
        if pin in DRIVERS or len(nets) != 1:
            continue
        origin, inversions = through_buffers(nets[0])
        if origin == "test_mode":
            return name, pin, inversions % 2
    raise ValueError(f"test_mode does not reach the gate {cell} {name} in front of {port}")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target, fault = sys.argv[1:4]
    text = open(source).read()
    module = next(iter(netlist.read(source).values()))
    flops = [name for cell, name, _ in module.instances if cell.startswith("SDF")]
    if fault == "open-link":
        victim = flops[len(flops) // 2]
        text = reconnect(text, victim, "SI", "1'b0")
    elif fault == "enable-low":
        victim = flops[len(flops) // 2]
        text = reconnect(text, victim, "SE", "1'b0")
    elif fault == "unreset" and len(sys.argv) == 5:
        victim, output = flop_behind(module, sys.argv[4])
        text = reconnect(text, victim, "D", output if "[" not in output else "\\" + output + " ")
    elif fault == "test-low" and len(sys.argv) == 5:
        victim, pin, value = test_input(module, sys.argv[4])
        text = reconnect(text, victim, pin, f"1'b{value}")
    else:
        sys.exit(__doc__)
    open(target, "w").write(text)
    print(f"spoil: {fault} on {victim}, written to {target}")


if __name__ == "__main__":
    main()

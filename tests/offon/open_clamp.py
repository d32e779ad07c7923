#!/usr/bin/env python3
"""Write a copy of the tile netlist with one clamp gate held open, for the off/on run.

    tests/offon/open_clamp.py NETLIST OUT.v PARTITION PORT

The clamp gate on output PORT of u_part_PARTITION gets its isolation input tied to the
value that passes the partition's output (1 on an AND gate, 0 on an OR gate).
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "gatelevel"))
import netlist  # noqa: E402
from spoil import reconnect  # noqa: E402


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, target, partition, port = sys.argv[1:]
    text = open(source).read()
    module = next(iter(netlist.read(source).values()))
    instance = f"u_part_{partition}"
    pins = next((pins for _, name, pins in module.instances if name == instance), None)
    if pins is None or port not in pins or len(pins[port]) != 1:
        sys.exit(f"open_clamp: {instance} has no single-bit pin {port}")
    net = pins[port][0]

    prefix = f"gen_part[{partition}].u_clamp/"
    gates = [(cell, name, pins) for cell, name, pins in module.instances
             if name.startswith(prefix) and net in [bit for bits in pins.values() for bit in bits]]
    if len(gates) != 1:
        sys.exit(f"open_clamp: {len(gates)} clamp gates read {instance}/{port}, one expected")
    cell, name, pins = gates[0]
    if cell.startswith("AND"):
        value = "1'b1"
    elif cell.startswith("OR"):
        value = "1'b0"
    else:
        sys.exit(f"open_clamp: clamp gate {name} is a {cell}, not an AND or OR gate")
    others = [pin for pin, bits in pins.items() if pin != "Y" and bits != [net]]
    if len(others) != 1:
        sys.exit(f"open_clamp: {name} has {len(others)} isolation inputs, one expected")
    text = reconnect(text, name, others[0], value)
    open(target, "w").write(text)
    print(f"open_clamp: {cell} {name} on {instance}/{port}, {others[0]} tied to {value}, to {target}")


if __name__ == "__main__":
    main()

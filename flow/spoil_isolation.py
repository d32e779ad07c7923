#!/usr/bin/env python3
"""Write a copy of the final tile with one isolation fault, to show that
flow/check_isolation.py catches it.

    flow/spoil_isolation.py remove NETLIST OUT.v PARTITION PORT
        the clamp gate on u_part_PARTITION/PORT is taken out, and the nets behind it
        are driven straight from the partition output
    flow/spoil_isolation.py flip NETLIST DEF OUT.def PARTITION PORT
        the same clamp gate is flipped in its row (N and FS swapped), so that its
        power pin lands on the ground rail
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "gatelevel"))
import netlist  # noqa: E402
from spoil import instance_span  # noqa: E402


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def clamp_gate(module, partition, port):
    """The one clamp gate that reads u_part_PARTITION/PORT: (cell, name, pins, net)."""
    instance = f"u_part_{partition}"
    pins = next((pins for _, name, pins in module.instances if name == instance), None)
    if pins is None or port not in pins or len(pins[port]) != 1:
        sys.exit(f"spoil_isolation: {instance} has no single-bit pin {port}")
    net = pins[port][0]
    prefix = f"gen_part[{partition}].u_clamp"
    gates = [(cell, name, gate_pins) for cell, name, gate_pins in module.instances
             if name.startswith(prefix) and net in [bit for bits in gate_pins.values() for bit in bits]]
    if len(gates) != 1:
        sys.exit(f"spoil_isolation: {len(gates)} clamp gates read {instance}/{port}, one expected")
    return (*gates[0], net)


def remove(source, target, partition, port):
    text = open(source).read()
    module = next(iter(netlist.read(source).values()))
    cell, name, pins, net = clamp_gate(module, partition, port)
    output = pins["Y"][0]
    start, end = instance_span(text, name)
    text = text[:start] + text[end + 1:]
    at = text.rindex("endmodule")
    text = text[:at] + f" assign {verilog_name(output)} = {verilog_name(net)};\n" + text[at:]
    open(target, "w").write(text)
    print(f"spoil_isolation: {cell} {name} on u_part_{partition}/{port} removed, {output} now driven "
          f"from {net}, written to {target}")


def flip(source, def_path, target, partition, port):
    module = next(iter(netlist.read(source).values()))
    cell, name, _, _ = clamp_gate(module, partition, port)
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    swap = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}
    done = 0
    with open(def_path) as reader, open(target, "w") as writer:
        for line in reader:
            if not done and line.startswith(f"    - {escaped} "):
                line, done = re.subn(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(N|FS|S|FN)\b",
                                     lambda match: match[1] + swap[match[2]], line)
            writer.write(line)
    if not done:
        sys.exit(f"spoil_isolation: {name} is not placed in {def_path}")
    print(f"spoil_isolation: {cell} {name} on u_part_{partition}/{port} flipped in its row, written to {target}")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "remove":
        remove(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "flip":
        flip(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()

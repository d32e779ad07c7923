#!/usr/bin/env python3
"""Write the VDD_RT power model of a partition netlist for the off/on run.

    tests/offon/power_model.py NETLIST OUT.sv

While rt_offon_pkg::supply_down is set, every output of the partition is forced
unknown. When the supply comes back, every SRAM word and read register is made unknown,
and for the first two clock edges every flop's D is forced unknown and every clock
gate's enable high, so that every flop starts unknown.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "gatelevel"))
import netlist  # noqa: E402

SRAM_WORDS = {
    "fakeram7_64x256": ("mem", 64, "rd_out"),
    "fakeram7_128x64": ("mem", 128, "rd_out"),
    "fakeram_256x128": ("mem", 256, "rd_out"),
    "fakeregfile_64x64": ("mem", 64, "rdata_out"),
}


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def reference(module, bit):
    """A netlist bit as a Verilog reference: a bit of a vector, or a scalar net."""
    vector = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    if vector and vector[1] in module.widths:
        return f"{escaped(vector[1])}[{vector[2]}]"
    return escaped(bit)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    try:
        modules = netlist.read(source)
    except (OSError, ValueError) as error:
        sys.exit(f"power_model: {error}")
    if len(modules) != 1:
        sys.exit(f"power_model: {source} holds {len(modules)} modules, one expected")
    module = next(iter(modules.values()))

    # Flops and clock gates, by the pins of the kit's models
    flops, gates, data, enables, states = [], [], set(), set(), set()
    for cell, name, pins in module.instances:
        if cell.startswith(("SDF", "DFF")):
            flops.append(name)
            output = pins.get("QN", pins.get("Q", []))
            states.update(reference(module, bit) for bit in output if not bit.startswith("const:"))
            data.update(reference(module, bit) for bit in pins.get("D", []) if not bit.startswith("const:"))
        elif cell.startswith("ICG"):
            gates.append(name)
            enables.update(reference(module, bit) for bit in pins.get("ENA", []) if not bit.startswith("const:"))
        elif re.match(r"(DHL|DLL|ASYNC)", cell):
            sys.exit(f"power_model: no power model for {cell} {name}")
    if not flops:
        sys.exit(f"power_model: no flop found in {source}")
    data, enables, states = sorted(data), sorted(enables), sorted(states)
    srams = [(cell, name) for cell, name, _ in module.instances if cell in SRAM_WORDS]
    outputs = [name for name, (kind, _, _) in module.ports.items() if kind == "output"]

    lines = [f"// VDD_RT power model of {module.name}, written from {source}", "`timescale 1ns/1ps", ""]
    lines.append(f"module {module.name}_power;")
    lines.append("")
    lines.append("  int unknown;")
    lines.append("")
    lines.append("  initial forever begin")
    lines.append("    @(posedge rt_offon_pkg::supply_down);")
    lines += [f"    force {module.name}.{name} = 'x;" for name in outputs]
    lines.append("")
    lines.append("    @(negedge rt_offon_pkg::supply_down);")
    lines += [f"    release {module.name}.{name};" for name in outputs]
    for cell, name in srams:
        words, depth, read = SRAM_WORDS[cell]
        lines.append(f"    for (int word = 0; word < {depth}; word++) {module.name}.{escaped(name)}.{words}[word] = 'x;")
        lines.append(f"    {module.name}.{escaped(name)}.{read} = 'x;")
    lines += [f"    force {module.name}.{net} = 1'b1;" for net in enables]
    lines += [f"    force {module.name}.{net} = 'x;" for net in data]
    lines.append(f"    repeat (2) @(posedge {module.name}.clk);")
    lines.append("    #0.05;")
    lines.append("    unknown = 0;")
    lines += [f"    unknown += $isunknown({module.name}.{net});" for net in states]
    lines.append(f"    rt_offon_pkg::flops_seen += {len(states)};")
    lines.append("    rt_offon_pkg::flops_unknown += unknown;")
    lines += [f"    release {module.name}.{net};" for net in enables + data]
    lines.append("    rt_offon_pkg::state_losses++;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append(f"bind {module.name} {module.name}_power power ();")

    with open(target, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"power_model: {len(flops)} flops on {len(data)} data nets, {len(gates)} clock gates, "
          f"{len(srams)} SRAMs, {len(outputs)} outputs of {module.name}, to {target}")


if __name__ == "__main__":
    main()

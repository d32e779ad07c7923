#!/usr/bin/env python3
"""The netlist's ports as testbench signals, its instance and the tasks that drive it.

    tests/gatelevel/bench.py NETLIST DUT.svh
"""

import sys

import netlist

CLOCKS = ("clk", "hclk")
RESETS = ("rst_n", "hresetn")
TEST = ("scan_en", "test_mode")
HIGH = ("hready",)
LOW = ("hsel", "hwrite", "htrans", "cache_inv", "nreq_credit")


def is_held_high(name):
    return name in HIGH or name.endswith("_ready")


def is_held_low(name):
    return name in LOW or name.endswith("_valid")


def write_dut(module, path):
    inputs = [name for name, (kind, _, _) in module.ports.items() if kind == "input"]
    outputs = [name for name, (kind, _, _) in module.ports.items() if kind == "output"]
    lines = [f"// {module.name}: signals, instance and drivers, written from its netlist", ""]

    # Signals
    for name, (kind, msb, lsb) in module.ports.items():
        vector = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"{'logic' if kind == 'input' else 'wire '}{vector} {name};")
    for name in CLOCKS + ("rt_pwr_good", "test_mode", "hsel"):
        if name in inputs:
            lines.append(f"`define HAS_{name.upper()}")
    if "rt_pwr_en" in outputs:
        lines.append("`define HAS_RT_PWR_EN")
    lines.append("")

    # Instance
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(f"  .{name}({name})" for name in module.ports))
    lines.append(");")
    lines.append("")

    # Clocks and resets
    lines.append("task automatic set_clocks(input logic value);")
    lines += [f"  {name} = value;" for name in CLOCKS if name in inputs]
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic set_resets(input logic value);")
    lines += [f"  {name} = value;" for name in RESETS if name in inputs]
    lines.append("endtask")
    lines.append("")

    # Control inputs idle, scan held as the mode asks
    data = []
    lines.append("task automatic set_controls(input logic shift);")
    for name in inputs:
        if name in CLOCKS or name in RESETS or name == "rt_pwr_good":
            continue
        if name in TEST:
            lines.append(f"  {name} = shift;")
        elif name == "scan_in":
            lines.append(f"  {name} = '0;")
        elif is_held_high(name):
            lines.append(f"  {name} = '1;")
        elif is_held_low(name):
            lines.append(f"  {name} = '0;")
        else:
            data.append(name)
    lines.append("endtask")
    lines.append("")

    # Data inputs: new random values each call
    lines.append("task automatic set_data();")
    for name in data:
        kind, msb, lsb = module.ports[name]
        width = abs(msb - lsb) + 1 if msb is not None else 1
        words = ", ".join(["$urandom"] * ((width + 31) // 32))
        lines.append(f"  {name} = {{{words}}};")
    lines.append("endtask")
    lines.append("")

    # Control outputs: every single-bit output
    controls = [name for name in outputs if module.ports[name][1] is None]
    lines.append(f"localparam int CONTROLS = {len(controls)};")
    lines.append("function automatic int unknown_controls(input bit report);")
    lines.append("  int count = 0;")
    for name in controls:
        lines.append(f"  if ($isunknown({name})) begin count++; if (report) $display(\"unknown: {name} = %b\", {name}); end")
    lines.append("  return count;")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic string control_names();")
    lines.append(f"  return \"{' '.join(controls)}\";")
    lines.append("endfunction")

    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return controls


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        modules = netlist.read(sys.argv[1])
    except (OSError, ValueError) as error:
        sys.exit(f"bench: {error}")
    if len(modules) != 1:
        sys.exit(f"bench: {sys.argv[1]} holds {len(modules)} modules, one expected")
    controls = write_dut(next(iter(modules.values())), sys.argv[2])
    print(f"bench: {len(controls)} control outputs: {' '.join(controls)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write one Verilog file of ASAP7 cell models for gate-level runs, at run time.

    tests/gatelevel/cell_models.py OUT.v

The platform ships RVT models only: the LVT and SLVT cells get copies under their own
names. Flop outputs get a clock-to-output delay, so that a zero-delay clock tree of
uneven depth cannot race the data between two flops.
"""

import glob
import os
import re
import sys

CLOCK_TO_OUTPUT_NS = "0.02"
FLAVOURS = ("R", "L", "SL")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)
FLOP_OUTPUT = re.compile(r"^(\s*)buf\s*\((QN?), (int_fwire_IQN?)\);", re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(folder, "empty.v")]
    primitives, modules = {}, {}
    for path in sources:
        text = open(path).read()
        for match in BLOCK.finditer(text):
            kind, name, body = match[1], match[2], match[0]
            if kind == "primitive":
                primitives.setdefault(name, body)
            else:
                modules.setdefault(name, body)
    if len(modules) < 200:
        sys.exit(f"cell_models: only {len(modules)} cell models found in {folder}")

    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    delayed = 0
    for name, body in modules.items():
        if re.match(r"^(DFF|SDF|ASYNC_DFF)", name):
            body, count = FLOP_OUTPUT.subn(rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2, \3);", body)
            delayed += count
        base = re.sub(r"_ASAP7_75t_R$", "", name)
        for flavour in FLAVOURS:
            lines.append(body.replace(f"module {name}", f"module {base}_ASAP7_75t_{flavour}", 1))
    if not delayed:
        sys.exit("cell_models: no flop output found to delay")
    with open(sys.argv[1], "w") as stream:
        stream.write("\n\n".join(lines) + "\n")
    print(f"cell_models: {len(modules)} cells in {len(FLAVOURS)} flavours, {delayed} flop outputs delayed, to {sys.argv[1]}")


if __name__ == "__main__":
    main()

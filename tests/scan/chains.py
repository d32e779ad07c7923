#!/usr/bin/env python3
"""Trace the scan chains of a final netlist and write them out for the scan testbench.

    tests/scan/chains.py --netlist TOP.v [--block BLOCK.v ...] [--stitch-log LOG ...]
                         --out DIR

A chain is followed from scan_in[k] through buffers, inverters, the SI and QN pins of
each scan flop and through the chains of hardened blocks below, to a scan output. The
flop counts are held to the stitching reports where they are given. DIR receives
chains.json, chains.svh (the chains as parameters) and dut.svh (the instance).
"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gatelevel"))
import netlist  # noqa: E402
import bench  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CLAMP = re.compile(r"^(AND2|OR2|NAND2|NOR2)x")
STITCHED = re.compile(r"scan_stitch: chain (\d+) on (\S+), (\d+) flops")
MAX_DEPTH = 64


class ChainError(Exception):
    pass


def graph(module):
    """Loads of every net, and the net on every instance pin bit."""
    loads, pin_net = defaultdict(list), {}
    for index, (cell, name, pins) in enumerate(module.instances):
        for pin, bits in pins.items():
            width = len(bits)
            for position, net in enumerate(bits):
                pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                pin_net[index, pin_bit] = net
                loads[net].append((index, pin_bit))
    for target, source in module.assigns:
        loads[source].append(("assign", target))
    return loads, pin_net


def trace_level(module, blocks):
    """Chains of one level: a list of dicts, in scan input order.

    blocks maps a hardened block's cell name to its own chains.
    """
    loads, pin_net = graph(module)
    outputs = set(module.port_bits("output"))
    scan_ins = sorted((int(re.search(r"\[(\d+)\]", bit)[1]), bit) for bit in module.port_bits("input")
                      if bit.startswith("scan_in"))
    if not scan_ins:
        raise ChainError(f"{module.name} has no scan_in port")

    def next_link(net, clamped):
        """The one scan endpoint behind a net, through buffers and inverters.

        A block's scan output may also pass one two-input gate, its isolation clamp,
        which test mode holds open; the simulation shows that it does.
        """
        found, queue, seen = [], [(net, 0, 0, clamped)], set()
        while queue:
            net, parity, depth, clamped = queue.pop()
            if net in seen or net.startswith("const:"):
                continue
            seen.add(net)
            if net in outputs and net.startswith("scan_out"):
                found.append(("port", net, parity))
            for index, pin in loads.get(net, []):
                if index == "assign":
                    queue.append((pin, parity, depth, clamped))
                    continue
                cell, name, _ = module.instances[index]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, parity))
                elif cell in blocks and pin.startswith("scan_in["):
                    found.append(("block", (index, int(pin[8:-1])), parity))
                elif pin == "A" and depth < MAX_DEPTH and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = pin_net.get((index, "Y"))
                    if output:
                        queue.append((output, parity ^ bool(INVERTER.match(cell)), depth + 1, clamped))
                elif pin in ("A", "B") and not clamped and CLAMP.match(cell):
                    output = pin_net.get((index, "Y"))
                    if output:
                        queue.append((output, parity ^ cell.startswith("N"), depth + 1, True))
        return found

    chains, on_chain = [], set()
    for number, port in scan_ins:
        net, length, own, inversions, path, clamped = port, 0, 0, 0, [], True
        while True:
            found = next_link(net, clamped)
            clamped = True
            if len(found) != 1:
                where = path[-1] if path else port
                kinds = ", ".join(f"{kind} {item}" for kind, item, _ in found[:4]) or "nothing"
                raise ChainError(f"chain {number}: {len(found)} scan links after {where} ({kinds})")
            kind, item, parity = found[0]
            inversions += parity
            if kind == "port":
                break
            if kind == "flop":
                cell, name, _ = module.instances[item]
                if item in on_chain:
                    raise ChainError(f"chain {number}: {name} is reached twice")
                on_chain.add(item)
                length, own, inversions = length + 1, own + 1, inversions + 1
                path.append(name)
                net = pin_net.get((item, "QN"))
            else:
                index, bit = item
                cell, name, _ = module.instances[index]
                if (index, bit) in on_chain:
                    raise ChainError(f"chain {number}: {name} scan_in[{bit}] is reached twice")
                on_chain.add((index, bit))
                inner = blocks[cell][bit]
                length += inner["length"]
                inversions += inner["inversions"]
                path.append(f"{name}/chain {bit}")
                net = pin_net.get((index, f"scan_out[{inner['out']}]"))
                clamped = False
            if net is None:
                raise ChainError(f"chain {number}: {path[-1]} has no scan output net")
        out = int(re.search(r"\[(\d+)\]", item)[1])
        chains.append({"chain": number, "out": out, "length": length, "own_flops": own,
                       "inversions": inversions, "first": path[0] if path else None,
                       "last": path[-1] if path else None})

    flops = {index for index, (cell, _, _) in enumerate(module.instances) if SCAN_FLOP.match(cell)}
    left = sorted(module.instances[index][1] for index in flops - on_chain)
    if left:
        raise ChainError(f"{module.name}: {len(left)} scan flops on no chain, first {left[0]}")
    block_chains = {(index, bit) for index, (cell, _, _) in enumerate(module.instances) if cell in blocks
                    for bit in range(len(blocks[cell]))}
    missed = sorted(block_chains - on_chain)
    if missed:
        index, bit = missed[0]
        raise ChainError(f"{module.name}: {len(missed)} block chains on no chain, first {module.instances[index][1]} chain {bit}")
    return chains


def by_chain(chains):
    table = {}
    for chain in chains:
        if chain["chain"] != chain["out"]:
            raise ChainError(f"chain {chain['chain']} leaves at scan_out[{chain['out']}]")
        table[chain["chain"]] = chain
    return [table[number] for number in sorted(table)]


def stitched(paths):
    """{chain: flops} from the stitching reports in the layout logs."""
    found = {}
    for path in paths:
        for line in open(path):
            match = STITCHED.search(line)
            if match:
                found[int(match[1])] = int(match[3])
    if paths and not found:
        raise ChainError(f"no stitching report in {', '.join(paths)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block below")
    parser.add_argument("--stitch-log", action="append", default=[], help="layout log with the stitching report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    try:
        blocks = {}
        for path in args.block:
            for name, module in netlist.read(path).items():
                blocks[name] = {chain["chain"]: chain for chain in by_chain(trace_level(module, {}))}
                print(f"block {name}: {len(blocks[name])} chains, "
                      f"{', '.join(str(chain['length']) for chain in blocks[name].values())} flops")
        modules = netlist.read(args.netlist)
        if len(modules) != 1:
            raise ChainError(f"{args.netlist}: {len(modules)} modules, one expected")
        top = next(iter(modules.values()))
        chains = by_chain(trace_level(top, blocks))
        reported = stitched(args.stitch_log)
    except (ChainError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)

    for chain in chains:
        number = chain["chain"]
        expected = reported.get(number)
        line = (f"chain {number}: {chain['length']} flops ({chain['own_flops']} at this level), "
                f"{chain['inversions']} inversions, scan_in[{number}] to scan_out[{chain['out']}]")
        if args.stitch_log and chain["own_flops"] and expected is None:
            failures.append(f"{line}: not in the stitching report")
        elif expected is not None and expected != chain["own_flops"]:
            failures.append(f"{line}: the stitching report gives {expected}")
        else:
            print(f"PASS  {line}")
    extra = sorted(set(reported) - {chain["chain"] for chain in chains})
    if extra:
        failures.append(f"chains {extra} are in the stitching report but not in the netlist")
    for failure in failures:
        print(f"FAIL  {failure}")

    os.makedirs(args.out, exist_ok=True)
    json.dump({"netlist": args.netlist, "top": top.name, "chains": chains}, open(os.path.join(args.out, "chains.json"), "w"), indent=1)
    with open(os.path.join(args.out, "chains.svh"), "w") as stream:
        count = len(chains)
        stream.write(f"localparam int CHAINS = {count};\n")
        stream.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};\n")
        stream.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(c['inversions'] % 2) for c in chains)}}};\n")
    bench.write_dut(top, os.path.join(args.out, "dut.svh"))
    print(f"{len(chains)} chains, {sum(c['length'] for c in chains)} flops; {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Usage: scripts/scan_chain_plan.py NETLIST.v [--limit FLOPS]
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_")
KIT_CELL = re.compile(r"_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
SCAN_BITS = re.compile(r"\bscan_in\[(\d+)(?::(\d+))?\]")


def fail(message):
    print(f"FAIL scan_chain_plan: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="longest scan chain of a level, planned from its synthesized netlist")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=int, help="flops a chain (default: scan_chain_limit in flow/<level>.tcl)")
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        fail(f"missing netlist {args.netlist}")
    with open(args.netlist) as handle:
        lines = handle.read().splitlines()

    # the level's own flops, and the scan_in bits that its blocks take
    level = None
    width = None
    flops = 0
    blocks = {}
    block = None
    for line in lines:
        if level is None:
            match = re.match(r"^module\s+(\w+)", line)
            if match:
                level = match.group(1)
            continue
        if line.startswith("endmodule"):
            break
        if block is not None:
            blocks[block] += line
            if line.strip() == ");":
                block = None
            continue
        match = re.match(r"^\s*input\s+\[(\d+):(\d+)\]\s+scan_in\s*;", line)
        if match:
            width = abs(int(match.group(1)) - int(match.group(2))) + 1
            continue
        match = INSTANCE.match(line)
        if not match:
            continue
        cell = match.group(1)
        if FLOP.match(cell):
            flops += 1
        elif not KIT_CELL.search(cell):
            block = match.group(2)
            blocks[block] = ""
    if level is None or width is None:
        fail(f"{args.netlist} has no module with a scan_in bus")

    taken = set()
    for text in blocks.values():
        port = re.search(r"\.scan_in\(([^)]*)\)", text)
        if not port:
            continue
        for match in SCAN_BITS.finditer(port.group(1)):
            high = int(match.group(1))
            low = int(match.group(2)) if match.group(2) else high
            taken.update(range(min(low, high), max(low, high) + 1))
    chains = width - len(taken)
    fed = sum(1 for text in blocks.values() if ".scan_in(" in text)

    limit = args.limit
    if limit is None:
        settings = os.path.join(ROOT, "flow", f"{level}.tcl")
        if not os.path.isfile(settings):
            fail(f"no {settings} for the chain limit; give --limit")
        match = re.search(r"^set scan_chain_limit (\d+)", open(settings).read(), flags=re.M)
        if not match:
            fail(f"{settings} sets no scan_chain_limit")
        limit = int(match.group(1))

    print(f"{level}: {width} scan_in ports, {len(taken)} feed {fed} blocks, {chains} left for the level's own chains")
    if chains < 1:
        fail(f"{level}: no scan_in port left for {flops} flops")
    longest = -(-flops // chains)
    figure = f"{level}: {flops:,} flops in {chains} chains, longest {longest} flops planned from synthesis, at most {limit}"
    if longest > limit:
        fail(figure)
    print(f"PASS scan_chain_plan: {figure}")


if __name__ == "__main__":
    main()

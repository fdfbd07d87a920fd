#!/usr/bin/env python3
# Usage: scripts/scan_shift_sim.py --top MODULE [--model FILE ...] [--work DIR] NETLIST.v [NETLIST.v ...]
import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
VT_SUFFIXES = ["L", "R", "SL"]
EXTRA_BITS = 64
PERIOD_NS = 10.0

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_")
INVERTING = re.compile(r"^(INV|CKINV)")


def fail(message):
    print(f"FAIL scan_shift_sim: {message}")
    sys.exit(1)


def run(command, timeout, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result


def liberty_files():
    files = []
    for vt in VT_SUFFIXES:
        name = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[vt]
        for group in ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]:
            files += glob.glob(f"{KIT}/lib/NLDM/asap7sc7p5t_{group}_{name}_TT_nldm_*.lib*")
    files += [f"{KIT}/lib/NLDM/fakeram7_64x256.lib", f"{KIT}/lib/NLDM/fakeregfile_128x64.lib"]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing or len(files) != 17:
        fail(f"kit Liberty files missing: {missing or len(files)}")
    return files


# Flattened netlist reduced to flops, buffers and inverters, as Yosys JSON
def read_netlist(netlists, top, work):
    netlist_json = f"{work}/{top}_scan.json"
    # taps, fillers and decaps have no Liberty cell
    stubs = f"{work}/physical_cells.v"
    with open(stubs, "w") as handle:
        for vt in VT_SUFFIXES:
            handle.write(open(f"{KIT}/verilog/stdcell/empty.v").read().replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
    script = [f"read_liberty -lib {path}" for path in liberty_files()] + [f"read_verilog -lib {stubs}"]
    script += [f"read_verilog {path}" for path in netlists]
    script += [f"hierarchy -check -top {top}", "flatten",
               "select -set keep t:SDF* t:DFF* t:ASYNC_DFF* t:BUF* t:HB* t:INV* t:CKINV* t:$scopeinfo",
               "delete @keep %n t:* %i", "opt_clean", f"write_json {netlist_json}"]
    result = run(["yosys", "-q", "-p", "; ".join(script)], 3600, f"{work}/yosys.log")
    if result.returncode != 0 or not os.path.exists(netlist_json):
        fail(f"Yosys could not read the netlist, see {work}/yosys.log")
    with open(netlist_json) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        fail(f"no module {top} in the netlist")
    return design["modules"][top]


# Follow each chain from scan_in through SI pins to scan_out, counting flops
# and inversions: QN outputs and inverters each invert the shifted bit.
def trace_chains(module):
    ports = module["ports"]
    for name in ["clk", "scan_en", "scan_in", "scan_out"]:
        if name not in ports:
            fail(f"the netlist has no port {name}")
    loads = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((name, pin))
    scan_out_bit = {bit: index for index, bit in enumerate(ports["scan_out"]["bits"])}

    def endpoints(bit, inverted, depth=0):
        found = []
        if bit in scan_out_bit:
            found.append(("out", scan_out_bit[bit], inverted))
        for name, pin in loads.get(bit, []):
            cell = module["cells"][name]
            if SCAN_FLOP.match(cell["type"]) and pin == "SI":
                found.append(("flop", name, inverted))
            elif PASS_CELL.match(cell["type"]) and depth < 64:
                output = cell["connections"]["Y"][0]
                found += endpoints(output, inverted ^ bool(INVERTING.match(cell["type"])), depth + 1)
        return found

    chains = []
    levels = {}
    on_chain = set()
    for index, bit in enumerate(ports["scan_in"]["bits"]):
        length = 0
        inverted = False
        scopes = set()
        while True:
            found = endpoints(bit, inverted)
            if len(found) != 1:
                where = f"scan_in[{index}]" if length == 0 else f"flop {length} ({flop})"
                fail(f"chain {index} {'branches' if found else 'stops'} after {where}: reaches {[item[:2] for item in found]}")
            kind, target, inverted = found[0]
            if kind == "out":
                chains.append((index, target, length, inverted))
                break
            flop = target
            if flop in on_chain:
                fail(f"chain {index} runs through {flop} twice")
            on_chain.add(flop)
            scopes.add(" ".join(module["cells"][flop]["attributes"].get("hdlname", flop).split()[:-1]))
            length += 1
            output = "QN" if "QN" in module["cells"][flop]["connections"] else "Q"
            if output not in module["cells"][flop]["connections"]:
                fail(f"chain {index} stops at {flop}: its output is not connected")
            inverted ^= output == "QN"
            bit = module["cells"][flop]["connections"][output][0]
        if len(scopes) > 1:
            fail(f"chain {index} runs through the flops of {sorted(scopes)}")
        levels[index] = scopes.pop() if scopes else ""

    outputs = [chain[1] for chain in chains]
    if len(set(outputs)) != len(outputs):
        fail(f"two chains end at one scan_out: {outputs}")
    flops = [name for name, cell in module["cells"].items() if FLOP.match(cell["type"])]
    return chains, levels, len(flops) - len(on_chain)


# A chain belongs to the level whose instance holds its flops: the top, or
# a block that flattening named in each flop's hdlname.
def level_lengths(module, top, chains, levels):
    blocks = {cell["attributes"].get("hdlname", name): cell["attributes"].get("module", name)
              for name, cell in module["cells"].items() if cell["type"] == "$scopeinfo"}
    lengths = {}
    for scan_in, _, length, _ in chains:
        scope = levels[scan_in]
        lengths.setdefault(blocks.get(scope, scope) if scope else top, []).append(length)
    return lengths


def chain_limit(level, given):
    if given is not None:
        return given
    settings = f"{ROOT}/flow/{level}.tcl"
    if not os.path.isfile(settings):
        fail(f"no {settings} for the chain limit of {level}; give --chain-limit")
    match = re.search(r"^set scan_chain_limit (\d+)", open(settings).read(), flags=re.M)
    if not match:
        fail(f"{settings} sets no scan_chain_limit")
    return int(match.group(1))


# Kit cell models for every Vt flavor. Flop outputs get 50 ps so that no
# flop sees its neighbor's new value through a zero-delay clock tree.
def cell_models(work):
    sources = sorted(glob.glob(f"{KIT}/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v")) + [f"{KIT}/verilog/stdcell/empty.v"]
    if len(sources) != 6:
        fail(f"kit cell models missing in {KIT}/verilog/stdcell")
    models = []
    for vt in VT_SUFFIXES:
        for source in sources:
            text = open(source).read().replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}")
            text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.05 (\2, ", text, flags=re.M)
            path = f"{work}/{vt}_{os.path.basename(source)}"
            with open(path, "w") as handle:
                handle.write(text)
            models.append(path)
    return models


def bench(module, top, cycles, work):
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    connections = []
    width = {name: len(port["bits"]) for name, port in module["ports"].items()}
    for name, port in module["ports"].items():
        declared = f"[{width[name] - 1}:0] " if width[name] > 1 else ""
        if port["direction"] == "input":
            value = "1'b1" if name in ("scan_en", "rst_n") else "'0"
            lines.append(f"  reg {declared}{name} = {value};")
        else:
            lines.append(f"  wire {declared}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  {top} dut ({', '.join(connections)});",
        f"  reg [{width['scan_in'] - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        f"  always #{PERIOD_NS / 2} clk = ~clk;",
        "  initial begin",
        "    clk = 0;",
        f"    $readmemb(\"{work}/stimulus.mem\", stimulus);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        "      $display(\"OUT %0d %b\", cycle, scan_out);",
        "      scan_in = stimulus[cycle];",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = f"{work}/scan_shift_bench.v"
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=None, help="macro models (default tb/models/*.sv)")
    parser.add_argument("--work", default=f"{ROOT}/build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chain-limit", type=int, help="flops a chain at every level (default: scan_chain_limit in flow/<level>.tcl)")
    args = parser.parse_args()

    for path in args.netlists:
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
    macro_models = args.model if args.model is not None else sorted(glob.glob(f"{ROOT}/tb/models/*.sv"))
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    module = read_netlist([os.path.abspath(path) for path in args.netlists], args.top, work)
    chains, levels, unstitched = trace_chains(module)
    longest = max(chain[2] for chain in chains)
    cycles = longest + EXTRA_BITS + 1
    print(f"{len(chains)} chains, {sum(chain[2] for chain in chains)} flops, lengths {min(chain[2] for chain in chains)} to {longest}")

    too_long = []
    for level, lengths in level_lengths(module, args.top, chains, levels).items():
        limit = chain_limit(level, args.chain_limit)
        print(f"  level {level}: {len(lengths)} chains, longest {max(lengths)} flops, at most {limit}")
        if max(lengths) > limit:
            too_long.append(f"{level} {max(lengths)} > {limit}")

    # Random bits into every chain, one vector per shift cycle
    generator = random.Random(args.seed)
    width = len(module["ports"]["scan_in"]["bits"])
    stimulus = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(f"{work}/stimulus.mem", "w") as handle:
        for vector in stimulus:
            handle.write("".join(str(bit) for bit in reversed(vector)) + "\n")

    image = f"{work}/scan_shift.vvp"
    sources = [bench(module, args.top, cycles, work)] + cell_models(work) + macro_models + [os.path.abspath(path) for path in args.netlists]
    result = run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_bench"] + sources, 7200, f"{work}/iverilog.log")
    if result.returncode != 0:
        fail(f"Icarus cannot compile the netlist, see {work}/iverilog.log")
    result = run(["vvp", "-n", image], 7200, f"{work}/vvp.log")
    if result.returncode != 0:
        fail(f"simulation exited with {result.returncode}, see {work}/vvp.log")

    observed = {}
    width_out = len(module["ports"]["scan_out"]["bits"])
    for line in result.stdout.splitlines():
        if not line.startswith("OUT "):
            continue
        match = re.match(rf"^OUT (\d+) ([01xz]{{{width_out}}})$", line)
        if not match:
            fail(f"unparsed bench line: {line}")
        observed[int(match.group(1))] = match.group(2)[::-1]
    if len(observed) != cycles:
        fail(f"bench printed {len(observed)} of {cycles} cycles, see {work}/vvp.log")

    # The bit shifted in before edge k leaves scan_out after edge k + length - 1.
    failed = []
    for scan_in, scan_out, length, inverted in chains:
        wrong = 0
        for cycle in range(length, cycles):
            expected = str(stimulus[cycle - length][scan_in] ^ int(inverted))
            if observed[cycle][scan_out] != expected:
                wrong += 1
        state = "inverting" if inverted else "non-inverting"
        print(f"  chain scan_in[{scan_in}] -> scan_out[{scan_out}]: {length} flops, {state}, "
              f"{wrong} of {cycles - length} bits wrong")
        if wrong:
            failed.append(scan_in)

    figure = f"{len(chains) - len(failed)} of {len(chains)} chains shift intact, each over at least {cycles - longest} bits"
    if unstitched:
        figure += f", {unstitched} flops on no chain"
    if too_long:
        figure += f", chains too long: {', '.join(too_long)}"
    if failed:
        figure += f"; failing chains {failed}"
    if failed or unstitched or too_long:
        fail(figure)
    print(f"PASS scan_shift_sim: {figure}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"crashed: {error!r}")

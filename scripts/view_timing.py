#!/usr/bin/env python3
"""Compare a level's Liberty view with the routed level at its ports.

Both are timed at one corner under the level's functional SDC, with every
port's budget counted from the clock at the level's pin (the SDC's reference
register dropped, since the view has none): the routed level with its
parasitics in openroad, the view alone in a wrapper in sta. At each port and
check the view may read at most the optimism bound more slack than the level
(model error) and at most the pessimism bound less, and a port timed in one
and not in the other fails.

Usage: scripts/view_timing.py --level tlsrx_slice --corner slow --work DIR
           [--odb final.odb] [--spef SPEF] [--lib VIEW.lib] [--optimism PS] [--pessimism PS]
"""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
REFERENCE = "[at_mean_arrival clk]"


def fail(message):
    print(f"FAIL view_timing: {message}")
    sys.exit(1)


def number(text):
    text = text.strip()
    if text.upper() in ("INF", "INFINITY", "") or abs(float(text)) >= 1e29:
        return math.inf
    return float(text)


def read_slacks(path):
    slacks = {}
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number_}: cannot read '{line}'")
        slacks[fields[0]] = (fields[1], number(fields[2]), number(fields[3]))
    if not slacks:
        fail(f"{path}: no ports")
    return slacks


def session(command, environment, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text()
    if "does not match net size" in text:
        fail(f"{environment['ROLE']} session: the wrapper's ports do not match the view (see {log})")
    if status != 0 or "view_timing: " + environment["ROLE"] + " done" not in text:
        reason = [line for line in text.splitlines() if line.startswith(("FAIL", "Error"))][:1]
        fail(f"{environment['ROLE']} session ended with exit {status}: {reason[0] if reason else 'see ' + str(log)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(TAGS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--spef")
    parser.add_argument("--lib")
    parser.add_argument("--sdc")
    parser.add_argument("--optimism", type=float, default=5.0, help="ps more slack in the view, at most")
    parser.add_argument("--pessimism", type=float, default=20.0, help="ps less slack in the view, at most")
    args = parser.parse_args()

    build = ROOT / "build" / args.level
    odb = Path(args.odb or build / "final.odb")
    spef = Path(args.spef or build / "final.spef")
    lib = Path(args.lib or build / f"{args.level}_{args.corner}.lib")
    sdc = Path(args.sdc or ROOT / "constraints" / f"{args.level}_func.sdc")
    for path in (odb, spef, lib, sdc):
        if not path.is_file():
            fail(f"missing input {path}")
    work = Path(args.work) / f"{args.level}_{args.corner}"
    work.mkdir(parents=True, exist_ok=True)

    # budgets from the clock at the pin, for both sessions
    text = sdc.read_text()
    if text.count(REFERENCE) != 1:
        fail(f"{sdc}: expected one '{REFERENCE}', found {text.count(REFERENCE)}")
    level_sdc = work / "level.sdc"
    level_sdc.write_text(text.replace(REFERENCE, "[list -clock clk]"))
    # pins inside the level do not exist in the wrapper
    view_sdc = work / "view.sdc"
    kept = []
    for line in level_sdc.read_text().splitlines():
        if "get_pins" in line:
            print(f"view_timing: left out of the view's SDC: {line.strip()}")
            continue
        kept.append(line)
    view_sdc.write_text("\n".join(kept) + "\n")

    # A max-delay bound that ignores the clock latency has no counterpart
    # in a view's arcs, so its ports are compared by nobody here.
    excluded = []
    for line in text.splitlines():
        if line.strip().startswith("set_max_delay") and "-ignore_clock_latency" in line:
            for group in re.findall(r"get_ports\s+\{?([^\]}]+)\}?\]", line):
                excluded.extend(group.split())

    common = {"LEVEL": args.level, "CORNER": args.corner, "OUT": str(work), "PORTS": str(work / "ports.txt")}
    session(["openroad", "-exit", "-no_init", "-no_splash", str(ROOT / "scripts/view_timing.tcl")],
            {**common, "ROLE": "level", "ODB": str(odb), "SPEF": str(spef), "SDC": str(level_sdc)}, work / "level.log")
    session(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/view_timing.tcl")],
            {**common, "ROLE": "view", "VIEW_LIB": str(lib), "SDC": str(view_sdc)}, work / "view.log")

    level = read_slacks(work / "level.tsv")
    view = read_slacks(work / "view.tsv")
    if set(level) != set(view):
        fail(f"ports differ: {sorted(set(level) ^ set(view))[:5]}")

    rows = []
    one_sided = []
    for port in sorted(level):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in excluded):
            print(f"view_timing: {port} left out, bounded by set_max_delay -ignore_clock_latency")
            continue
        direction = level[port][0]
        for side, index in (("setup", 1), ("hold", 2)):
            a, b = level[port][index], view[port][index]
            if math.isinf(a) and math.isinf(b):
                continue
            if math.isinf(a) or math.isinf(b):
                one_sided.append(f"{port} {side}: level {a}, view {b}")
                continue
            rows.append((abs(b - a), b - a, port, direction, side, a, b))
    if not rows:
        fail("no port is timed in both")

    tag = TAGS[args.corner]
    with open(work / "compare.tsv", "w") as handle:
        handle.write("port\tdirection\tcheck\tlevel_slack_ps\tview_slack_ps\tview_minus_level_ps\n")
        for _, difference, port, direction, side, a, b in rows:
            handle.write(f"{port}\t{direction}\t{side}\t{a:.2f}\t{b:.2f}\t{difference:.2f}\n")
    for side in ("setup", "hold"):
        for direction in ("input", "output"):
            group = [row for row in rows if row[4] == side and row[3] == direction]
            if not group:
                continue
            low = min(group, key=lambda row: row[1])
            high = max(group, key=lambda row: row[1])
            tightest = min(group, key=lambda row: row[5])
            print(f"view_timing: {args.level} {tag} {side} {direction}s: {len(group)} ports, view minus level "
                  f"from {low[1]:+.2f} ps at {low[2]} to {high[1]:+.2f} ps at {high[2]}; "
                  f"tightest port {tightest[2]} at {tightest[5]:.2f} ps in the level, {tightest[6]:.2f} in the view")
    for entry in one_sided[:10]:
        print(f"  timed on one side only: {entry}")
    optimistic = max(rows, key=lambda row: row[1])
    pessimistic = min(rows, key=lambda row: row[1])
    print(f"view_timing: {args.level} {tag}: over {len(rows)} port checks the view reads from {pessimistic[1]:+.2f} ps "
          f"({pessimistic[2]} {pessimistic[4]}) to {optimistic[1]:+.2f} ps ({optimistic[2]} {optimistic[4]}) against the level, "
          f"bounds -{args.pessimism:.1f} and +{args.optimism:.1f} ps")
    over = sum(1 for row in rows if row[1] > args.optimism)
    under = sum(1 for row in rows if row[1] < -args.pessimism)
    if over or under or one_sided:
        print(f"FAIL view_timing: {args.level} {tag}: " +
              (f"{len(one_sided)} checks timed on one side only; " if one_sided else "") +
              f"{over} port checks read more than {args.optimism:.1f} ps more slack than the level, "
              f"{under} more than {args.pessimism:.1f} ps less")
        return 1
    print(f"PASS view_timing: {args.level} {tag}: the view reads at most {args.optimism:.1f} ps more and "
          f"{args.pessimism:.1f} ps less slack than the routed level at every port")
    return 0


if __name__ == "__main__":
    sys.exit(main())

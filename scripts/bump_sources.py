#!/usr/bin/env python3
"""Print the engine's [power] sources: the supply bumps over the M9 straps.

Each rail has a bump every 50 um in x and y, the VSS grid 25 um off the VDD
grid in both directions. A bump's pad covers 16 um of the M9 strap bus under
it, so each bump is given as points on every strap of the bus, 4 um apart
along the pad. The strap positions follow flow/engine_power.tcl and
flow/tlsrx_engine.tcl.

Usage: scripts/bump_sources.py > the block between the markers in
signoff/tlsrx_engine.toml (scripts/bump_sources.py --check compares).
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "signoff" / "tlsrx_engine.toml"
BEGIN = "# bump sources, written by scripts/bump_sources.py"
END = "# end of bump sources"

# die and grid, in um
DIE_WIDTH = 664.560
DIE_HEIGHT = 331.776
BUMP_PITCH = 50.0
FIRST_STRAP = 3.080      # centre of the first M9 strap (VSS), from pdngen's offset
STRAP_STEP = 5.6
STRAPS = 2
PAD = 16.0
POINT_STEP = 4.0
FIRST_ROW = {"VSS": 12.5, "VDD": 37.5}


def points(net):
    offset = 0.0 if net == "VSS" else BUMP_PITCH / 2
    middle = FIRST_STRAP + offset + (STRAPS - 1) / 2 * STRAP_STEP
    result = []
    column = middle
    while column + STRAP_STEP < DIE_WIDTH:
        row = FIRST_ROW[net]
        while row < DIE_HEIGHT:
            for strap in range(STRAPS):
                x = column + (strap - (STRAPS - 1) / 2) * STRAP_STEP
                along = -PAD / 2
                while along <= PAD / 2 + 1e-9:
                    y = row + along
                    if 0.8 <= y <= DIE_HEIGHT - 0.8:
                        result.append((x, y))
                    along += POINT_STEP
            row += BUMP_PITCH
        column += BUMP_PITCH
    return result


def block():
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points(net)]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(entries), 4):
            tail = "," if start + 4 < len(entries) else ""
            lines.append("  " + ", ".join(entries[start:start + 4]) + tail)
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if the configuration's block differs")
    parser.add_argument("--write", action="store_true", help="replace the block in the configuration")
    args = parser.parse_args()
    text = block()
    if not (args.check or args.write):
        sys.stdout.write(text)
        return
    config = CONFIG.read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(config):
        sys.exit(f"bump_sources: no block between the markers in {CONFIG}")
    if args.check:
        if pattern.search(config).group(0) != text:
            sys.exit(f"bump_sources: the block in {CONFIG} differs from the script's")
        print("bump_sources: the configuration's block is current")
        return
    CONFIG.write_text(pattern.sub(lambda match: text, config, count=1))


if __name__ == "__main__":
    main()

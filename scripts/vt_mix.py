#!/usr/bin/env python3
# Usage: scripts/vt_mix.py NETLIST.v | DATABASE.odb | MASTERS.txt   (MASTERS.txt: "master count" per line)
import collections
import os
import re
import subprocess
import sys
import tempfile

LIMIT_PCT = 25.0
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def fail(message):
    print(f"FAIL vt_mix: {message}")
    sys.exit(1)


def netlist_masters(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*|^\s*`[^\n]*", " ", text, flags=re.M)
    text = re.sub(r"\bendmodule\b", ";", text)
    counts = collections.Counter()
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        match = re.match(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_]\w*)\s*\(", statement, flags=re.S)
        if not match:
            fail(f"{path}: unparsed statement: {' '.join(words)[:120]}")
        counts[match.group(1)] += 1
    return counts


def report_masters(path):
    counts = collections.Counter()
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) == 1 and re.match(r"^\w+$", fields[0]):
            counts[fields[0]] += 1
        elif len(fields) == 2 and re.match(r"^\w+$", fields[0]) and fields[1].isdigit():
            counts[fields[0]] += int(fields[1])
        else:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    return counts


def database_masters(path):
    script = f"""
read_db {{{path}}}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {{ dict incr counts [[$inst getMaster] getName] }}
dict for {{master count}} $counts {{ puts "MASTER $master $count" }}
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", handle.name],
                                capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        fail("openroad not found")
    except subprocess.TimeoutExpired:
        fail("openroad timed out reading the database")
    finally:
        os.unlink(handle.name)
    if result.returncode != 0:
        fail(f"openroad could not read {path}: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")
    counts = collections.Counter()
    for line in result.stdout.splitlines():
        if line.startswith("MASTER "):
            _, master, count = line.split()
            counts[master] += int(count)
    return counts


def main():
    if len(sys.argv) != 2:
        fail("usage: vt_mix.py NETLIST.v | DATABASE.odb | MASTERS.txt")
    path = sys.argv[1]
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    if path.endswith(".odb"):
        counts = database_masters(path)
    elif path.endswith((".v", ".sv")):
        counts = netlist_masters(path)
    else:
        counts = report_masters(path)

    # Logic cells by flavor; taps, fillers and decaps carry no logic, and
    # macros and blocks have no flavor.
    flavors = collections.Counter()
    physical = 0
    other = 0
    for master, count in counts.items():
        match = KIT_CELL.match(master)
        if not match:
            other += count
        elif PHYSICAL.match(master):
            physical += count
        else:
            flavors[FLAVORS[match.group(1)]] += count
    cells = sum(flavors.values())
    if cells == 0:
        fail(f"no kit logic cells found in {path}")

    shares = {name: 100.0 * flavors[name] / cells for name in FLAVORS.values()}
    mix = ", ".join(f"{name} {shares[name]:.1f}%" for name in FLAVORS.values() if flavors[name])
    print(f"{cells} logic cells ({mix}); {physical} tap, filler and decap cells and {other} other instances not counted")
    verdict = "PASS" if shares["SLVT"] <= LIMIT_PCT else "FAIL"
    print(f"{verdict} vt_mix: SLVT {shares['SLVT']:.2f}% of cells (limit {LIMIT_PCT:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"crashed: {error!r}")

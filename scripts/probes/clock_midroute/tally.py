#!/usr/bin/env python3
"""Pieces of the clock-net report by kind (via name or layer wire).

Every line of the report must parse; the counts are checked against the
report's own tally line and its summary line.
"""
import re
import sys
from collections import Counter

if len(sys.argv) != 2:
    sys.exit("usage: tally.py REPORT_DIR/tlsrx_slice.clock_net.rpt")
try:
    lines = open(sys.argv[1]).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL tally: {error}")
if not lines or not lines[0].startswith("clock net report, "):
    sys.exit("FAIL tally: no clock net report header")

piece = re.compile(r"^  \S.*: (via \S+|M\d wire) \(\S+ \S+\) \(\S+ \S+\) outside the cells it connects$")
by_kind = re.compile(r"^  by kind: (.*)$")
summary = re.compile(r"^clock net report: (\d+) exceptions, ")
kinds = Counter()
stated = None
total = None
for line in lines[1:]:
    match = piece.match(line)
    if match:
        kinds[match.group(1)] += 1
        continue
    match = by_kind.match(line)
    if match:
        stated = Counter()
        if match.group(1) != "none":
            for item in match.group(1).split(", "):
                what, _, count = item.rpartition(" ")
                stated[what] = int(count)
        continue
    match = summary.match(line)
    if match:
        total = int(match.group(1))
        continue
    sys.exit(f"FAIL tally: unparsed line: {line}")
if total is None:
    sys.exit("FAIL tally: no judged summary line in the report")
if stated is None:
    sys.exit("FAIL tally: no tally line in the report")
if total != sum(kinds.values()):
    sys.exit(f"FAIL tally: {sum(kinds.values())} pieces listed, summary says {total}")
if stated != kinds:
    sys.exit(f"FAIL tally: listed pieces {dict(kinds)} differ from the tally line {dict(stated)}")
print(f"{total} pieces: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))

#!/usr/bin/env python3
"""Copy a guide file, keeping only the nets listed (one per line).
usage: keep_guides.py GUIDES NETS OUT"""
import sys
guides, nets, out = sys.argv[1:4]
keep = set(line.rstrip("\n") for line in open(nets))
lines = open(guides).read().split("\n")
with open(out, "w") as handle:
    i = 0
    while i < len(lines):
        if not lines[i]:
            i += 1
            continue
        j = lines.index(")", i)
        if lines[i] in keep:
            handle.write("\n".join(lines[i:j + 1]) + "\n")
        i = j + 1

#!/usr/bin/env python3
"""Copy a level's Liberty view with the timing groups of one pin removed, so
that a crossing waiver can be tried on a view that lost a pin's clock arc.

Usage: strip_arc.py VIEW.lib PIN OUT.lib   (PIN as in the view, e.g. egr_keep[1])
"""

import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    sys.exit(f"unbalanced group at {start}")


view, pin, out = sys.argv[1:4]
text = open(view).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"no pin {pin} in {view}")
end = group_end(text, start)
body = text[start:end]
removed = 0
while "timing()" in body:
    first = body.index("timing()")
    body = body[:first] + body[group_end(body, first) + 1:]
    removed += 1
if not removed:
    sys.exit(f"pin {pin} has no timing group in {view}")
open(out, "w").write(text[:start] + body + text[end:])
print(f"{out}: {removed} timing groups of {pin} removed")

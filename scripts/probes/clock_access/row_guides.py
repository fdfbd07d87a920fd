#!/usr/bin/env python3
"""Probe: guides for a detailed-routing gcell grid of one row in y (270 DBU,
from 0) and the global router's 570 DBU in x, for the slice (die size
below). Every guide box is widened to the new grid lines in y and cut into
strips one gcell across its layer's direction. The M1-M4 guides of the
upper clock nets (those in PINS) are dropped; each pin of such a net gets
its cell's row, across the cell's width snapped to the x grid, on M1 to M5,
and a pin whose row box meets no M5 or M6 guide of its net is joined to
the nearest one by an L on M5 and M6. Run by run.sh.
usage: row_guides.py GUIDE_IN PINS GUIDE_OUT [KEEP_NETS]"""
import sys
guide_in, pins_in, guide_out = sys.argv[1:4]
keep = set(l.rstrip("\n") for l in open(sys.argv[4])) if len(sys.argv) > 4 else None
DIE_X, DIE_Y = 209088, 141632
STEP_X, STEP_Y = 570, 270
LAST_X = 365 * STEP_X
LAST_Y = (DIE_Y // STEP_Y) * STEP_Y
LOWER = {"M1", "M2", "M3", "M4"}
VERTICAL = {"M1", "M3", "M5", "M7"}
def snap_lo(v, step): return (v // step) * step
def snap_hi(v, step, last, die):
    s = -(-v // step) * step
    return die if s > last else s
pins = {}
for line in open(pins_in):
    w = line.split()
    pins.setdefault(w[0], []).append(tuple(map(int, w[1:9])))
out = open(guide_out, "w")
lines = open(guide_in).read().split("\n")
i = 0
changed = 0
extended = [0]
while i < len(lines):
    name = lines[i]
    if not name:
        i += 1
        continue
    j = lines.index(")", i)
    if keep is not None and name not in keep:
        i = j + 1
        continue
    boxes = set()
    for b in lines[i + 2:j]:
        x1, y1, x2, y2, layer = b.split()
        x1, y1, x2, y2 = map(int, (x1, y1, x2, y2))
        if name in pins and layer in LOWER:
            changed += 1
            continue
        boxes.add((x1, snap_lo(y1, STEP_Y), x2, snap_hi(y2, STEP_Y, LAST_Y, DIE_Y), layer))
    upper = [b for b in boxes if b[4] in ("M5", "M6")]
    for ox1, oy1, ox2, oy2, px1, py1, px2, py2 in pins.get(name, []):
        bx1, bx2 = snap_lo(ox1, STEP_X), snap_hi(ox2, STEP_X, LAST_X, DIE_X)
        for lower in ("M1", "M2", "M3", "M4", "M5"):
            boxes.add((bx1, oy1, bx2, oy2, lower))
        # An L on M5 and M6 from the pin's column and row to the nearest
        # upper guide, where none crosses the cell's row box.
        if any(b[0] < bx2 and b[2] > bx1 and b[1] < oy2 and b[3] > oy1 for b in upper):
            continue
        if not upper:
            continue
        px = snap_lo((px1 + px2) // 2, STEP_X)
        def distance(b):
            dx = max(b[0] - px, 0, px - b[2] + STEP_X)
            dy = max(b[1] - oy1, 0, oy1 - b[3] + STEP_Y)
            return dx + dy
        t = min(upper, key=distance)
        ty = min(max(oy1, t[1]), t[3] - STEP_Y)
        tx = min(max(px, t[0]), t[2] - STEP_X)
        boxes.add((px, min(oy1, ty), px + STEP_X, max(oy2, ty + STEP_Y), "M5"))
        boxes.add((min(px, tx), ty, max(px, tx) + STEP_X, ty + STEP_Y, "M6"))
        boxes.add((tx, ty, tx + STEP_X, ty + STEP_Y, "M5"))
        extended[0] += 1
    strips = set()
    for x1, y1, x2, y2, layer in boxes:
        if layer in VERTICAL:
            for x in range(x1, x2, STEP_X):
                strips.add((x, y1, DIE_X if x + STEP_X > LAST_X else x + STEP_X, y2, layer))
        else:
            for y in range(y1, y2, STEP_Y):
                strips.add((x1, y, x2, DIE_Y if y + STEP_Y > LAST_Y else y + STEP_Y, layer))
    out.write(name + "\n(\n" + "".join("%d %d %d %d %s\n" % b for b in sorted(strips)) + ")\n")
    i = j + 1
print(f"{changed} lower guides of upper clock nets replaced, {extended[0]} pins joined to the upper guides by an L")

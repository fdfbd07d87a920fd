#!/usr/bin/env python3
"""Markers of a KLayout DRC report by rule, split by whether they touch an in-cell clock shape."""
import sys
import xml.etree.ElementTree as tree
from collections import Counter

if len(sys.argv) != 4:
    sys.exit("usage: drc_markers.py window.lyrdb shapes.txt 'x1 y1 x2 y2'")
report, shapes_file, window = sys.argv[1:]
try:
    root = tree.parse(report).getroot()
    shapes = [tuple(float(value) for value in line.split()) for line in open(shapes_file) if line.strip()]
except (OSError, tree.ParseError, ValueError) as error:
    sys.exit(f"FAIL drc_markers: {error}")
if root.find("items") is None:
    sys.exit("FAIL drc_markers: no items in the report")
if not shapes:
    sys.exit("FAIL drc_markers: no clock shapes in the window")


def boxes(text):
    """Bounding boxes of the marker's geometry, in um."""
    kind, _, body = text.partition(":")
    numbers = [float(value) for value in body.replace("(", " ").replace(")", " ").replace(";", " ").replace(",", " ").replace("/", " ").replace("|", " ").split()]
    points = list(zip(numbers[0::2], numbers[1::2]))
    if not points:
        raise ValueError(f"no points in {text}")
    xs, ys = zip(*points)
    return min(xs), min(ys), max(xs), max(ys)


# markers on the window's edge come from the clip
wx1, wy1, wx2, wy2 = (float(value) for value in window.split())
edge = 0.1
touching, elsewhere = Counter(), Counter()
for item in root.find("items"):
    rule = item.findtext("category").strip("'")
    values = [value.text for value in item.find("values")]
    x1, y1, x2, y2 = boxes(values[0])
    if x1 < wx1 + edge or y1 < wy1 + edge or x2 > wx2 - edge or y2 > wy2 - edge:
        continue
    hit = any(x1 <= sx2 and sx1 <= x2 and y1 <= sy2 and sy1 <= y2 for sx1, sy1, sx2, sy2 in shapes)
    (touching if hit else elsewhere)[rule] += 1
print(f"window {window}: {len(shapes)} in-cell clock shapes")
print("markers touching them: " + (", ".join(f"{rule} {count}" for rule, count in touching.most_common()) or "none"))
print("markers elsewhere: " + (", ".join(f"{rule} {count}" for rule, count in elsewhere.most_common()) or "none"))

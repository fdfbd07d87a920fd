#!/usr/bin/env python3
"""Compare an abstract LEF's openings with the routed layout's reserved tracks.

The reserved tracks are the routing blockages of the level's DEF that run the
die's length along a layer, and those of each hardened block's DEF, placed as
the level's DEF places the block. Every one of them must be open in the
abstract from the metal edge of the track below to that of the track above,
and the abstract must block the rest of the layer. No wire or via of the
level's own nets may reach into such a slot. With --sources, every
supply pin must hold a source point of the sign-off configuration, and every
source point must lie on a pin of its net.

Usage: scripts/abstract_tracks.py --lef LEVEL.lef --def final.def --layer M7 --tech-lef TECH.lef
           [--block NAME=BLOCK.def ...] [--sources signoff/LEVEL.toml] [--every 4]
"""

import argparse
import sys
import tomllib
from pathlib import Path

import numpy

SKIPPED_SECTIONS = {"VIAS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS",
                    "GROUPS", "FILLS", "SLOTS", "STYLES", "SCANCHAINS", "PINPROPERTIES"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "TRACKS", "ROW",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY"}
ORIENTATIONS = {"N", "S", "FN", "FS"}


class CheckError(Exception):
    pass


def statements(lines, path, first):
    """Statements up to ';' from an iterator of (number, line), each as (number, words)."""
    words = []
    start = first
    for number, line in lines:
        if not words:
            start = number
        words.extend(line.split())
        if words and words[0] == "END":
            yield start, words
            words = []
        elif words and words[-1] == ";":
            yield start, words[:-1]
            words = []
    if words:
        raise CheckError(f"{path}:{start}: statement without its ';'")


def point(words, at, path, number):
    if words[at] != "(" or words[at + 3] != ")":
        raise CheckError(f"{path}:{number}: expected a point at '{' '.join(words[at:at + 4])}'")
    return int(words[at + 1]), int(words[at + 2])


def read_via_rule(statement, path, start):
    """Boxes by layer of a via that a DEF generates from a rule."""
    fields = {}
    index = 2
    while index < len(statement):
        if statement[index] != "+":
            raise CheckError(f"{path}:{start}: cannot read via '{' '.join(statement[:4])}'")
        key = statement[index + 1]
        end = index + 2
        while end < len(statement) and statement[end] != "+":
            end += 1
        fields.setdefault(key, []).append(statement[index + 2:end])
        index = end
    boxes = {}
    if "RECT" in fields:
        for value in fields["RECT"]:
            boxes.setdefault(value[0], []).append((int(value[2]), int(value[3]), int(value[6]), int(value[7])))
        return boxes
    if set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}:
        raise CheckError(f"{path}:{start}: via {statement[1]} has parameters that are not handled")
    cut_x, cut_y = map(int, fields["CUTSIZE"][0])
    space_x, space_y = map(int, fields["CUTSPACING"][0])
    rows, columns = map(int, fields["ROWCOL"][0])
    bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"][0])
    bottom, cut, top = fields["LAYERS"][0]
    half_x = (columns * cut_x + (columns - 1) * space_x) // 2
    half_y = (rows * cut_y + (rows - 1) * space_y) // 2
    boxes[bottom] = [(-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)]
    boxes[top] = [(-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)]
    return boxes


def read_tech(path, units):
    """Vias of a technology LEF as boxes by layer, and the routing layers' widths, in DEF units."""
    vias = {}
    widths = {}
    name = None
    layer = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and name is None and len(words) == 2:
                section = words[1]
            elif words[0] == "WIDTH" and section and name is None:
                widths.setdefault(section, round(float(words[1]) * units))
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            if words[0] == "VIA" and len(words) > 1:
                name = words[1]
                vias[name] = {}
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                vias[name].setdefault(layer, []).append(tuple(round(float(value) * units) for value in words[1:5]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return vias, widths


def route_shapes(statement, layers, widths, vias, path, start):
    """Wires, vias and patches of one net's routing on the given layers, as (layer, box)."""
    shapes = []
    in_route = False
    layer = None
    width = 0
    last = None
    index = 0
    count = len(statement)

    def point(at):
        x, y = statement[at + 1], statement[at + 2]
        return (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))

    while index < count:
        word = statement[index]
        if word == "+":
            keyword = statement[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or (in_route and keyword in ("SHAPE", "STYLE", "MASK")):
                if keyword in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                in_route = True
                word = "NEW"
                index += 1
            elif keyword == "RECT":
                if statement[index + 2] in layers:
                    (x1, y1), (x2, y2) = (int(statement[index + 4]), int(statement[index + 5])), (int(statement[index + 8]), int(statement[index + 9]))
                    shapes.append((statement[index + 2], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                in_route = False
                index += 11
                continue
            elif keyword == "POLYGON":
                raise CheckError(f"{path}:{start}: polygons are not handled")
            else:
                in_route = False
                index += 2
                continue
        if not in_route:
            index += 1
            continue
        if word == "NEW":
            layer = statement[index + 1]
            index += 2
            width = widths.get(layer, 0)
            if index < count and statement[index].isdigit():
                width = int(statement[index])
                index += 1
            last = None
        elif word == "(":
            here = point(index)
            if last is not None and layer in layers and width:
                half = width // 2
                shapes.append((layer, (min(last[0], here[0]) - half, min(last[1], here[1]) - half,
                                       max(last[0], here[0]) + half, max(last[1], here[1]) + half)))
            last = here
            index = statement.index(")", index) + 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(statement[index + offset]) for offset in (2, 3, 4, 5))
            if layer in layers:
                shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            index += 7
        elif word == "VIRTUAL":
            last = point(index + 1)
            index += 5
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word == "DO":
            raise CheckError(f"{path}:{start}: via arrays are not handled")
        else:
            # a via at the last point
            if word not in vias:
                raise CheckError(f"{path}:{start}: via {word} is defined neither in the DEF nor in the technology LEF")
            if last is None:
                raise CheckError(f"{path}:{start}: via {word} without a point")
            for via_layer, boxes in vias[word].items():
                if via_layer in layers:
                    shapes.extend((via_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)) for x1, y1, x2, y2 in boxes)
            index += 1
            if index < count and statement[index] in ORIENTATIONS | {"E", "W", "FE", "FW"}:
                index += 1
    return shapes


def read_def(path, blocks, metal_layers=(), widths=None, tech_vias=None):
    """Die, units, tracks by (layer, axis), layer blockages, placed blocks and the metal of the given layers of a DEF."""
    design = {"die": None, "units": None, "tracks": {}, "blockages": [], "instances": [], "metal": []}
    vias = dict(tech_vias or {})
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                break
            if keyword in ("VIAS", "NETS", "SPECIALNETS") and metal_layers:
                for start, statement in statements(lines, path, number + 1):
                    if statement == ["END", keyword]:
                        break
                    if statement[0] != "-":
                        raise CheckError(f"{path}:{start}: cannot read '{' '.join(statement[:6])}'")
                    if keyword == "VIAS":
                        vias[statement[1]] = read_via_rule(statement, path, start)
                    else:
                        for layer, box in route_shapes(statement, metal_layers, widths or {}, vias, path, start):
                            design["metal"].append((layer, statement[1], box))
                continue
            if keyword in SKIPPED_SECTIONS:
                for inner, text in lines:
                    if text.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise CheckError(f"{path}:{number}: section {keyword} has no end")
                continue
            if keyword in ("COMPONENTS", "BLOCKAGES"):
                for start, statement in statements(lines, path, number + 1):
                    if statement == ["END", keyword]:
                        break
                    if statement[0] != "-":
                        raise CheckError(f"{path}:{start}: cannot read '{' '.join(statement[:6])}'")
                    if keyword == "COMPONENTS":
                        if statement[2] not in blocks:
                            continue
                        for index, word in enumerate(statement):
                            if word in ("FIXED", "PLACED", "COVER") and statement[index - 1] == "+":
                                x, y = point(statement, index + 1, path, start)
                                orientation = statement[index + 5]
                                if orientation not in ORIENTATIONS:
                                    raise CheckError(f"{path}:{start}: orientation {orientation} of {statement[1]} is not handled")
                                design["instances"].append((statement[1], statement[2], x, y, orientation))
                                break
                        else:
                            raise CheckError(f"{path}:{start}: block {statement[1]} is not placed")
                    elif statement[1] == "LAYER":
                        if "RECT" not in statement or "POLYGON" in statement:
                            raise CheckError(f"{path}:{start}: cannot read '{' '.join(statement)}'")
                        at = statement.index("RECT")
                        (x1, y1), (x2, y2) = point(statement, at + 1, path, start), point(statement, at + 5, path, start)
                        design["blockages"].append((statement[2], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    elif statement[1] != "PLACEMENT":
                        raise CheckError(f"{path}:{start}: cannot read '{' '.join(statement[:6])}'")
                continue
            if keyword not in HEADER_STATEMENTS:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
            if keyword == "UNITS":
                design["units"] = int(words[3])
            elif keyword == "DIEAREA":
                if len(words) != 10:
                    raise CheckError(f"{path}:{number}: only a rectangular die is handled")
                (x1, y1), (x2, y2) = point(words, 1, path, number), point(words, 5, path, number)
                design["die"] = (x1, y1, x2, y2)
            elif keyword == "TRACKS":
                if len(words) < 10 or words[3] != "DO" or words[5] != "STEP" or "LAYER" not in words:
                    raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
                for layer in words[words.index("LAYER") + 1:-1]:
                    design["tracks"].setdefault((layer, words[1]), (int(words[2]), int(words[4]), int(words[6])))
        else:
            raise CheckError(f"{path}: no END DESIGN")
    if design["die"] is None or design["units"] is None:
        raise CheckError(f"{path}: no DIEAREA or UNITS")
    return design


def reserved_tracks(design, path, layer=None):
    """Reserved tracks of a DEF: blockages that run the die's length, as {layer: (horizontal, [centres], width)}."""
    x1, y1, x2, y2 = design["die"]
    found = {}
    for name, bx1, by1, bx2, by2 in design["blockages"]:
        if layer is not None and name != layer:
            continue
        if bx1 <= x1 and bx2 >= x2 and by2 - by1 < bx2 - bx1:
            found.setdefault(name, (True, [], by2 - by1))[1].append((by1 + by2) // 2)
        elif by1 <= y1 and by2 >= y2 and bx2 - bx1 < by2 - by1:
            found.setdefault(name, (False, [], bx2 - bx1))[1].append((bx1 + bx2) // 2)
    for name, (horizontal, centres, width) in found.items():
        centres.sort()
    if layer is not None and layer not in found:
        raise CheckError(f"{path}: no routing blockage along a {layer} track")
    return found


def rule_tracks(design, layer, horizontal, every, path):
    """Every 'every'th track of the layer's grid, counted from the first."""
    key = (layer, "Y" if horizontal else "X")
    if key not in design["tracks"]:
        raise CheckError(f"{path}: no TRACKS {key[1]} for {layer}")
    start, count, step = design["tracks"][key]
    return [start + index * step for index in range(0, count, every)], step


def read_lef(path, units):
    """Size, pin shapes by net and obstructions of the single macro in an abstract LEF, in DEF units."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": []}
    database = None
    pin = None
    in_port = False
    in_obstruction = False
    layer = None
    allowed = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "CLASS", "FOREIGN", "ORIGIN",
               "SYMMETRY", "DIRECTION", "USE", "SHAPE", "SITE", "PROPERTY", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
               "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "DATABASE":
                database = int(words[2])
            elif keyword == "MACRO":
                if macro["name"] is not None:
                    raise CheckError(f"{path}:{number}: more than one macro")
                macro["name"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif keyword == "PIN":
                pin = words[1]
                macro["pins"].setdefault(pin, [])
            elif keyword == "PORT":
                in_port = True
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if not (in_port or in_obstruction) or len(words) < 6:
                    raise CheckError(f"{path}:{number}: RECT outside a port or obstruction")
                values = [float(value) for value in words[1:5]]
                x1, y1, x2, y2 = [round(value * units) for value in values]
                box = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if in_port:
                    macro["pins"][pin].append(box)
                else:
                    macro["obstructions"].append(box)
            elif keyword == "END":
                if len(words) == 1:
                    in_port = False
                    in_obstruction = False
                elif words[1] == pin:
                    pin = None
            elif keyword not in allowed:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
    if macro["name"] is None or macro["size"] is None or database is None:
        raise CheckError(f"{path}: no macro with a size and units")
    return macro


def place(box, instance, block_size):
    """A box of a block, in the level's coordinates."""
    name, master, x, y, orientation = instance
    width, height = block_size
    x1, y1, x2, y2 = box
    if orientation in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orientation in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    return (x + x1, y + y1, x + x2, y + y2)


def compare_layer(layer, required, macro, die, units, problems):
    """Open where required, blocked elsewhere: the abstract's obstructions and pins on one layer."""
    obstructions = [box[1:] for box in macro["obstructions"] if box[0] == layer]
    pins = [box[1:] for boxes in macro["pins"].values() for box in boxes if box[0] == layer]
    if not obstructions:
        problems.append(f"{layer}: the abstract has no obstruction on the layer")
        return 0
    x_edges = numpy.unique([value for box in required + obstructions + pins + [die] for value in (box[0], box[2])])
    y_edges = numpy.unique([value for box in required + obstructions + pins + [die] for value in (box[1], box[3])])
    x_edges = x_edges[(x_edges >= die[0]) & (x_edges <= die[2])]
    y_edges = y_edges[(y_edges >= die[1]) & (y_edges <= die[3])]

    def mask(boxes):
        grid = numpy.zeros((len(y_edges) - 1, len(x_edges) - 1), dtype=bool)
        for x1, y1, x2, y2 in boxes:
            columns = slice(numpy.searchsorted(x_edges, max(x1, die[0])), numpy.searchsorted(x_edges, min(x2, die[2])))
            rows = slice(numpy.searchsorted(y_edges, max(y1, die[1])), numpy.searchsorted(y_edges, min(y2, die[3])))
            grid[rows, columns] = True
        return grid

    open_needed = mask(required)
    blocked = mask(obstructions)
    pinned = mask(pins)

    def report(grid, text):
        rows, columns = numpy.nonzero(grid)
        for row, column in list(zip(rows, columns))[:8]:
            problems.append(f"{layer}: {text} at ({x_edges[column] / units:.3f} {y_edges[row] / units:.3f}) "
                            f"({x_edges[column + 1] / units:.3f} {y_edges[row + 1] / units:.3f})")
        if len(rows) > 8:
            problems.append(f"{layer}: {text} in {len(rows) - 8} more places")
        return len(rows)

    count = report(open_needed & blocked, "reserved track blocked in the abstract")
    count += report(open_needed & pinned, "pin on a reserved track")
    count += report(~open_needed & ~blocked & ~pinned, "abstract open off the reserved tracks")
    return count


def check_sources(macro, sources_path, units, problems):
    config = tomllib.loads(Path(sources_path).read_text())
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        raise CheckError(f"{sources_path}: no [power] sources")
    for net, points in sources.items():
        pins = macro["pins"].get(net)
        if not pins:
            problems.append(f"{net}: no supply pin in the abstract")
            continue
        used = set()
        missing = 0
        for layer, x, y in points:
            x, y = round(x * units), round(y * units)
            hits = [index for index, box in enumerate(pins) if box[0] == layer and box[1] <= x <= box[3] and box[2] <= y <= box[4]]
            if not hits:
                missing += 1
                if missing <= 5:
                    problems.append(f"{net}: source {layer} ({x / units:.3f} {y / units:.3f}) on no pin")
            used.update(hits)
        unused = [box for index, box in enumerate(pins) if index not in used]
        for box in unused[:5]:
            problems.append(f"{net}: pin {box[0]} ({box[1] / units:.3f} {box[2] / units:.3f}) "
                            f"({box[3] / units:.3f} {box[4] / units:.3f}) holds no source point")
        if len(unused) > 5:
            problems.append(f"{net}: {len(unused) - 5} more pins hold no source point")
        print(f"abstract_tracks: {net}: {len(points)} source points, {len(pins)} pin shapes, "
              f"{missing} points off the pins, {len(unused)} pins without a point")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", required=True, help="the level's reserved layer")
    parser.add_argument("--every", type=int, default=4)
    parser.add_argument("--block", action="append", default=[], help="NAME=routed DEF of a hardened block")
    parser.add_argument("--sources", help="sign-off configuration whose [power] sources the supply pins must hold")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the vias and wire widths of the routed metal")
    args = parser.parse_args()

    problems = []
    blocks = dict(entry.split("=", 1) for entry in args.block)
    block_designs = {name: read_def(path, set()) for name, path in blocks.items()}
    metal_layers = {args.layer}
    for block in block_designs.values():
        metal_layers.update(reserved_tracks(block, "block").keys())
    units = next(iter(block_designs.values()))["units"] if block_designs else 1000
    tech_vias, widths = read_tech(args.tech_lef, units)
    missing = metal_layers - set(widths)
    if missing:
        raise CheckError(f"{args.tech_lef}: no width for {sorted(missing)}")
    design = read_def(args.def_file, set(blocks), metal_layers, widths, tech_vias)
    if design["units"] != units:
        tech_vias, widths = read_tech(args.tech_lef, design["units"])
        design = read_def(args.def_file, set(blocks), metal_layers, widths, tech_vias)
    units = design["units"]
    die = design["die"]
    macro = read_lef(args.lef, units)
    if (macro["size"][0], macro["size"][1]) != (die[2] - die[0], die[3] - die[1]):
        problems.append(f"abstract size {macro['size']} differs from the die {die}")

    # the level's own reserved tracks
    horizontal, centres, width = reserved_tracks(design, args.def_file, args.layer)[args.layer]
    expected, step = rule_tracks(design, args.layer, horizontal, args.every, args.def_file)
    for centre in sorted(set(expected) - set(centres))[:8]:
        problems.append(f"{args.layer}: track at {centre / units:.3f} is one in {args.every} but has no blockage in the layout")
    for centre in sorted(set(centres) - set(expected))[:8]:
        problems.append(f"{args.layer}: blockage at {centre / units:.3f} is not on one track in {args.every}")
    slot = step - width // 2
    required = {args.layer: [(die[0], c - slot, die[2], c + slot) if horizontal else (c - slot, die[1], c + slot, die[3])
                             for c in centres]}
    print(f"abstract_tracks: {macro['name']}: {len(centres)} reserved {args.layer} tracks in the layout, "
          f"{len(expected)} by the rule of one in {args.every}")

    # each hardened block's reserved tracks where the level places it
    for name, path in blocks.items():
        block = block_designs[name]
        block_units = block["units"]
        if block_units != units:
            raise CheckError(f"{path}: units {block_units} differ from the level's {units}")
        bx1, by1, bx2, by2 = block["die"]
        size = (bx2 - bx1, by2 - by1)
        instances = [instance for instance in design["instances"] if instance[1] == name]
        if not instances:
            raise CheckError(f"{args.def_file}: no placed instance of {name}")
        for layer, (block_horizontal, block_centres, block_width) in reserved_tracks(block, path).items():
            block_expected, block_step = rule_tracks(block, layer, block_horizontal, args.every, path)
            if block_centres != block_expected:
                problems.append(f"{name} {layer}: {len(block_centres)} blockages against {len(block_expected)} tracks by the rule")
            block_slot = block_step - block_width // 2
            boxes = [(bx1, c - block_slot, bx2, c + block_slot) if block_horizontal else (c - block_slot, by1, c + block_slot, by2)
                     for c in block_centres]
            # a slot stops at the block's outline
            boxes = [(max(b[0], bx1), max(b[1], by1), min(b[2], bx2), min(b[3], by2)) for b in boxes]
            for instance in instances:
                required.setdefault(layer, []).extend(place(box, instance, size) for box in boxes)
            print(f"abstract_tracks: {name}: {len(block_centres)} reserved {layer} tracks in each of {len(instances)} instances")

    for layer, boxes in required.items():
        count = compare_layer(layer, boxes, macro, die, units, problems)
        print(f"abstract_tracks: {layer}: {len(boxes)} reserved slots, {count} places where the abstract differs")

    # the level's own metal in the slots, wires and vias of every net
    for layer, boxes in required.items():
        slots = numpy.array(boxes)
        shapes = [(net, box) for metal_layer, net, box in design["metal"] if metal_layer == layer]
        hits = 0
        for net, (x1, y1, x2, y2) in shapes:
            inside = (slots[:, 0] < x2) & (slots[:, 2] > x1) & (slots[:, 1] < y2) & (slots[:, 3] > y1)
            if inside.any():
                hits += 1
                if hits <= 8:
                    problems.append(f"{layer}: {net} metal ({x1 / units:.3f} {y1 / units:.3f}) ({x2 / units:.3f} {y2 / units:.3f}) in a reserved slot")
        if hits > 8:
            problems.append(f"{layer}: {hits - 8} more shapes in reserved slots")
        print(f"abstract_tracks: {layer}: {len(shapes)} routed shapes of the level, {hits} in reserved slots")

    if args.sources:
        check_sources(macro, args.sources, units, problems)

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL abstract_tracks: {args.lef} differs from {args.def_file} ({len(problems)} findings above)")
        return 1
    print(f"PASS abstract_tracks: {args.lef} opens exactly the reserved tracks of {args.def_file}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL abstract_tracks: cannot run: {error}")
        sys.exit(1)

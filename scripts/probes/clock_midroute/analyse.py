#!/usr/bin/env python3
"""Why the upper clock nets step below M5 outside their cells.

Reads the dump of a routed slice (dump.tcl), with the guides that the flow
keeps in the routed database (those the detailed router got), the routing
log (for the pins without a stack) and the rule report's clock-net file.
The stacks' M5 segments are the upper nets' M5 wires that lie inside one
of the net's cells. Every piece of the rule report must be found in the dump, or the
analysis fails.

Each connected group of pieces below M5 is an excursion. An excursion that
touches a cell whose pin has no stack is pin access; one that touches a cell
whose pin has a stack is a stack joint; the rest are mid-route steps. A
mid-route step of two VIA45 and M4 alone is a jog, and is classed by what the
M5 wires at its two ends do and by what lies on M5 and M6 around it.

Usage: analyse.py ROUTED.dump ROUTE.log CLOCK_NET.rpt [GROUPS.tsv [OTHER_GROUPS.tsv]]
Writes every group as net, box and cause to GROUPS.tsv when given; with
OTHER_GROUPS.tsv (another run's groups) it counts, by cause, the groups of
this run that the other run has too (same net, boxes within 0.5 um).
"""
import re
import sys
from bisect import bisect_left, bisect_right
from collections import Counter, defaultdict

BIN = 2000  # DBU per bin of the spatial index


def fail(message):
    sys.exit(f"FAIL analyse: {message}")


if len(sys.argv) not in (4, 5, 6):
    sys.exit(__doc__)
routed_path, log_path, report_path = sys.argv[1:4]
groups_path = sys.argv[4] if len(sys.argv) >= 5 else None
other_path = sys.argv[5] if len(sys.argv) == 6 else None
examples_wanted = 3
all_groups = []

tracks = {}
upper = set()
cells = defaultdict(list)      # net -> [(inst, pin, box)]
shapes = defaultdict(list)     # net -> [(kind, layer, box, centre)]
obstacles = defaultdict(list)  # (layer, bin x, bin y) -> [(box, what, owner)]
die_x = 0


def index_box(layer, box, what, owner):
    x1, y1, x2, y2 = box
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            obstacles[(layer, bx, by)].append((box, what, owner))


def ints(fields):
    return tuple(int(f) for f in fields)


try:
    routed = open(routed_path)
except OSError as error:
    fail(error)
reserved_boxes = []
guides = defaultdict(list)  # net -> [(layer, box)]
with routed:
    for number, line in enumerate(routed, 1):
        f = line.split()
        if not f:
            continue
        tag = f[0]
        try:
            if tag == "T":
                tracks[f[1]] = [int(v) for v in f[3:]]
            elif tag == "U":
                upper.add(f[1])
            elif tag == "C":
                cells[f[1]].append((f[2], f[4], f[3], ints(f[5:9])))
            elif tag == "S":
                net, kind, layer = f[1], f[4], f[5]
                box = ints(f[6:10])
                centre = ints(f[10:12]) if kind != "wire" else None
                shapes[net].append((kind, layer, box, centre))
            elif tag in ("W", "V"):
                if f[2] in ("M5", "M6", "M4"):
                    index_box(f[2], ints(f[3:7]), "other net wire" if tag == "W" else "other net via", f[1])
            elif tag == "P":
                index_box(f[2], ints(f[3:7]), "supply", f[1])
            elif tag == "O":
                box = ints(f[2:6])
                full = box[2] - box[0] > 100000
                if f[1] == "M6" and full:
                    reserved_boxes.append(box)
                index_box(f[1], box, "reserved track" if full else "obstruction", "")
            elif tag == "B":
                index_box(f[2], ints(f[3:7]), "block pin", f[1])
            elif tag == "M":
                pass
            elif tag == "G":
                guides[f[1]].append((f[2], ints(f[3:7])))
            elif tag == "K":
                pass
            else:
                fail(f"{routed_path}:{number}: unknown record {tag}")
        except (IndexError, ValueError):
            fail(f"{routed_path}:{number}: unparsed line: {line.strip()}")
for name in ("M4", "M5", "M6"):
    if name not in tracks:
        fail(f"no {name} track grid in {routed_path}")
if not upper:
    fail(f"no upper clock nets in {routed_path}")

if not guides:
    fail(f"no guides of the upper clock nets in {routed_path}")
stack_pins = defaultdict(list)  # net -> [box]
for net in upper:
    for kind, layer, box, centre in shapes[net]:
        if kind == "wire" and layer == "M5" and any(
                box[0] >= c[0] and box[1] >= c[1] and box[2] <= c[2] and box[3] <= c[3] for _, _, _, c in cells[net]):
            stack_pins[net].append(box)
if not stack_pins:
    fail("no stack segments found")
for net, boxes in stack_pins.items():
    for box in boxes:
        index_box("M5", box, "stack pin", net)

# pins without a stack, from the routing log
unstacked = set()
try:
    for line in open(log_path):
        match = re.match(r"^  no stack inside the cell: (\S+)/(\S+) \(", line)
        if match:
            unstacked.add((match.group(1), match.group(2)))
except OSError as error:
    fail(error)
if not any("pins of" in line and "stacked to M5" in line for line in open(log_path)):
    fail(f"no stack summary in {log_path}")

# the rule report's pieces, to be matched one for one
report_pieces = Counter()
try:
    for line in open(report_path):
        match = re.match(r"^  (\S+): (via \S+|M\d wire) \((\S+) (\S+)\) \((\S+) (\S+)\) outside", line)
        if match:
            net, what = match.group(1), match.group(2)
            box = tuple(round(float(v) * 1000) for v in match.group(3, 4, 5, 6))
            report_pieces[(net, what, box)] += 1
except OSError as error:
    fail(error)
if not report_pieces:
    fail(f"no pieces in {report_path}")


def touches(a, b, gap=0):
    return a[0] <= b[2] + gap and b[0] <= a[2] + gap and a[1] <= b[3] + gap and b[1] <= a[3] + gap


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


LEVEL = {"M1": 1, "M2": 2, "M3": 3, "M4": 4, "M5": 5, "M6": 6, "M7": 7}

# pieces below M5 outside the net's cells
found = Counter()
pieces = {}  # net -> list of (kind, layer, box, centre, outside)
for net in upper:
    below = []
    for kind, layer, box, centre in shapes[net]:
        if LEVEL.get(layer, 9) >= 5:
            continue
        outside = not any(inside(box, cbox) for _, _, _, cbox in cells[net])
        below.append((kind, layer, box, centre, outside))
        if outside:
            what = f"via {kind}" if kind != "wire" else f"{layer} wire"
            found[(net, what, box)] += 1
    pieces[net] = below
if found != report_pieces:
    missing = report_pieces - found
    extra = found - report_pieces
    fail(f"pieces differ from the rule report: {sum(missing.values())} of the report not found "
         f"({list(missing)[:3]}), {sum(extra.values())} found beyond it ({list(extra)[:3]})")
total = sum(found.values())


def groups(items):
    """Connected groups of boxes (touching counts)."""
    parent = list(range(len(items)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i
    for i in range(len(items)):
        for j in range(i + 1, len(items)):
            if touches(items[i][2], items[j][2]):
                parent[root(i)] = root(j)
    result = defaultdict(list)
    for i, item in enumerate(items):
        result[root(i)].append(item)
    return list(result.values())


def near(layer, box, gap):
    """Obstacles on a layer within gap of a box."""
    x1, y1, x2, y2 = box
    seen = set()
    result = []
    for bx in range((x1 - gap) // BIN, (x2 + gap) // BIN + 1):
        for by in range((y1 - gap) // BIN, (y2 + gap) // BIN + 1):
            for item in obstacles.get((layer, bx, by), ()):
                key = (item[0], item[1], item[2])
                if key in seen:
                    continue
                seen.add(key)
                if touches(item[0], box, gap - 1):
                    result.append(item)
    return result


def net_boxes(net, layer, kinds=("wire",)):
    return [(kind, box, centre) for kind, lay, box, centre in shapes[net] if lay == layer and (kind in kinds or "any" in kinds)]


upper_m5m6 = defaultdict(list)  # (layer, bin) index of upper nets' M5/M6 metal
for net in upper:
    for kind, layer, box, centre in shapes[net]:
        if kind == "wire" and layer in ("M5", "M6"):
            index_box(layer, box, "clock net", net)

m6_tracks = tracks["M6"]
m6_index = {y: i for i, y in enumerate(m6_tracks)}
reserved_set = set()
for box in reserved_boxes:
    y = (box[1] + box[3]) // 2
    if y in m6_index:
        reserved_set.add(m6_index[y])
if not reserved_set:
    fail("no reserved M6 track obstructions found")
reserved_phase = Counter(i % 4 for i in reserved_set).most_common(1)[0][0]


def m6_class(y):
    i = m6_index.get(y)
    if i is None:
        return "off track"
    phase = (i - reserved_phase) % 4
    return {0: "reserved", 1: "next to reserved", 2: "between", 3: "next to reserved"}[phase]


def guide_layers_at(net, box):
    return sorted({layer for layer, gbox in guides[net] if touches(gbox, box, -1)})


def m5_blocker(net, x, y_from, y_to):
    """Nearest metal of another net that keeps a wire on the M5 track at x
    from running from y_from to y_to: metal within spacing of the track, or
    a line end on a neighbouring track whose end-of-line keepout (25 nm past
    the end, 48 nm to the side) covers it. Returns (distance, what)."""
    low, high = min(y_from, y_to), max(y_from, y_to)
    wire = (x - 12, low, x + 12, high)
    best = None
    for box, what, owner in near("M5", wire, 80):
        if owner == net:
            continue
        if what == "clock net" and owner in upper:
            what = "another upper clock net"
        hit = None
        if touches(box, wire, 23):
            hit = (box[1], box[3], "on the track")
        elif box[2] - box[0] <= 24:
            for y1, y2 in ((box[3], box[3] + 25), (box[1] - 25, box[1])):
                keepout = (box[0] - 48, y1, box[2] + 48, y2)
                if touches(keepout, wire, -1):
                    hit = (y1, y2, "line end on the next track")
                    break
        if hit is None:
            continue
        distance = max(0, (hit[0] - y_from) if y_to > y_from else (y_from - hit[1]))
        if best is None or distance < best[0]:
            best = (distance, f"{what}, {hit[2]}")
    return best


def m6_holders(net, y6, x_low, x_high):
    """What keeps an M6 wire on the track at y6 from running from x_low to
    x_high: metal within spacing of it, or a line end on the next track whose
    end-of-line keepout (50 nm past the end, 48 nm to the side) covers it."""
    wire = (x_low - 23, y6 - 16, x_high + 23, y6 + 16)
    result = Counter()
    for box, what, owner in near("M6", wire, 100):
        if owner == net:
            continue
        if what == "clock net" and owner in upper:
            what = "another upper clock net"
        if touches(box, wire, 31):
            result[f"{what}, on the track"] += 1
        elif what == "supply":
            # a supply via pad on a supply wire of the next track, at a
            # crossing of an M5 strap pair: no line end of the merged metal
            if box[2] - box[0] < 1000 and box[1] - 64 <= y6 <= box[3] + 64:
                result["supply via pad on the next track"] += 1
        elif box[3] - box[1] <= 32 and box[2] - box[0] > 32:
            for x1, x2 in ((box[2], box[2] + 50), (box[0] - 50, box[0])):
                if touches((x1, box[1] - 48, x2, box[3] + 48), wire, -1):
                    result[f"{what}, line end on the next track"] += 1
                    break
    return result


def m5_far_end(net, x, y, going_up):
    """Far end of the net's M5 wire on track x that leaves y"""
    ends = [box[3] if going_up else box[1] for kind, box, c in net_boxes(net, "M5")
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    if not ends:
        return y
    return max(ends) if going_up else min(ends)


def m6_options(net, x_low, x_high, y):
    """M6 tracks within two pitches of y and what holds each over the jog"""
    result = []
    i = bisect_left(m6_tracks, y)
    for j in range(max(0, i - 2), min(len(m6_tracks), i + 2)):
        t = m6_tracks[j]
        kind = m6_class(t)
        span = (x_low - 23, t - 16, x_high + 23, t + 16)
        holders = Counter()
        for box, what, owner in near("M6", span, 32):
            if owner == net:
                continue
            if what == "clock net" and owner in upper:
                what = "another upper clock net"
            holders[what] += 1
        result.append((t, kind, holders))
    return result


causes = Counter()
cause_pieces = Counter()
cause_examples = defaultdict(list)
jog_details = Counter()
m5_block = Counter()
m6_state = Counter()
guide_state = Counter()
jog_widths = Counter()
m6_under = Counter()

for net in sorted(upper):
    below = pieces[net]
    if not any(p[4] for p in below):
        continue
    for group in groups(below):
        outside = [p for p in group if p[4]]
        if not outside:
            continue
        count = len(outside)
        gbox = (min(p[2][0] for p in outside), min(p[2][1] for p in outside),
                max(p[2][2] for p in outside), max(p[2][3] for p in outside))
        touched = [(inst, pin) for inst, pin, master, cbox in cells[net] if any(touches(p[2], cbox) for p in group)]
        kinds = Counter((p[0] if p[0] != "wire" else p[1]) for p in group)
        where = f"{net} ({gbox[0] / 1000:.3f} {gbox[1] / 1000:.3f})"
        if any(t in unstacked for t in touched):
            cause = "pin access of a pin without a stack"
        elif touched:
            cause = "at a stacked pin's cell"
        else:
            vias45 = [p for p in group if p[0] == "VIA45"]
            others = set(kinds) - {"VIA45", "M4"}
            if others:
                cause = "mid-route, down to " + min(others, key=lambda k: LEVEL.get(k, 0) if k in LEVEL else 0)
                cause = "mid-route, below M4"
            elif len(vias45) == 2 and kinds["M4"] >= 1:
                (xa, ya), (xb, yb) = vias45[0][3], vias45[1][3]
                ends = []
                for x, y in ((xa, ya), (xb, yb)):
                    up = down = False
                    for kind, box, centre in net_boxes(net, "M5"):
                        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                            up |= box[3] > y + 40
                            down |= box[1] < y - 40
                    to_m6 = any(c == (x, y) or (c and abs(c[0] - x) <= 12 and abs(c[1] - y) <= 60)
                                for kind, box, c in net_boxes(net, "M5", ("VIA56",)))
                    at_pin = any(box[0] <= x <= box[2] and box[1] - 30 <= y <= box[3] + 30 for box in stack_pins[net])
                    ends.append((up, down, to_m6, at_pin))
                width = abs(xb - xa)
                jog_widths[width // 48 if width % 48 == 0 else f"{width} DBU"] += 1
                (ua, da, ma, pa), (ub, db, mb, pb) = ends
                if pa or pb:
                    shape = "onto a stack pin's M5"
                elif (ua and not da and db and not ub) or (da and not ua and ub and not db):
                    shape = "M5 track change"
                elif (ua and ub and not da and not db) or (da and db and not ua and not ub):
                    shape = "U-turn between M5 tracks"
                elif ma or mb:
                    shape = "step under M6"
                else:
                    shape = "other jog"
                cause = f"mid-route jog: {shape}"
                jog_details[shape] += 1
                if shape == "step under M6":
                    # the M6 tracks of the net's VIA56 at the step's ends
                    tracks6 = set()
                    for x, y in ((xa, ya), (xb, yb)):
                        for kind, box, c in net_boxes(net, "M5", ("VIA56",)):
                            if c and abs(c[0] - x) <= 12 and abs(c[1] - y) <= 60:
                                tracks6.add(c[1])
                    for y6 in tracks6:
                        holders = m6_holders(net, y6, min(xa, xb), max(xa, xb))
                        label = ", ".join(sorted(holders)) if holders else "nothing"
                        m6_under[f"on the net's M6 track ({m6_class(y6)}): {label}"] += 1
                if shape == "M5 track change":
                    # the straight way on M5: the arriving track on to where
                    # the leaving track's wire ends, and the leaving track
                    # back to where the arriving track's wire starts
                    if ua:  # a leaves upward, b arrives from below
                        x_out, x_in, up = xa, xb, True
                    else:   # a leaves downward (da) or arrives from above
                        x_out, x_in, up = (xa, xb, False) if da and not ua and ub else (xb, xa, True)
                    y = ya
                    far = m5_far_end(net, x_out, y, up)
                    near_end = m5_far_end(net, x_in, y, not up)
                    blocked_ahead = m5_blocker(net, x_in, y, far)
                    blocked_behind = m5_blocker(net, x_out, y, near_end)
                    for label, blocker in (("arriving track ahead", blocked_ahead), ("leaving track behind", blocked_behind)):
                        m5_block[(label, "nothing" if blocker is None else blocker[1])] += 1
                    if blocked_ahead is None and blocked_behind is None:
                        track_cause = "neither track blocked"
                    elif blocked_ahead is not None:
                        track_cause = blocked_ahead[1]
                    else:
                        track_cause = "only the leaving track blocked behind: " + blocked_behind[1]
                    m5_block[("cause", track_cause)] += 1
                options = m6_options(net, min(xa, xb), max(xa, xb), ya)
                free = [kind for t, kind, holders in options if not holders]
                if not free:
                    m6_state["no free M6 track within two pitches"] += 1
                elif "between" in free:
                    m6_state["a free M6 track between reserved tracks within two pitches"] += 1
                else:
                    m6_state["free M6 tracks only next to reserved tracks"] += 1
                for t, kind, holders in options:
                    for what in holders:
                        m6_state[f"  M6 track {kind}: held by {what}"] += 1
                    if not holders:
                        m6_state[f"  M6 track {kind}: free"] += 1
                jbox = (min(xa, xb), ya - 12, max(xa, xb), ya + 12)
                layers = guide_layers_at(net, jbox)
                guide_state[" ".join(layers) if layers else "no guide"] += 1
            else:
                cause = f"mid-route, M4 only, {len(vias45)} VIA45"
        causes[cause] += 1
        cause_pieces[cause] += count
        all_groups.append((net, gbox, cause, count))
        if len(cause_examples[cause]) < examples_wanted:
            cause_examples[cause].append(f"{where} {dict(kinds)}")

# M6 wire ends of every net by track class, for the line-end question
m6_ends = Counter()
m6_wires = Counter()
seen = set()
for key, items in obstacles.items():
    if key[0] != "M6":
        continue
    for box, what, owner in items:
        if what not in ("other net wire", "clock net") or (box, owner) in seen:
            continue
        seen.add((box, owner))
        y = (box[1] + box[3]) // 2
        kind = m6_class(y)
        m6_wires[kind] += 1
print(f"pieces: {total} (all of the rule report's pieces found)")
print("excursions (connected groups of pieces) by cause: groups, pieces")
for cause, n in sorted(causes.items(), key=lambda kv: -cause_pieces[kv[0]]):
    print(f"  {cause}: {n} groups, {cause_pieces[cause]} pieces")
    for example in cause_examples[cause]:
        print(f"      e.g. {example}")
print("jog widths in M5 pitches: " + ", ".join(f"{k}: {v}" for k, v in sorted(jog_widths.items(), key=lambda kv: -kv[1])))
print("M5 track changes, nearest other metal on the straight M5 way:")
for (label, what), n in sorted(m5_block.items()):
    print(f"  {label}: {what}: {n}")
print("jogs, M6 tracks within two pitches of the jog over its span:")
for what, n in sorted(m6_state.items()):
    print(f"  {what}: {n}")
print("steps under M6, other metal over the step:")
for what, n in sorted(m6_under.items(), key=lambda kv: -kv[1]):
    print(f"  {what}: {n}")
print("jogs, guide layers over the jog: " + ", ".join(f"{k}: {v}" for k, v in guide_state.most_common()))
print("M6 wires of all nets by track class: " + ", ".join(f"{k}: {v}" for k, v in m6_wires.most_common()))

if groups_path:
    with open(groups_path, "w") as handle:
        for net, box, cause, count in all_groups:
            handle.write(f"{net}\t{box[0]}\t{box[1]}\t{box[2]}\t{box[3]}\t{cause}\t{count}\n")
if other_path:
    other = defaultdict(list)
    try:
        for number, line in enumerate(open(other_path), 1):
            f = line.rstrip("\n").split("\t")
            if len(f) != 7:
                fail(f"{other_path}:{number}: unparsed line")
            other[f[0]].append(tuple(int(v) for v in f[1:5]))
    except OSError as error:
        fail(error)
    same = Counter()
    for net, box, cause, count in all_groups:
        if any(touches(box, o, 500) for o in other[net]):
            same[cause] += 1
    print(f"groups also in {other_path} (same net, within 0.5 um):")
    for cause, n in causes.most_common():
        print(f"  {cause}: {same[cause]} of {n}")

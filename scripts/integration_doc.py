#!/usr/bin/env python3
"""Write the integration notes from their template and the figures of one build.

Usage:
  python3 scripts/integration_doc.py --build BUILD --release NAME --commit SHA \
      [--template doc/integration.rst.in] [--out doc/integration.rst]

BUILD is the build folder of a `make signoff` run (handoff/, reports/ and
signoff/ under it). Every figure of the notes that comes from the layout is
read here from that folder: the engine's abstract (outline, pins, bump pins),
its latency files and timing views, the scan shift, flat timing, IR, rule
and view-timing reports, and the sign-off runs' report.json files. The
template names each figure as $name (string.Template). A figure that cannot
be read, a report line that does not parse, or a placeholder without a
figure stops the script with an error; nothing is written then.
"""

import argparse
import json
import os
import re
import string
import sys


class Missing(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Missing(message)


def read(path):
    need(os.path.isfile(path), f"no file {path}")
    with open(path) as handle:
        return handle.read()


def one(pattern, text, where, flags=0):
    match = re.search(pattern, text, flags)
    need(match is not None, f"{where}: no line matches {pattern!r}")
    return match


def ps(value, digits=1):
    return f"{value:.{digits}f}"


def signed(value, digits=1):
    text = f"{value:+.{digits}f}"
    return "0." + "0" * digits if float(text) == 0 else text


def group(number):
    return f"{number:,}"


# --- engine abstract ---------------------------------------------------------

def lef_pins(text):
    """{pin: [(layer, x1, y1, x2, y2), ...]} for the signal and supply pins."""
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                need(layer is not None, f"pin {name}: RECT before LAYER")
                x1, y1, x2, y2 = (float(v) for v in line.split()[1:5])
                shapes.append((layer, x1, y1, x2, y2))
        need(shapes, f"pin {name} has no shape")
        pins[name] = shapes
    return pins


def pin_group(pins, patterns, edge, die_width, label):
    names = [n for n in pins if any(re.fullmatch(p, n) for p in patterns)]
    need(names, f"{label}: no pins match {patterns}")
    centres = []
    layers = set()
    for name in names:
        shapes = pins[name]
        need(len(shapes) == 1, f"{label}: pin {name} has {len(shapes)} shapes, one expected")
        layer, x1, y1, x2, y2 = shapes[0]
        layers.add(layer)
        at_edge = x1 == 0.0 if edge == "west" else abs(x2 - die_width) < 1e-6
        need(at_edge, f"{label}: pin {name} is not on the {edge} edge")
        centres.append(round((y1 + y2) / 2, 4))
    centres.sort()
    # Pins alternate between two layers, each on its own track grid, so the
    # steps between neighbours vary, and the scan pins stand in two halves:
    # the pitch given is the median step.
    steps = sorted(b - a for a, b in zip(centres, centres[1:]))
    pitch = steps[len(steps) // 2] if steps else None
    return {"count": len(names), "low": centres[0], "high": centres[-1],
            "pitch": pitch, "layers": sorted(layers)}


def check_order(pins, patterns, label):
    """The pins of each pattern lie above those of the one before, by index."""
    previous = None
    for pattern in patterns:
        names = [n for n in pins if re.fullmatch(pattern, n)]
        need(names, f"{label}: no pin matches {pattern}")
        def index(name):
            match = re.search(r"\[(\d+)\]$", name)
            return int(match.group(1)) if match else 0
        ys = [((pins[n][0][2] + pins[n][0][4]) / 2) for n in sorted(names, key=index)]
        need(ys == sorted(ys), f"{label}: {pattern} pins are not in index order from south to north")
        need(previous is None or ys[0] > previous, f"{label}: {pattern} pins do not follow the group before")
        previous = ys[-1]


def bump_grid(shapes_by_port, rail):
    """Bump centres of a rail from its pin's ports: pairs of M9 rectangles."""
    need(len(shapes_by_port) % 2 == 0, f"{rail}: odd number of M9 rectangles")
    centres = []
    for index in range(0, len(shapes_by_port), 2):
        a, b = shapes_by_port[index], shapes_by_port[index + 1]
        need(a[0] == "M9" and b[0] == "M9", f"{rail}: bump pin not on M9")
        x = (min(a[1], b[1]) + max(a[3], b[3])) / 2
        y = (a[2] + a[4]) / 2
        centres.append((round(x, 3), round(y, 3)))
    xs = sorted({c[0] for c in centres})
    ys = sorted({c[1] for c in centres})
    need(len(xs) * len(ys) == len(centres), f"{rail}: bumps are not a full grid")
    def pitch(values):
        steps = {round(b - a, 3) for a, b in zip(values, values[1:])}
        need(len(steps) == 1, f"{rail}: uneven bump pitch {sorted(steps)}")
        return steps.pop()
    return {"count": len(centres), "columns": len(xs), "rows": len(ys),
            "x0": xs[0], "y0": ys[0], "px": pitch(xs), "py": pitch(ys)}


def engine_abstract(build, figures):
    text = read(os.path.join(build, "handoff", "tlsrx_engine.lef"))
    size = one(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, "engine abstract", re.M)
    width, height = float(size.group(1)), float(size.group(2))
    figures["die_width"] = f"{width:.3f}"
    figures["die_height"] = f"{height:.3f}"
    pins = lef_pins(text)

    receive = pin_group(pins, [r"s_axis_\w+(\[\d+\])?", "rst_n"], "west", width, "receive pins")
    clock = pin_group(pins, ["clk"], "west", width, "clock pin")
    scan_in = pin_group(pins, ["scan_en", r"scan_in\[\d+\]"], "west", width, "scan inputs")
    output = pin_group(pins, [r"m_axis_\w+(\[\d+\])?"], "east", width, "output pins")
    scan_out = pin_group(pins, [r"scan_out\[\d+\]"], "east", width, "scan outputs")
    for key, data in (("receive", receive), ("scan_in", scan_in), ("output", output), ("scan_out", scan_out)):
        figures[f"pins_{key}_low"] = f"{data['low']:.3f}"
        figures[f"pins_{key}_high"] = f"{data['high']:.3f}"
        need(data["pitch"] is not None, f"{key}: a single pin has no pitch")
        figures[f"pins_{key}_pitch"] = f"{data['pitch']:.2f}"
    check_order(pins, ["s_axis_tvalid", "s_axis_tready", "s_axis_tlast", r"s_axis_tuser\[\d+\]",
                       r"s_axis_tkeep\[\d+\]", r"s_axis_tdata\[\d+\]", "rst_n"], "receive pins")
    check_order(pins, ["m_axis_tvalid", "m_axis_tready", "m_axis_tlast", r"m_axis_tuser\[\d+\]",
                       r"m_axis_tkeep\[\d+\]", r"m_axis_tdata\[\d+\]"], "output pins")
    need(receive["low"] < clock["low"] < receive["high"], "clk is not among the receive pins")
    for pattern, inner, label in ((r"scan_en|scan_in\[\d+\]", receive, "scan inputs"),
                                  (r"scan_out\[\d+\]", output, "scan outputs")):
        ys = [(s[0][2] + s[0][4]) / 2 for n, s in pins.items() if re.fullmatch(pattern, n)]
        below = sum(1 for y in ys if y < inner["low"])
        above = sum(1 for y in ys if y > inner["high"])
        need(below + above == len(ys) and abs(below - above) <= 1,
             f"{label}: {below} below and {above} above the other pins, of {len(ys)}")
    figures["clock_y"] = f"{clock['low']:.3f}"
    figures["clock_layer"] = clock["layers"][0]
    signal_layers = sorted(set(receive["layers"]) | set(output["layers"]))
    figures["signal_layers"] = " and ".join(signal_layers)

    for rail, prefix in (("VDD", "vdd"), ("VSS", "vss")):
        need(rail in pins, f"engine abstract has no pin {rail}")
        grid = bump_grid(pins[rail], rail)
        figures[f"{prefix}_bumps"] = str(grid["count"])
        figures[f"{prefix}_bump_columns"] = str(grid["columns"])
        figures[f"{prefix}_bump_rows"] = str(grid["rows"])
        figures[f"{prefix}_bump_x0"] = f"{grid['x0']:g}"
        figures[f"{prefix}_bump_y0"] = f"{grid['y0']:g}"
        need(grid["px"] == grid["py"], f"{rail}: bump pitch differs in x and y")
        figures[f"{prefix}_bump_pitch"] = f"{grid['px']:g}"
    figures["bump_pitch"] = figures["vdd_bump_pitch"]
    need(figures["vss_bump_pitch"] == figures["vdd_bump_pitch"], "VDD and VSS bumps have different pitches")


# --- latency, reset arc ------------------------------------------------------

def latency(build, figures):
    for corner, name in (("SS", "slow"), ("TT", "typical"), ("FF", "fast")):
        text = read(os.path.join(build, "handoff", f"tlsrx_engine_latency_{name}.txt")).strip()
        need(re.fullmatch(r"[\d.]+", text) is not None, f"latency file for {name} holds {text!r}")
        figures[f"latency_{corner}"] = ps(float(text))
        table = read(os.path.join(build, "handoff", f"tlsrx_engine_latency_{name}.table"))
        rows = [line.split() for line in table.splitlines() if line.strip() and not line.startswith("#")]
        values = {}
        for row in rows:
            need(len(row) == 2, f"latency table for {name}: line {' '.join(row)!r} does not parse")
            values[float(row[0])] = float(row[1])
        need(0.0 in values and 40.0 in values, f"latency table for {name} lacks the slews 0 and 40 ps")
        figures[f"latency_per_slew_{corner}"] = f"{(values[40.0] - values[0.0]) / 40.0:.2f}"


def reset_arc(build, figures):
    text = read(os.path.join(build, "handoff", "tlsrx_engine_slow.lib"))
    body = one(r'pin\("rst_n"\) \{(.*?)\n    \}', text, "slow view, pin rst_n", re.S).group(1)
    need("setup_rising" in body, "slow view: rst_n has no setup arc")
    values = [float(v) for group in re.findall(r'values\("([-\d., ]+)"\)', body) for v in group.split(",")]
    need(values, "slow view: rst_n setup arc has no values")
    figures["reset_setup_SS"] = ps(max(values))


# --- scan ----------------------------------------------------------------------

def rtl_parameter(name):
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "tlsrx_engine.sv")
    return int(one(rf"\bparameter\s+int\s+{name}\s*=\s*(\d+)", read(path), path).group(1))


def scan(build, figures, top_chains, slice_chains, slices):
    text = read(os.path.join(build, "reports", "scan_shift.rpt"))
    chains = {}
    for match in re.finditer(r"chain scan_in\[(\d+)\] -> scan_out\[(\d+)\]: (\d+) flops, (inverting|non-inverting), (\d+) of (\d+) bits wrong", text):
        index = int(match.group(1))
        need(index == int(match.group(2)), f"scan chain {index} ends at scan_out[{match.group(2)}]")
        chains[index] = (int(match.group(3)), match.group(4) == "inverting", int(match.group(5)))
    total = top_chains + slice_chains * slices
    need(sorted(chains) == list(range(total)), f"scan report lists {len(chains)} chains, {total} expected")
    need(all(wrong == 0 for _, _, wrong in chains.values()), "a scan chain shifts wrong bits")
    # Every scan flop drives the chain from its inverted output, so a chain
    # inverts exactly when it has an odd number of flops.
    for index, (length, inverting, _) in chains.items():
        need(inverting == (length % 2 == 1), f"scan chain {index} of {length} flops is {'' if inverting else 'not '}inverting")
    def lengths(indices):
        counts = {}
        for i in indices:
            counts[chains[i][0]] = counts.get(chains[i][0], 0) + 1
        return " or ".join(f"{length} ({count} chain{'s' if count > 1 else ''})" for length, count in sorted(counts.items()))
    figures["scan_chains"] = str(total)
    figures["scan_top_chains"] = str(top_chains)
    figures["scan_top_last"] = str(top_chains - 1)
    figures["scan_top_lengths"] = lengths(range(top_chains))
    figures["scan_slice_lengths"] = lengths(range(top_chains, total))
    figures["scan_slice_chains"] = str(slice_chains)
    figures["scan_slice_last"] = str(slice_chains - 1)
    figures["scan_slices_last"] = str(slices - 1)
    figures["scan_inverting"] = str(sum(1 for _, inverting, _ in chains.values() if inverting))
    figures["scan_flops"] = group(sum(length for length, _, _ in chains.values()))
    figures["scan_chains_both"] = str(2 * total)
    figures["scan_port_last"] = str(total - 1)


# --- flat timing -----------------------------------------------------------------

def flat(build, figures):
    text = read(os.path.join(build, "reports", "flat_func-SS.log"))
    slices = one(r"tlsrx_engine registers against the slices' mean of ([\d.]+) ps: ([\d.]+) ps ahead \(at most [\d.]+\), ([\d.]+) ps behind", text, "flat timing func SS")
    figures["flat_slice_mean_SS"] = ps(float(slices.group(1)))
    figures["flat_top_ahead_SS"] = ps(float(slices.group(2)))
    figures["flat_top_behind_SS"] = ps(float(slices.group(3)))
    skew = one(r"clock skew across the levels: ([\d.]+) ps", text, "flat timing func SS")
    figures["flat_skew_SS"] = ps(float(skew.group(1)))


# --- power, IR -------------------------------------------------------------------

def report_json(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    try:
        return json.loads(read(path))
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: {error}")


def figure(report, name, level):
    need(name in report.get("figures", {}), f"{level} report.json has no figure {name}")
    return float(report["figures"][name])


def power_ir(build, figures):
    engine = report_json(build, "tlsrx_engine")
    figures["power_mw"] = ps(figure(engine, "power_mw", "tlsrx_engine"))
    figures["macro_power_mw"] = ps(figure(engine, "macro_power_mw", "tlsrx_engine"))
    slice_report = report_json(build, "tlsrx_slice")
    ir = slice_report.get("checks", {}).get("ir")
    need(ir is not None, "slice report.json has no ir check")
    for item in ir.get("items", []):
        match = re.match(r"([\d.]+) %", item.get("text", ""))
        rail = item.get("name", "").split("/")[-1]
        if match and rail in ("VDD", "VSS"):
            figures[f"slice_ir_{rail}"] = f"{float(match.group(1)):.3f}"
    need("slice_ir_VDD" in figures and "slice_ir_VSS" in figures, "slice ir check lacks a rail's drop")
    text = read(os.path.join(build, "reports", "ir_hierarchy.rpt"))
    for rail in ("VDD", "VSS"):
        figures[f"top_ir_{rail}"] = one(rf"^IR {rail} ([\d.]+) % \(at most", text, "ir_hierarchy.rpt", re.M).group(1)
        figures[f"both_ir_{rail}"] = one(rf"^IR {rail} both levels ([\d.]+) % at the worst slice", text, "ir_hierarchy.rpt", re.M).group(1)


# --- rules, abstract check -------------------------------------------------------

def rules(build, figures):
    for level, prefix in (("tlsrx_slice", "slice"), ("tlsrx_engine", "engine")):
        for report, key in (("clock_net", "clock_net"), ("padding", "padding"), ("reserved_track", "reserved")):
            text = read(os.path.join(build, "reports", f"{level}.{report}.rpt"))
            match = one(r"report: (\d+) exceptions", text, f"{level}.{report}.rpt")
            figures[f"{prefix}_{key}"] = group(int(match.group(1)))
    text = read(os.path.join(build, "reports", "tlsrx_engine.abstract_tracks.rpt"))
    need("PASS abstract_tracks" in text, "the engine's abstract check did not pass")
    figures["m7_tracks"] = group(int(one(r"(\d+) reserved M7 tracks in the layout", text, "abstract_tracks").group(1)))
    figures["m7_last"] = group(int(figures["m7_tracks"].replace(",", "")) - 1)
    figures["m6_tracks"] = str(int(one(r"(\d+) reserved M6 tracks in each of", text, "abstract_tracks").group(1)))
    figures["m6_last"] = str(int(figures["m6_tracks"]) - 1)


def slice_tracks(build, figures):
    """The slices' reserved M6 tracks in the engine's coordinates, by row."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import abstract_tracks
    try:
        block = abstract_tracks.read_def(os.path.join(build, "tlsrx_slice", "final.def"), set())
        engine = abstract_tracks.read_def(os.path.join(build, "tlsrx_engine", "final.def"), {"tlsrx_slice"})
        found = abstract_tracks.reserved_tracks(block, "slice DEF", "M6")
    except (abstract_tracks.CheckError, OSError) as error:
        raise Missing(str(error))
    horizontal, centres, _ = found["M6"]
    need(horizontal, "the slice's reserved M6 tracks are not horizontal")
    units = block["units"]
    need(units == engine["units"], "slice and engine DEF units differ")
    bx1, by1, bx2, by2 = block["die"]
    size = (bx2 - bx1, by2 - by1)
    rows = {}
    for instance in engine["instances"]:
        ys = sorted(abstract_tracks.place((bx1, c, bx2, c), instance, size)[1] for c in centres)
        rows.setdefault(instance[3], set()).add((ys[0], ys[-1], len(ys)))
    need(len(engine["instances"]) == 6, f"the engine DEF places {len(engine['instances'])} slices, 6 expected")
    need(len(rows) == 2, f"the slices stand in {len(rows)} rows, 2 expected")
    step = (centres[1] - centres[0]) / units
    for y, key in zip(sorted(rows), ("south", "north")):
        need(len(rows[y]) == 1, f"the {key} row's slices do not share their track positions")
        low, high, count = rows[y].pop()
        figures[f"m6_{key}_low"] = f"{low / units:.3f}"
        figures[f"m6_{key}_high"] = f"{high / units:.3f}"
    figures["m6_step"] = f"{step:.3f}"


# --- view timing -----------------------------------------------------------------

def view_timing(build, figures):
    for corner in ("SS", "TT", "FF"):
        text = read(os.path.join(build, "reports", f"tlsrx_engine.view_timing_{corner}.rpt"))
        need(f"PASS view_timing: tlsrx_engine {corner}" in text, f"view timing {corner} did not pass")
        for check in ("setup", "hold"):
            for side in ("inputs", "outputs"):
                match = one(rf"tlsrx_engine {corner} {check} {side}: \d+ ports, view minus level from ([+-][\d.]+) ps at \S+ "
                            rf"to ([+-][\d.]+) ps at", text, f"view timing {corner}")
                figures[f"view_{check}_{side}_{corner}"] = f"{signed(float(match.group(1)))} to {signed(float(match.group(2)))}"
        bounds = one(r"bounds -([\d.]+) and \+([\d.]+) ps", text, f"view timing {corner}")
        figures["view_pessimism"] = f"{float(bounds.group(1)):g}"
        figures["view_optimism"] = f"{float(bounds.group(2)):g}"
    derates = set()
    for name in ("slow", "typical", "fast"):
        text = read(os.path.join(build, "handoff", f"tlsrx_engine_{name}.lib"))
        derates.add(one(r"-early ([\d.]+) on this cell", text, f"{name} view's comment").group(1))
    need(len(derates) == 1, f"the engine's views state different early derates: {sorted(derates)}")
    figures["view_early_derate"] = derates.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--template", default="doc/integration.rst.in")
    parser.add_argument("--out", default="doc/integration.rst")
    parser.add_argument("--top-chains", type=int, help="default: TOP_CHAINS of the engine's RTL")
    parser.add_argument("--slice-chains", type=int, help="default: SLICE_CHAINS of the engine's RTL")
    parser.add_argument("--slices", type=int, help="default: NUM_SLICES of the engine's RTL")
    args = parser.parse_args()
    figures = {"release": args.release, "commit": args.commit}
    try:
        need(re.fullmatch(r"[0-9a-f]{7,40}", args.commit) is not None, f"--commit {args.commit!r} is not a commit id")
        engine_abstract(args.build, figures)
        latency(args.build, figures)
        reset_arc(args.build, figures)
        top_chains = rtl_parameter("TOP_CHAINS") if args.top_chains is None else args.top_chains
        slice_chains = rtl_parameter("SLICE_CHAINS") if args.slice_chains is None else args.slice_chains
        slices = rtl_parameter("NUM_SLICES") if args.slices is None else args.slices
        scan(args.build, figures, top_chains, slice_chains, slices)
        flat(args.build, figures)
        power_ir(args.build, figures)
        rules(args.build, figures)
        slice_tracks(args.build, figures)
        view_timing(args.build, figures)
        template = string.Template(read(args.template))
        try:
            text = template.substitute(figures)
        except (KeyError, ValueError) as error:
            raise Missing(f"template {args.template}: no figure for {error}")
    except Missing as error:
        print(f"FAIL integration_doc: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"integration_doc: wrote {args.out} from {args.build} ({len(figures)} figures)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

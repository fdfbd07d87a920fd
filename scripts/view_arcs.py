#!/usr/bin/env python3
"""Put a level's derated timing into the view that write_timing_model wrote.

The arcs file comes from flow/abstract.tcl: for each clock slew at the pin,
each input and transition the setup and hold constraint, and for each output,
transition and load the late and early arrival and slew, all from the level
under its own OCV. Constraints become tables over the clock slew, and each
clock-to-output arc a table over clock slew and load. A timer takes that one
arc for hold too, through the early derate that a top gives the view, which
goes into the library's comment, where a top and the project's comparison
read it. An arc that the level does not time fails.

Usage: scripts/view_arcs.py --nominal VIEW_nominal.lib --arcs VIEW_arcs.tsv
           --early-derate 0.86 --out VIEW.lib
"""

import argparse
import re
import sys

DELAYS = {"cell_rise": "rise", "cell_fall": "fall"}
SLEWS = {"rise_transition": "rise", "fall_transition": "fall"}
COLUMNS = ["kind", "port", "transition", "clock_slew_ps", "load_ff", "setup_or_late_ps", "hold_or_early_ps",
           "late_slew_ps", "early_slew_ps"]


def fail(message):
    print(f"FAIL view_arcs: {message}")
    sys.exit(1)


def read_arcs(path):
    inputs, outputs, clock_slews = {}, {}, set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            kind, port, transition, clock_slew = fields[:4]
            clock_slew = float(clock_slew)
            clock_slews.add(clock_slew)
            values = [None if value == "-" else float(value) for value in fields[5:]]
            if kind == "input":
                inputs[(port, transition, clock_slew)] = values[:2]
            elif kind == "output":
                outputs[(port, transition, clock_slew, round(float(fields[4]), 4))] = values
            else:
                fail(f"{path}:{number}: unknown kind '{kind}'")
    if not inputs and not outputs:
        fail(f"{path}: no arcs")
    return inputs, outputs, sorted(clock_slews)


def groups(lines, name):
    """(start, end) of each group 'name(...) {' in lines, end exclusive."""
    found = []
    index = 0
    while index < len(lines):
        if re.match(rf"\s*{name}\(", lines[index]) and "{" in lines[index]:
            depth = 0
            end = index
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                end += 1
                if depth == 0:
                    break
            found.append((index, end))
            index = end
            continue
        index += 1
    return found


def numbers(line):
    return [float(value) for value in re.search(r'\("([^"]*)"\)', line).group(1).split(",")]


def listing(values):
    return ", ".join(f"{value:.5f}" for value in values)


# A timer takes one clock-to-output arc for both setup and hold, the early
# side through the top's early derate. The arc holds the late arrival where
# the derated value then also stands for the early one within the bounds
# below, and otherwise the value within them nearest the late arrival. The
# bounds are tighter than those of the comparison with the routed level
# (make view-timing), which also sees the lumped load of the clock pin: its
# driver is a few picoseconds slower there than on the level's RC net.
OPTIMISM_PS = 0.0
PESSIMISM_PS = 15.0

# The loads at which a point outside the bounds fails the view: up to twice
# the 10 fF that the levels' budgets assume.
NEAR_LOAD_FF = 23.04


def arc_value(late, early, derate):
    low = max(late - OPTIMISM_PS, (early - PESSIMISM_PS) / derate)
    high = min(late + PESSIMISM_PS, (early + OPTIMISM_PS) / derate)
    if low > high:
        return (low + high) / 2, True
    return min(max(late, low), high), False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--early-derate", required=True, type=float)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inputs, outputs, clock_slews = read_arcs(args.arcs)
    lines = open(args.nominal).read().split("\n")

    # templates over clock slew, load, and both
    loads = sorted({key[3] for key in outputs})
    if not loads:
        fail(f"{args.arcs}: no output loads")
    added = ["  lu_table_template(view_clock_slew) {", "    variable_1 : related_pin_transition;",
             f'    index_1("{listing(clock_slews)}");', "  }",
             "  lu_table_template(view_load) {", "    variable_1 : total_output_net_capacitance;",
             f'    index_1("{listing(loads)}");', "  }",
             "  lu_table_template(view_clock_slew_load) {", "    variable_1 : input_net_transition;",
             "    variable_2 : total_output_net_capacitance;", f'    index_1("{listing(clock_slews)}");',
             f'    index_2("{listing(loads)}");', "  }"]
    template_starts = groups(lines, "lu_table_template")
    if not template_starts:
        fail(f"{args.nominal}: no table templates")
    first_template = template_starts[0][0]

    counts = {"constraints": 0, "delays": 0, "outputs": 0}
    misses = []
    result = []
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if index == first_template:
            result.extend(added)
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
        match = re.match(r"(\s*)(rise|fall)_constraint\((\w+)\)\s*\{", line)
        if match:
            indent, transition, _ = match.groups()
            kind = next(re.search(r"timing_type\s*:\s*(\w+)", text).group(1)
                        for text in reversed(result) if "timing_type" in text)
            side = {"setup_rising": 0, "hold_rising": 1}.get(kind)
            if side is None:
                fail(f"{pin}: constraint of type {kind}")
            row = [inputs.get((pin, transition, slew), [None, None])[side] for slew in clock_slews]
            if any(value is None for value in row):
                fail(f"{pin} {kind} {transition}: the level does not time it")
            end = next(position for position in range(index, len(lines)) if lines[position].strip() == "}")
            result += [f"{indent}{transition}_constraint(view_clock_slew) {{", f'{indent}  index_1("{listing(clock_slews)}");',
                       f'{indent}  values("{listing(row)}");', f"{indent}}}"]
            counts["constraints"] += 1
            index = end + 1
            continue
        match = re.match(r"(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)\s*\{", line)
        kind = next((re.search(r"timing_type\s*:\s*(\w+)", text).group(1) for text in reversed(result)
                     if "timing_type" in text), None) if match else None
        if match and kind in ("min_clock_tree_path", "max_clock_tree_path"):
            # the clock pin's latency arcs, which no path uses, stay as written
            match = None
        elif match and kind != "rising_edge":
            fail(f"{pin}: a delay arc of type {kind}")
        if match:
            indent, table, _ = match.groups()
            end = next(position for position in range(index, len(lines)) if lines[position].strip() == "}")
            transition = DELAYS.get(table) or SLEWS.get(table)
            rows = []
            for slew in clock_slews:
                row = []
                for load in loads:
                    measured = outputs.get((pin, transition, slew, round(load, 4)))
                    if measured is None or measured[0] is None or measured[1] is None:
                        fail(f"{pin} {table}: the level does not time it at clock slew {slew} ps and load {load} fF")
                    late, early, late_slew, _ = measured
                    if table in DELAYS:
                        value, missed = arc_value(late, early, args.early_derate)
                        if missed:
                            misses.append((load, f"{pin} {transition} at clock slew {slew:g} ps, {load:g} fF "
                                                 f"(late {late:.1f}, early {early:.1f} ps)"))
                        row.append(value)
                    else:
                        row.append(late_slew)
                rows.append(row)
            if table in DELAYS:
                text = ", \\\n".join(f'{indent}    "{listing(row)}"' for row in rows).lstrip()
                result += [f"{indent}{table}(view_clock_slew_load) {{", f'{indent}  index_1("{listing(clock_slews)}");',
                           f'{indent}  index_2("{listing(loads)}");', f"{indent}  values({text});", f"{indent}}}"]
                counts["delays"] += 1
            else:
                # the output slew hardly moves with the clock's, so it stays a table over load
                result += [f"{indent}{table}(view_load) {{", f'{indent}  index_1("{listing(loads)}");',
                           f'{indent}  values("{listing(rows[0])}");', f"{indent}}}"]
            index = end + 1
            continue
        # The arcs were measured with the outside load alone, the port's own
        # wire being inside, so an output pin adds no load of its own.
        if re.match(r"\s*direction\s*:\s*output", line) and re.match(r"\s*capacitance\s*:", lines[index + 1]):
            result += [line, re.sub(r":.*", ": 0.0000;", lines[index + 1])]
            counts["outputs"] += 1
            index += 2
            continue
        result.append(line)
        index += 1

    # the derate that a top gives the arcs, in the library's comment
    note = (f"Arcs hold this block's own OCV. Time the clock-to-output arcs with set_timing_derate "
            f"-cell_delay -late 1.0 and -early {args.early_derate:.3f} on this cell.")
    replaced = 0
    for position, line in enumerate(result):
        if re.match(r"\s*comment\s*:", line):
            result[position] = re.sub(r":.*", f': "{note}";', line)
            replaced += 1
            break
    if replaced != 1:
        fail(f"{args.nominal}: no library comment to hold the early derate")

    with open(args.out, "w") as handle:
        handle.write("\n".join(result))
    near = [entry for load, entry in misses if load <= NEAR_LOAD_FF]
    print(f"view_arcs: {args.out}: {counts['constraints']} constraint tables and {counts['delays']} clock-to-output "
          f"tables over {len(clock_slews)} clock slews, early derate {args.early_derate:.3f}; {len(misses)} table points "
          f"where one arc cannot stand for both arrivals within -{PESSIMISM_PS:g} and +{OPTIMISM_PS:g} ps, "
          f"{len(near)} of them at loads up to {NEAR_LOAD_FF:g} fF")
    for entry in near[:10]:
        print(f"  {entry}")
    if counts["constraints"] + counts["delays"] == 0 or counts["outputs"] == 0:
        fail("no arc or output pin was replaced")
    if near:
        fail(f"{len(near)} clock-to-output points at loads up to {NEAR_LOAD_FF:g} fF miss the bounds with early "
             f"derate {args.early_derate:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

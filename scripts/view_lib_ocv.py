import re
import statistics
import sys

from liberty_groups import groups, pins, spliced, timing_type

# Figure index by port direction, timing type and table
TABLES = {
    ("input", "setup"): {"rise_constraint": 0, "fall_constraint": 1},
    ("input", "hold"): {"rise_constraint": 2, "fall_constraint": 3},
    ("output", "max"): {"cell_rise": 0, "cell_fall": 1},
    ("output", "min"): {"cell_rise": 2, "cell_fall": 3},
}
ARC_KINDS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "rising_edge": "edge", "falling_edge": "edge",
}


def read_figures(path):
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and fields[1] == "supply":
            continue
        if len(fields) != 6 or fields[1] not in ("input", "output"):
            sys.exit("%s: unparsed line: %s" % (path, line.rstrip()))
        figures[fields[0]] = (fields[1], [None if value == "-" else float(value) for value in fields[2:]])
    return figures


def shifted(table, delta):
    def add(match):
        return "%.5f" % (float(match.group(0)) + delta)
    values = re.search(r"values\((.*?)\);", table, re.S)
    if not values:
        sys.exit("table without values: %s" % table[:60])
    body = re.sub(r"[-+]?\d+\.?\d*(?:[eE][-+]?\d+)?", add, values.group(1))
    return table[:values.start(1)] + body + table[values.end(1):]


block_path, view_path, role, input_path, output_path = sys.argv[1:6]
if role not in ("max", "min"):
    sys.exit("role must be max or min")
block = read_figures(block_path)
view = read_figures(view_path)
text = open(input_path).read()

# PER-PORT DIFFERENCES
# Block with its derates less the view without them, one figure per port and edge
deltas = {}
for name, (direction, figures) in block.items():
    if name not in view:
        sys.exit("port %s is not in %s" % (name, view_path))
    modelled = view[name][1]
    deltas[name] = [None if figure is None or model is None else figure - model
                    for figure, model in zip(figures, modelled)]

# ARC EDITS
edits = []
shifts = {}
for pin_start, pin_end, pin in pins(text):
    name = pin.group(1)
    if name not in block:
        continue
    direction = block[name][0]
    body = text[pin_start:pin_end]
    for arc_start, arc_end, _ in groups(body, r"timing\(\)\s*\{"):
        arc = body[arc_start:arc_end]
        kind = ARC_KINDS.get(timing_type(arc))
        if kind is None:
            continue
        key = (direction, role if kind == "edge" else kind)
        if key not in TABLES:
            sys.exit("%s: %s arc on an %s" % (name, timing_type(arc), direction))
        for table_start, table_end, table in groups(arc, r"(\w+)\([^)]*\)\s*\{"):
            index = TABLES[key].get(table.group(1))
            if index is None:
                continue
            delta = deltas[name][index]
            if delta is None:
                sys.exit("%s: %s arc in the view but no figure to adjust it by" % (name, table.group(1)))
            start = pin_start + arc_start + table_start
            end = pin_start + arc_start + table_end
            edits.append((start, end, shifted(text[start:end], delta)))
            shifts.setdefault(key, {}).setdefault(name, []).append(delta)

# Every figure of the block must have found its arc
for name, (direction, figures) in block.items():
    for (kind_direction, kind), tables in TABLES.items():
        if kind_direction != direction or (direction == "output" and kind != role):
            continue
        for index in tables.values():
            if figures[index] is not None and name not in shifts.get((direction, kind), {}):
                sys.exit("%s: %s %s figure without an arc in %s" % (name, direction, kind, input_path))

open(output_path, "w").write(spliced(text, edits))

# REPORT
print("%s: %d tables of %s shifted by the block's derated figures from %s"
      % (output_path, len(edits), input_path, block_path))
for key in sorted(shifts):
    worst = {name: max(values) for name, values in shifts[key].items()}
    port = max(worst, key=worst.get)
    print("%-6s %-5s %4d ports, shift mean %6.1f ps, largest %6.1f ps (%s), smallest %6.1f ps"
          % (key[0], key[1], len(worst), statistics.mean(worst.values()), worst[port], port,
             min(min(values) for values in shifts[key].values())))

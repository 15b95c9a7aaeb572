import re
import sys

from liberty_groups import group_end, pins, spliced, timing_type


def output_arcs(text):
    arcs = {}
    for start, end, pin in pins(text):
        body = text[start:end]
        if not re.search(r"direction\s*:\s*output;", body):
            continue
        found = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            arc_end = group_end(body, timing.start())
            arc = body[timing.start():arc_end]
            if timing_type(arc) in ("rising_edge", "falling_edge"):
                found.append((start + timing.start(), start + arc_end, arc))
        arcs[pin.group(1)] = found
    return arcs


view_path, low_cap_path, output_path, library = sys.argv[1:5]
view = open(view_path).read()
low_cap = open(low_cap_path).read()
view_arcs = output_arcs(view)
low_cap_arcs = output_arcs(low_cap)

# CLOCK-TO-OUTPUT ARCS FROM THE LOW CAPACITANCE SESSION
if sorted(view_arcs) != sorted(low_cap_arcs):
    sys.exit("the two views have different outputs")
replacements = []
for name, arcs in view_arcs.items():
    others = low_cap_arcs[name]
    if len(arcs) != len(others):
        sys.exit("output %s has %d arcs in the view and %d in the low capacitance view"
                 % (name, len(arcs), len(others)))
    for (start, end, arc), (_, _, other) in zip(arcs, others):
        if re.search(r'related_pin\s*:\s*"[^"]+"', arc).group(0) != \
                re.search(r'related_pin\s*:\s*"[^"]+"', other).group(0):
            sys.exit("output %s has its arcs from other clocks in the two views" % name)
        replacements.append((start, end, other))

text = spliced(view, replacements)
text, count = re.subn(r"^library \(\S+\)", "library (%s)" % library, text, count=1, flags=re.M)
if count != 1:
    sys.exit("no library group in %s" % view_path)
open(output_path, "w").write(text)
timed = sum(1 for arcs in view_arcs.values() if arcs)
print("%s: clock-to-output arcs of %d outputs from %s, %d outputs untimed in both"
      % (output_path, timed, low_cap_path, len(view_arcs) - timed))

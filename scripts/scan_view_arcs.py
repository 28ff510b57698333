#!/usr/bin/env python3
"""Give a block's Liberty view the scan ports' arcs of shift mode.

A block's view is written from its functional SDC (flow/views.tcl), where
scan_mode holds the scan outputs low, so that they have no arc and the level
above could time them in neither mode. A second view of the same corner is
written from the shift SDC, where scan_clk clocks every register. This script
copies the first view and adds to each scan port (scan_in*, scan_out*) the
timing groups related to scan_clk that the shift view gives it, with the
lookup-table templates they use under names of their own.

Only the scan ports take arcs from the shift view. On the functional pins its
arcs are false in shift: scan_en selects SI at every scan flop, so no
functional input is captured, and the level above cuts the D pins of its own
scan flops, which are all that the functional outputs reach in shift. Writing
one view with both clocks free instead makes each clock mux a joint of two
ports, and the timing-model writer then lowers the slew limits of the link
ports before it to 32-40 ps.

usage: scan_view_arcs.py FUNC.lib SHIFT.lib OUT.lib

It exits 1, writing nothing, when the groups don't nest, when the two views
don't hold the same pins, when the shift view has no scan_clk arc, or when a
scan output is left without one.
"""

import re
import sys

CLOCK = "scan_clk"
PREFIX = "shift_"
PIN_RE = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*$')
TIMING_RE = re.compile(r'^\s*timing\s*\(\s*\)\s*\{\s*$')
TEMPLATE_RE = re.compile(r'^\s*lu_table_template\s*\(\s*([A-Za-z_0-9]+)\s*\)\s*\{\s*$')
RELATED_RE = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+?)"?\s*;\s*$')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;\s*$')
REFERENCE_RE = re.compile(r'\((template_[0-9]+)\)')


def fail(message):
    sys.stderr.write("scan_view_arcs: %s\n" % message)
    sys.exit(1)


def depth_change(line):
    # Liberty strings in these views hold no braces, and their comments none either.
    return line.count("{") - line.count("}")


def read_groups(path):
    """The file's lines, its templates and, for each pin, its place, direction and timing groups."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    templates = {}      # name -> (first line, last line)
    pins = {}           # name -> dict(end=index of closing line, direction, timing=[(first, last, related)])
    depth = 0
    open_groups = []    # (kind, name, depth before, first line)
    for index, line in enumerate(lines):
        kind = None
        match = PIN_RE.match(line)
        if match:
            kind, name = "pin", match.group(1)
        elif TIMING_RE.match(line):
            kind, name = "timing", None
        else:
            match = TEMPLATE_RE.match(line)
            if match:
                kind, name = "template", match.group(1)
        if kind:
            open_groups.append((kind, name, depth, index))
        elif open_groups and open_groups[-1][0] == "pin":
            match = DIRECTION_RE.match(line)
            if match:
                pins_direction = match.group(1)
                open_groups[-1] = open_groups[-1][:3] + (open_groups[-1][3], pins_direction)
        depth += depth_change(line)
        if depth < 0:
            fail("%s line %d: more groups close than open" % (path, index + 1))
        while open_groups and depth <= open_groups[-1][2]:
            group = open_groups.pop()
            if depth < group[2]:
                fail("%s line %d: the groups don't nest" % (path, index + 1))
            kind, name, _, first = group[:4]
            if kind == "template":
                if name in templates:
                    fail("%s: template %s is defined twice" % (path, name))
                templates[name] = (first, index)
            elif kind == "pin":
                entry = pins.setdefault(name, {"timing": []})
                if "end" in entry:
                    fail("%s: pin %s stands twice" % (path, name))
                entry["end"] = index
                entry["direction"] = group[4] if len(group) > 4 else None
            elif kind == "timing":
                owner = [g for g in open_groups if g[0] == "pin"]
                if not owner:
                    continue
                related = [m.group(1) for m in map(RELATED_RE.match, lines[first:index + 1]) if m]
                if len(related) > 1:
                    fail("%s line %d: a timing group with %d related pins" % (path, first + 1, len(related)))
                pins.setdefault(owner[-1][1], {"timing": []})["timing"].append(
                    (first, index, related[0] if related else None))
    if depth != 0 or open_groups:
        fail("%s: the file ends inside a group" % path)
    return lines, templates, pins


def main(argv):
    if len(argv) != 4:
        fail("usage: scan_view_arcs.py FUNC.lib SHIFT.lib OUT.lib")
    func_lines, func_templates, func_pins = read_groups(argv[1])
    shift_lines, shift_templates, shift_pins = read_groups(argv[2])
    if not func_templates:
        fail("%s holds no lookup-table template" % argv[1])
    if set(func_pins) != set(shift_pins):
        only = sorted(set(func_pins) ^ set(shift_pins))
        fail("the views hold different pins: %s" % " ".join(only[:5]))
    if not any(related == CLOCK for pin in shift_pins.values() for _, _, related in pin["timing"]):
        fail("%s has no timing arc related to %s" % (argv[2], CLOCK))

    # the shift view's timing groups on the scan ports, with their templates renamed
    inserts = {}        # index of the pin's closing line in the functional view -> lines
    used = set()
    outputs = 0
    arcs = 0
    for name, pin in sorted(func_pins.items()):
        if not name.startswith(("scan_in", "scan_out")):
            continue
        if any(related == CLOCK for _, _, related in pin["timing"]):
            fail("%s: pin %s already has a %s arc" % (argv[1], name, CLOCK))
        groups = [g for g in shift_pins[name]["timing"] if g[2] == CLOCK]
        if not groups:
            if name.startswith("scan_out"):
                fail("%s: scan output %s has no %s arc" % (argv[2], name, CLOCK))
            continue
        if name.startswith("scan_out"):
            outputs += 1
        added = []
        arcs += len(groups)
        for first, last, _ in groups:
            for line in shift_lines[first:last + 1]:
                for reference in REFERENCE_RE.findall(line):
                    if reference not in shift_templates:
                        fail("%s: template %s is not defined" % (argv[2], reference))
                    used.add(reference)
                added.append(REFERENCE_RE.sub(lambda m: "(%s%s)" % (PREFIX, m.group(1)), line))
        inserts[pin["end"]] = added
    if not outputs:
        fail("%s has no scan output" % argv[1])

    template_lines = []
    for name in sorted(used, key=lambda n: int(n.split("_")[1])):
        if PREFIX + name in func_templates:
            fail("%s: template %s%s is taken" % (argv[1], PREFIX, name))
        first, last = shift_templates[name]
        block = shift_lines[first:last + 1]
        block[0] = block[0].replace("(%s)" % name, "(%s%s)" % (PREFIX, name), 1)
        template_lines.extend(block)
    after_templates = max(last for _, last in func_templates.values())

    out = []
    for index, line in enumerate(func_lines):
        if index in inserts:
            out.extend(inserts[index])
        out.append(line)
        if index == after_templates:
            out.extend(template_lines)
    with open(argv[3], "w") as handle:
        handle.write("\n".join(out))
    print("scan_view_arcs: added %d %s arcs to %d scan ports (%d outputs), with %d templates"
          % (arcs, CLOCK, len(inserts), outputs, len(used)))


if __name__ == "__main__":
    main(sys.argv)

#!/usr/bin/env python3
"""Writes a copy of a timing model with one or more arcs 20 ps later or earlier, and prints the check entries that must fail."""

import re
import sys

SHIFT = 20.0

# Arc kinds: the timing group to look for, the table in it, the check entry,
# whether the check times the arc at every load, and the direction of the move
ARCS = {
    "setup": ("setup_rising", "rise_constraint", "input {} rise max", False, 1),
    "hold": ("hold_rising", "rise_constraint", "input {} rise min", False, 1),
    "clock_to_output": ("rising_edge", "cell_rise", "output {} rise min", True, 1),
    "clock_to_output_high_load": ("rising_edge", "cell_rise", "output {} rise min", True, 1),
    "clock_to_output_ahead_high_load": ("rising_edge", "cell_rise", "output {} rise max", True, -1),
}

if len(sys.argv) < 5 or any(kind not in ARCS for kind in sys.argv[4:]):
    sys.exit("usage: break_liberty.py SOURCE TARGET LOADS {" + ",".join(ARCS) + "}...")
source, target, kinds = sys.argv[1], sys.argv[2], sys.argv[4:]
loads = sorted(float(load) for load in sys.argv[3].split())
text = open(source).read()


def label(load):
    return f"{load:g}fF"


# Each kind moves the first arc of a pin that no earlier kind has moved. The
# whole table row moves, except for the high load kinds, which move only the
# points that the highest check load alone reaches.
damaged = set()
for kind in kinds:
    timing_type, table, entry, every_load, direction = ARCS[kind]
    pattern = (r'pin\("([^"]+)"\) \{\s*direction : \w+;\s*capacitance : ([0-9.]+);(?:(?!pin\().)*?timing_type : '
               + timing_type + r';\s*' + table + r'\(\w+\) \{\s*(?:index_1\("([^"]+)"\);\s*)?values\("([^"]+)"\)')
    arc = next((match for match in re.finditer(pattern, text, re.S) if match.group(1) not in damaged), None)
    if not arc:
        sys.exit(f"no {timing_type} arc in {source}")
    pin = arc.group(1)
    values = [float(value) for value in arc.group(4).split(",")]
    moved = range(len(values))
    entry_loads = loads if every_load else loads[:1]

    # The model sees the check load and at most the pin's own capacitance on
    # top. Every lower load must interpolate between points below the moved
    # ones.
    if kind.endswith("_high_load"):
        if len(loads) < 2:
            sys.exit(f"{kind} needs two check loads or more")
        index = [float(point) for point in arc.group(3).split(",")]
        capacitance = float(arc.group(2))
        lower = [point for point in index if point <= loads[-1]]
        uppers = [min([point for point in index if point >= load + capacitance] or [index[-1]]) for load in loads[:-1]]
        if not lower or lower[-1] <= max(uppers):
            sys.exit(f"the table of {pin} has no point between the two highest check loads")
        moved = [position for position, point in enumerate(index) if point >= lower[-1]]
        entry_loads = loads[-1:]

    for position in moved:
        values[position] += direction * SHIFT
    start, end = arc.span(4)
    text = text[:start] + ",".join(f"{value:.5f}" for value in values) + text[end:]
    damaged.add(pin)
    for load in entry_loads:
        print(entry.format(pin) + " " + label(load))

open(target, "w").write(text)

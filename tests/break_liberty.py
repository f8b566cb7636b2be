#!/usr/bin/env python3
"""Writes a copy of a timing model with one or more arcs 20 ps later or earlier, and prints the check entries that must fail, each with the side (optimistic or pessimistic) that the check must report."""

import re
import sys

SHIFT = 20.0

# Arc kinds: the timing group to look for, the table in it, the check entry,
# whether the check times the arc at every load, the direction of the move and
# the side that the check must report. A later setup or hold, or an earlier
# clock-to-output on a max path, makes the model pessimistic; the opposite
# moves make it optimistic.
# setup_ahead:PIN moves the setup arc of the named input 20 ps earlier. Given
# an input whose paths end in two path groups, it fails only a check that
# holds the model to the worst slack of both.
ARCS = {
    "setup": ("setup_rising", "rise_constraint", "input {} rise max", False, 1, "pessimistic"),
    "setup_ahead": ("setup_rising", "rise_constraint", "input {} rise max", False, -1, "optimistic"),
    "hold": ("hold_rising", "rise_constraint", "input {} rise min", False, 1, "pessimistic"),
    "clock_to_output": ("rising_edge", "cell_rise", "output {} rise min", True, 1, "optimistic"),
    "clock_to_output_high_load": ("rising_edge", "cell_rise", "output {} rise min", True, 1, "optimistic"),
    "clock_to_output_ahead_high_load": ("rising_edge", "cell_rise", "output {} rise max", True, -1, "optimistic"),
}

requests = [argument.partition(":") for argument in sys.argv[4:]]
if len(sys.argv) < 5 or any(kind not in ARCS or bool(named) != (kind == "setup_ahead") for kind, _, named in requests):
    sys.exit("usage: break_liberty.py SOURCE TARGET LOADS {" + ",".join(ARCS) + "}... (setup_ahead:PIN)")
source, target = sys.argv[1], sys.argv[2]
loads = sorted(float(load) for load in sys.argv[3].split())
text = open(source).read()


def label(load):
    return f"{load:g}fF"


# Each kind moves the first arc of a pin that no earlier kind has moved, or
# of the pin that it names. The whole table row moves, except for the high
# load kinds, which move only the points that the highest check load alone
# reaches.
damaged = set()
for kind, _, named in requests:
    timing_type, table, entry, every_load, direction, side = ARCS[kind]
    pattern = (r'pin\("([^"]+)"\) \{\s*direction : \w+;\s*capacitance : ([0-9.]+);(?:(?!pin\().)*?timing_type : '
               + timing_type + r';\s*' + table + r'\(\w+\) \{\s*(?:index_1\("([^"]+)"\);\s*)?values\("([^"]+)"\)')
    arc = next((match for match in re.finditer(pattern, text, re.S)
                if match.group(1) not in damaged and (not named or match.group(1) == named)), None)
    if not arc:
        sys.exit(f"no {timing_type} arc {'of ' + named + ' ' if named else ''}in {source}")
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
        print(entry.format(pin) + " " + label(load) + " " + side)

open(target, "w").write(text)

#!/usr/bin/env python3
"""Writes a copy of a timing model with one or more arcs 20 ps later, and prints the check entry that each must fail."""

import re
import sys

SHIFT = 20.0

# Arc kinds: the timing group to look for, the table in it, and the check entry
ARCS = {
    "setup": ("setup_rising", r"rise_constraint\(scalar\) \{\s*", "input {} rise max"),
    "hold": ("hold_rising", r"rise_constraint\(scalar\) \{\s*", "input {} rise min"),
    "clock_to_output": ("rising_edge", r"cell_rise\(\w+\) \{\s*index_1\(\"[^\"]*\"\);\s*", "output {} rise min"),
}

if len(sys.argv) < 4 or any(kind not in ARCS for kind in sys.argv[3:]):
    sys.exit("usage: break_liberty.py SOURCE TARGET {" + ",".join(ARCS) + "}...")
source, target, kinds = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

# The first pin with such an arc gets the whole row of its table moved.
for kind in kinds:
    timing_type, table, entry = ARCS[kind]
    arc = re.search(r'pin\("([^"]+)"\) \{(?:(?!pin\().)*?timing_type : ' + timing_type + r';\s*' + table
                    + r'values\("([^"]+)"\)', text, re.S)
    if not arc:
        sys.exit(f"no {timing_type} arc in {source}")
    values = ",".join(f"{float(value) + SHIFT:.5f}" for value in arc.group(2).split(","))
    start, end = arc.span(2)
    text = text[:start] + values + text[end:]
    print(entry.format(arc.group(1)))

open(target, "w").write(text)

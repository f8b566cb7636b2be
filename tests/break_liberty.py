#!/usr/bin/env python3
"""Writes a copy of a timing model with the setup of its first constrained input, rising data, 20 ps later."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
arc = re.search(r'pin\("([^"]+)"\) \{(?:(?!pin\().)*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("(-?[0-9.]+)"\)',
                text, re.S)
if not arc:
    sys.exit("no setup arc in " + source)
value = float(arc.group(2))
start, end = arc.span(2)
open(target, "w").write(text[:start] + f"{value + 20:.5f}" + text[end:])
print(arc.group(1))

#!/usr/bin/env python3
"""Writes a copy of an abstract LEF with an M7 obstruction inside the first reserved band of the DEF."""

import re
import sys

source, design, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
definition = open(design).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", definition, re.M).group(1))
band = re.search(r"- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition)
if not band:
    sys.exit("no reserved band in " + design)
centre = (int(band.group(1)) + int(band.group(3))) / 2 / dbu
rect = f"     RECT  {centre - 0.5:.3f} 20.000 {centre + 0.5:.3f} 30.000 ;\n"
obstruction = re.search(r"^  OBS\n", text, re.M)
if not obstruction:
    sys.exit("no OBS section in " + source)
start = obstruction.end()
open(target, "w").write(text[:start] + "    LAYER M7 ;\n" + rect + text[start:])

#!/usr/bin/env python3
"""Writes a copy of a DEF with one supply stripe on M7 inside the first reserved band."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
band = re.search(r"- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not band:
    sys.exit("no reserved band in " + source)
x = (int(band.group(1)) + int(band.group(3))) // 2
stripe = f"\n      NEW M7 400 + SHAPE STRIPE ( {x} 2000 ) ( {x} 6000 )"
start = text.index("\nSPECIALNETS ")
end = text.index(";", text.index("+ ROUTED", start))
open(target, "w").write(text[:end] + stripe + text[end:])

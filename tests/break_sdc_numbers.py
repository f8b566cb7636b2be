#!/usr/bin/env python3
"""Writes a copy of a numbered port SDC with the first single-port -max output delay 20 ps larger, and prints that port."""

import re
import sys

SHIFT = 20.0

if len(sys.argv) != 3:
    sys.exit("usage: break_sdc_numbers.py SOURCE TARGET")
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

delay = re.search(r"^set_output_delay -clock \w+ -max (-?[0-9.]+) \[get_ports \{?([\w\[\]]+)\}?\]$", text, re.M)
if not delay:
    sys.exit(f"no single-port output delay in {source}")
start, end = delay.span(1)
open(target, "w").write(text[:start] + f"{float(delay.group(1)) + SHIFT:.3f}" + text[end:])
print(delay.group(2))

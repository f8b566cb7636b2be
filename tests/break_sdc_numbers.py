#!/usr/bin/env python3
"""Writes a copy of a numbered port SDC with one change, and prints what the check must name in its misses.

Without a period, the first single-port -max output delay is 20 ps larger and the port is printed. With a
period, the core clock takes it instead of its own, as if the port SDC came from another configuration.
"""

import re
import sys

SHIFT = 20.0

if len(sys.argv) not in (3, 4):
    sys.exit("usage: break_sdc_numbers.py SOURCE TARGET [CORE_PERIOD]")
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

if len(sys.argv) == 4:
    period = re.search(r"^set core_period ([0-9.]+)$", text, re.M)
    if not period:
        sys.exit(f"no core period in {source}")
    if float(period.group(1)) == float(sys.argv[3]):
        sys.exit(f"the core period of {source} is {sys.argv[3]} ps already")
    start, end = period.span(1)
    open(target, "w").write(text[:start] + sys.argv[3] + text[end:])
    print("create_clock -name core_clk")
    sys.exit(0)

delay = re.search(r"^set_output_delay -clock \w+ -max (-?[0-9.]+) \[get_ports \{?([\w\[\]]+)\}?\]$", text, re.M)
if not delay:
    sys.exit(f"no single-port output delay in {source}")
start, end = delay.span(1)
open(target, "w").write(text[:start] + f"{float(delay.group(1)) + SHIFT:.3f}" + text[end:])
print(delay.group(2))

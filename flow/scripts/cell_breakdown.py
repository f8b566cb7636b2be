#!/usr/bin/env python3
# Cell counts and area of a flat ASAP7 netlist, by class and by unit

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

CLASSES = [
    ("flip-flops", re.compile(r"^(DFF|SDF|DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers and inverters", re.compile(r"^(BUF|INV|HB)")),
    ("tie cells", re.compile(r"^TIE")),
    ("physical cells", re.compile(r"^(TAPCELL|FILL|DECAP)")),
]
OTHER = "other logic"
MACRO = "macros"
CLASS_ORDER = [name for name, _ in CLASSES] + [OTHER, MACRO]

# Cells that a unit is known by. Every other cell is counted with the ones
# that it feeds.
ENDPOINT_CLASSES = {"flip-flops", "clock gates", MACRO}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=\#])
""", re.X)


def fail(message):
    sys.exit(f"cell_breakdown: {message}")


# LEF sizes and pin directions
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = {"size": None, "pins": {}, "block": False}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    master["block"] = True
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                    master["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, master in masters.items():
        if master["size"] is None:
            fail(f"{name} has no SIZE in the LEF files")
    return masters


def cell_class(master_name, master):
    if master["block"]:
        return MACRO
    for name, pattern in CLASSES:
        if pattern.match(master_name):
            return name
    return OTHER


# Netlist tokens
def tokens(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = re.sub(r"\\(.)", r"\1", value[1:])
            kind = "name"
        yield kind, value


class Netlist:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.lookahead = next(self.stream, None)
        self.buses = {}
        self.ports = {}
        self.instances = []
        self.aliases = []
        self.parse()

    def peek(self):
        return self.lookahead[1] if self.lookahead else None

    def take(self, expected=None):
        if self.lookahead is None:
            fail(f"{self.path}: ends early")
        kind, value = self.lookahead
        if expected is not None and value != expected:
            fail(f"{self.path}: expected '{expected}', found '{value}'")
        self.lookahead = next(self.stream, None)
        return kind, value

    def parse(self):
        modules = 0
        while self.lookahead is not None:
            self.take("module")
            modules += 1
            if modules > 1:
                fail(f"{self.path}: more than one module, so the netlist is not flat")
            self.take()
            while self.take()[1] != ";":
                pass
            self.module_body()

    def module_body(self):
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                return
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    fail(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.aliases.extend(zip(left, right))
            else:
                self.instance()

    def declaration(self):
        _, direction = self.take()
        bits = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bits = (msb, lsb)
        while True:
            _, name = self.take()
            if bits is not None:
                self.buses[name] = bits
            if direction != "wire":
                self.ports[name] = direction
            if self.take()[1] == ";":
                return

    def bus_bits(self, name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    # One entry per bit, MSB first, None for a constant
    def expression(self):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        kind, value = self.take()
        if kind == "number":
            width = re.match(r"(\d*)'", value)
            return [None] * int(width.group(1) or 32) if width else [None] * 32
        if kind != "name":
            fail(f"{self.path}: unexpected '{value}' in a connection")
        if self.peek() == "[":
            self.take()
            msb = int(self.take()[1])
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take()[1])
            self.take("]")
            return self.bus_bits(value, msb, lsb)
        if value in self.buses:
            return self.bus_bits(value, *self.buses[value])
        return [(value, None)]

    def instance(self):
        kind, master = self.take()
        if kind != "name":
            fail(f"{self.path}: unexpected '{master}'")
        if self.peek() == "#":
            fail(f"{self.path}: parameters on instance of {master}")
        _, name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            _, pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((name, master, pins))


# Unit of a named cell
def unit_of(name, expand):
    scopes = name.split(".")
    if len(scopes) < 2:
        return "(top)"
    unit = scopes[0]
    if unit in expand and len(scopes) > 2 and re.search(r"\[\d+\]$", scopes[1]):
        return f"{unit}.{scopes[1]}"
    return unit


def breakdown(netlist, masters, expand):
    parent = {}

    def root(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in netlist.aliases:
        if left is not None and right is not None:
            parent[root(left)] = root(right)

    cells = []
    sinks = defaultdict(list)
    outputs = defaultdict(list)
    for name, master_name, pins in netlist.instances:
        master = masters.get(master_name)
        if master is None:
            fail(f"{master_name} ({name}) is in none of the LEF files")
        width, height = master["size"]
        kind = cell_class(master_name, master)
        index = len(cells)
        cells.append({"name": name, "class": kind, "area": width * height})
        for pin, bits in pins.items():
            direction = master["pins"].get(pin)
            if direction is None:
                fail(f"{master_name} has no pin {pin} ({name})")
            for bit in bits:
                if bit is None:
                    continue
                if direction == "OUTPUT":
                    outputs[index].append(root(bit))
                else:
                    sinks[root(bit)].append(index)

    port_nets = set()
    for port, direction in netlist.ports.items():
        if direction != "output":
            continue
        bits = netlist.bus_bits(port, *netlist.buses[port]) if port in netlist.buses else [(port, None)]
        port_nets.update(root(bit) for bit in bits)

    # Units of the endpoints
    units = ["(ports)"]
    unit_index = {"(ports)": 0}
    masks = [None] * len(cells)
    for index, cell in enumerate(cells):
        if cell["class"] in ENDPOINT_CLASSES:
            unit = unit_of(cell["name"], expand)
            if unit not in unit_index:
                unit_index[unit] = len(units)
                units.append(unit)
            masks[index] = 1 << unit_index[unit]

    # Fanout cones, walked without recursion
    state = [0] * len(cells)
    for start in range(len(cells)):
        if masks[start] is not None:
            continue
        stack = [start]
        while stack:
            index = stack[-1]
            if state[index] == 0:
                state[index] = 1
                for net in outputs[index]:
                    for sink in sinks[net]:
                        if masks[sink] is None:
                            if state[sink] == 1:
                                fail(f"combinational loop through {cells[sink]['name']}")
                            if state[sink] == 0:
                                stack.append(sink)
                continue
            stack.pop()
            if state[index] == 2:
                continue
            mask = 0
            for net in outputs[index]:
                if net in port_nets:
                    mask |= 1
                for sink in sinks[net]:
                    mask |= masks[sink]
            masks[index] = mask
            state[index] = 2

    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    for index, cell in enumerate(cells):
        by_class[cell["class"]][0] += 1
        by_class[cell["class"]][1] += cell["area"]
        if cell["class"] == MACRO:
            continue
        if cell["class"] == "physical cells":
            shares = ["(physical)"]
        else:
            shares = [unit for bit, unit in enumerate(units) if masks[index] >> bit & 1] or ["(unloaded)"]
        for unit in shares:
            by_unit[unit][cell["class"]] += 1 / len(shares)
            by_unit[unit]["area"] += cell["area"] / len(shares)
    return by_class, by_unit


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms/asap7/lef")
    parser = argparse.ArgumentParser(description="ASAP7 cell breakdown of a flat netlist")
    parser.add_argument("netlist", help="Yosys or OpenROAD Verilog netlist")
    parser.add_argument("--lef", action="append",
                        help="LEF file (default: the L and SL cell LEFs and the fakeram LEFs)")
    parser.add_argument("--expand", action="append", default=[],
                        help="split this unit by its generate-loop scopes, for example u_hidden")
    arguments = parser.parse_args()

    lefs = arguments.lef or [
        os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    ] + sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
    for path in lefs:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
    masters = read_lef(lefs)
    netlist = Netlist(arguments.netlist)
    if not netlist.instances:
        fail(f"{arguments.netlist} has no cells")
    by_class, by_unit = breakdown(netlist, masters, set(arguments.expand))

    # Classes
    print(f"Netlist {arguments.netlist}")
    print()
    print(f"{'class':<24}{'cells':>9}{'area (um2)':>14}")
    total_cells = 0
    total_area = 0.0
    for name in CLASS_ORDER:
        if name not in by_class:
            continue
        count, area = by_class[name]
        print(f"{name:<24}{count:>9,}{area:>14,.1f}")
        if name != MACRO:
            total_cells += count
            total_area += area
    print(f"{'standard cells':<24}{total_cells:>9,}{total_area:>14,.1f}")
    if "physical cells" in by_class:
        count, area = by_class["physical cells"]
        print(f"{'without physical cells':<24}{total_cells - count:>9,}{total_area - area:>14,.1f}")
    print()

    # Units
    # A cell that feeds several units is shared out equally among them.
    columns = [name for name in CLASS_ORDER if name in by_class and name != MACRO]
    headings = {"flip-flops": "flops", "clock gates": "gates", "buffers and inverters": "buf/inv",
                "tie cells": "tie", "physical cells": "physical", OTHER: "other"}
    print(f"{'unit':<24}" + "".join(f"{headings[name]:>10}" for name in columns)
          + f"{'cells':>10}{'area (um2)':>12}")
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name][c] for c in columns)):
        counts = by_unit[unit]
        cells = sum(counts[name] for name in columns)
        print(f"{unit:<24}" + "".join(f"{counts[name]:>10,.0f}" for name in columns)
              + f"{cells:>10,.0f}{counts['area']:>12,.1f}")


if __name__ == "__main__":
    main()

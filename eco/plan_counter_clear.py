#!/usr/bin/env python3
"""Netlist patch of the counter clear, planned on release 1.1's final netlist.

Usage: plan_counter_clear.py NETLIST DEF PATCH

The clear is built from spare cells only. We find the nets that already
carry the address literals, the write strobe and the reset by simulating the
netlist bit-parallel over every address, and we find each counter's reset
pins (the input pins of its next-state logic and of its clock gate's enable
cell that see the core reset). Those pins move onto the counter's own reset
nets, which also carry the clear. The patched netlist is then simulated
against the original with the reset replaced by reset-or-clear, and the patch
is written only if every register input and output port agrees.
"""

import glob
import gzip
import os
import re
import sys
import zlib

LIBERTY = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lib/NLDM"

COUNTERS = 6
ADDRESS_BITS = range(2, 16)
WIDTH = 1 << 17
MASK = (1 << WIDTH) - 1


# Liberty pin directions and functions
def read_liberty():
    cells = {}
    for path in glob.glob(LIBERTY + "/*_SS_*") + glob.glob(LIBERTY + "/fakeram*.lib"):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    if not cells:
        sys.exit(f"no Liberty found under {LIBERTY}")
    return cells


# Flat netlist
class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.insts = {}
        text = open(path).read()
        for match in re.finditer(r'^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);', text, re.M | re.S):
            master, name, body = match.groups()
            if master in ("module", "wire", "input", "output", "assign"):
                continue
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            if master not in cells:
                sys.exit(f"cell {master} of {name} has no Liberty")
            pins = dict(re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body))
            self.insts[name.lstrip("\\")] = [master, {p: n.strip() for p, n in pins.items()}]
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                direction = self.cells[master].get(pin, (None, None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def direction(self, name, pin):
        return self.cells[self.insts[name][0]].get(pin, (None, None))[0]

    def sequential(self, name):
        return self.insts[name][0].startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram", "ASYNC"))


# Bit-parallel simulation
def variable(bit):
    pattern = ((1 << (1 << bit)) - 1) << (1 << bit)
    length = 2 << bit
    while length < WIDTH:
        pattern |= pattern << length
        length *= 2
    return pattern & MASK


def noise(net):
    state = zlib.crc32(net.encode())
    words = []
    for _ in range(WIDTH // 64):
        state = (state * 6364136223846793005 + 1442695040888963407) & (2**64 - 1)
        words.append(state)
    return int.from_bytes(b"".join(w.to_bytes(8, "little") for w in words), "little")


class Simulation:
    def __init__(self, netlist, inputs):
        self.netlist = netlist
        self.value = dict(inputs)
        self.code = {}

    def __call__(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in netlist.driver:
                self.value[current] = noise(current)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.insts[name]
            if master.startswith("TIELO"):
                self.value[current] = 0
            elif master.startswith("TIEHI"):
                self.value[current] = MASK
            elif netlist.sequential(name):
                self.value[current] = noise(current)
            else:
                function = netlist.cells[master][pin][1]
                names = re.findall(r"\b[A-Z]\w*\b", function)
                missing = [pins[p] for p in names if pins[p] not in self.value]
                if missing:
                    stack.extend(missing)
                    continue
                if function not in self.code:
                    self.code[function] = compile(
                        function.replace("!", "~").replace("*", "&").replace("+", "|"), function, "eval")
                self.value[current] = eval(self.code[function], {}, {p: self.value[pins[p]] for p in names}) & MASK
            stack.pop()
        return self.value[net]


def inside(netlist, net, sources, limit=2000):
    """Whether every path back from the net ends on one of the sources."""
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current in sources:
            continue
        seen.add(current)
        if len(seen) > limit or current not in netlist.driver:
            return False
        name, _ = netlist.driver[current]
        if netlist.sequential(name) or netlist.insts[name][0].startswith("TIE"):
            return False
        stack.extend(n for p, n in netlist.insts[name][1].items() if netlist.direction(name, p) == "input")
    return True


def flop_output(netlist, pattern):
    for name, (master, pins) in netlist.insts.items():
        if re.fullmatch(pattern, name):
            return pins["QN"]
    sys.exit(f"no flip-flop matches {pattern}")


def source_inputs(netlist, reset):
    """Stored values of the address, strobe and reset flip-flops (QN outputs)."""
    inputs = {}
    for bit in ADDRESS_BITS:
        net = flop_output(netlist, r"u_ahb_bridge\.hold_addr\\?\[%d\\?\]\$\S*" % bit)
        inputs[net] = ~variable(bit - 2) & MASK
    inputs[flop_output(netlist, r"u_ahb_bridge\.creq_valid\$\S*")] = ~variable(14) & MASK
    inputs[flop_output(netlist, r"u_ahb_bridge\.creq_write\$\S*")] = ~variable(15) & MASK
    inputs[flop_output(netlist, r"u_core_reset\.rst_out\$_DFF_PN0_")] = reset
    return inputs


# Placement
def positions(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", section, re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def main():
    netlist_path, def_path, patch_path = sys.argv[1:4]
    cells = read_liberty()
    netlist = Netlist(netlist_path, cells)
    places = positions(def_path)

    reset = variable(16)
    simulation = Simulation(netlist, source_inputs(netlist, reset))

    # Functions that the patch needs
    literal = {}
    for bit in ADDRESS_BITS:
        literal[f"a{bit}"] = variable(bit - 2)
        literal[f"!a{bit}"] = ~variable(bit - 2) & MASK
    strobe = variable(14) & variable(15)
    upper = variable(4)
    for bit in range(7, 16):
        upper &= ~variable(bit - 2)
    upper &= MASK
    wanted = dict(literal)
    wanted.update({"strobe": strobe, "upper": upper, "rst": reset, "rst_n": ~reset & MASK})

    # Nets that carry them, nearest driver first later
    # The simulation covers every value of the address, strobe and reset
    # flip-flops, so a net is taken only if those alone drive it.
    sources = set(simulation.value)
    reset_source = {flop_output(netlist, r"u_core_reset\.rst_out\$_DFF_PN0_")}
    carriers = {key: [] for key in wanted}
    by_value = {value: key for key, value in wanted.items()}
    for net in list(netlist.driver) + list(sources):
        key = by_value.get(simulation(net))
        if not key or net in carriers[key]:
            continue
        if inside(netlist, net, reset_source if key.startswith("rst") else sources - reset_source):
            carriers[key].append(net)
    reset_nets = set(carriers["rst"]) | set(carriers["rst_n"])
    for key in ("a2", "!a2", "a3", "!a3", "a4", "!a4", "!a5", "strobe", "upper", "rst", "rst_n"):
        if not carriers[key]:
            sys.exit(f"no net carries {key}")

    # Reset pins of each counter
    clock_gate_enable = {}
    reset_pins = {}
    gate_pins = {}
    gate_names = {}
    for counter in range(COUNTERS):
        flops = [n for n in netlist.insts
                 if (m := re.fullmatch(r"u_csr\.counter\\?\[(\d+)\\?\]\$\S*", n)) and int(m.group(1)) // 32 == counter]
        if len(flops) != 32:
            sys.exit(f"counter {counter}: {len(flops)} flip-flops")
        gate = f"u_csr.g_counter\\[{counter}\\].u_gate.u_icg"
        gate = next((n for n in netlist.insts if n.replace("\\", "") == gate.replace("\\", "")), None)
        if gate is None:
            sys.exit(f"counter {counter}: no clock gate")
        clock_gate_enable[counter] = netlist.insts[gate][1]["ENA"]
        gate_names[counter] = gate

        pins = []
        cone = set()
        stack = [netlist.insts[f][1]["D"] for f in flops] + [clock_gate_enable[counter]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in netlist.driver:
                continue
            seen.add(net)
            name, _ = netlist.driver[net]
            if netlist.sequential(name):
                continue
            cone.add(name)
            for pin, input_net in netlist.insts[name][1].items():
                if netlist.direction(name, pin) != "input":
                    continue
                if input_net in reset_nets:
                    polarity = "rst" if input_net in carriers["rst"] else "rst_n"
                    pins.append((name, pin, polarity))
                else:
                    stack.append(input_net)
        reset_pins[counter] = pins

        # Cells that only the clock gate's enable sees
        gate_cells = set()
        stack = [clock_gate_enable[counter]]
        while stack:
            net = stack.pop()
            if net in reset_nets or net not in netlist.driver:
                continue
            name, _ = netlist.driver[net]
            if netlist.sequential(name) or name in gate_cells:
                continue
            gate_cells.add(name)
            stack.extend(n for p, n in netlist.insts[name][1].items() if netlist.direction(name, p) == "input")
        data_cells = set()
        stack = [netlist.insts[f][1]["D"] for f in flops]
        while stack:
            net = stack.pop()
            if net in reset_nets or net not in netlist.driver:
                continue
            name, _ = netlist.driver[net]
            if netlist.sequential(name) or name in data_cells:
                continue
            data_cells.add(name)
            stack.extend(n for p, n in netlist.insts[name][1].items() if netlist.direction(name, p) == "input")
        gate_pins[counter] = [p for p in pins if p[0] in gate_cells - data_cells]
        print(f"counter {counter}: {len(cone)} cells in the cone, {len(pins)} reset pins")

    # Spares, free ones only
    # Release 1.1's scan-enable wiring runs over spare_5_1_buf, so its pins
    # have no access while that wiring is held: every routing with it taken
    # ended on a short to scan_en_leaf_21.
    blocked = {"spare_5_1_buf"}
    spares = {}
    for name, (master, pins) in netlist.insts.items():
        match = re.fullmatch(r"spare_(\d+)_(\d+)_(nand2|nor2|inv|buf|aoi21)", name)
        if not match:
            continue
        tie = f"spare_{match.group(1)}_{match.group(2)}_low"
        free = all(net == tie for pin, net in pins.items() if netlist.direction(name, pin) == "input")
        free &= not any(netlist.loads.get(net) for pin, net in pins.items() if netlist.direction(name, pin) == "output")
        if free and name in places and name not in blocked:
            spares[name] = (match.group(3), places[name], tie)

    # Logic of the clear
    # A clear is upper & strobe & !a5 & (a4, a3, a2) = counter. The upper
    # address bits come last, at about 320 ps at SS, so every other term is
    # decoded first and the upper bits join in the AOI21 that also takes the
    # reset. AOI21 serves as NOR2 with A1 and A2 on one net, and as NAND2 with
    # B left on its tie.
    nodes = []

    def node(name, function, inputs, near):
        nodes.append({"name": name, "function": function, "inputs": inputs, "near": near})
        return name

    def centre_of(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    counter_centre = {c: centre_of([places[p[0]] for p in reset_pins[c]]) for c in range(COUNTERS)}
    csr_centre = centre_of(list(counter_centre.values()))
    decode_centre = centre_of([places[netlist.driver[carriers[k][0]][0]] for k in ("a4", "a3", "strobe")])
    middle = centre_of([decode_centre, csr_centre])

    # The upper address bits are buffered twice, once for the counters' reset
    # nets and once for the clock gates, so that neither buffer carries twelve
    # loads on the latest path of the clear.
    gate_centre = centre_of([places[gate_names[c]] for c in range(COUNTERS)])
    upper_reset = node("eco_clear_upper", "buf", ["upper"], csr_centre)
    upper_gate = node("eco_clear_upper_gate", "buf", ["upper"], gate_centre)
    pair_literals = {0: ("a4", "a3"), 1: ("a4", "!a3"), 2: ("!a4", "a3")}
    pair_nets = {}
    for pair, (first, second) in pair_literals.items():
        decoded = node(f"eco_clear_pair{pair}", "nor2", [first, second], decode_centre)
        pair_nets[pair] = node(f"eco_clear_pair{pair}_n", "nand2", [decoded, "strobe"], middle)
    # low_n[0] is a5 | a2 and low_n[1] is a5 | !a2
    low_n = {0: node("eco_clear_low0_n", "nand2", ["!a5", "!a2"], middle),
             1: node("eco_clear_low1_n", "nand2", ["!a5", "a2"], middle)}

    for counter in range(COUNTERS):
        centre = counter_centre[counter]
        select = node(f"eco_clear{counter}_select", "nor2", [pair_nets[counter // 2], low_n[counter % 2]], centre)
        # Each polarity gets a buffer, since a pin set spreads over 20 um.
        reset_n = node(f"eco_clear{counter}_reset_n_pre", "aoi21", [upper_reset, select, "rst"], centre)
        node(f"eco_clear{counter}_reset_n", "buf", [reset_n], centre)
        buffer = node(f"eco_clear{counter}_reset", "buf", [f"eco_clear{counter}_reset_pre"], centre)
        node(f"eco_clear{counter}_reset_pre", "inv", [reset_n], ("between", reset_n, buffer))

        # The clock gate's enable is taken at the gate, where it arrives from
        # cells that can sit far off (the seed counter's at the seed port),
        # and the clear is added to it there.
        gate = gate_names[counter]
        enable_n = node(f"eco_clear{counter}_enable_n", "aoi21",
                        [upper_gate, select, "net:" + clock_gate_enable[counter]], places[gate])
        node(f"eco_clear{counter}_enable", "inv", [enable_n], places[gate])

    # Spare for each node, nearest first, scarce kinds first
    kinds = {"aoi21": ("aoi21",), "nand2": ("nand2", "aoi21"), "nor2": ("nor2", "aoi21"), "inv": ("inv",), "buf": ("buf",)}
    order = ["aoi21", "buf", "inv", "nor2", "nand2"]
    used = {}
    assigned = {}
    for item in sorted(nodes, key=lambda n: order.index(n["function"])):
        near = item["near"]
        if near[0] == "between":
            near = centre_of([spares[assigned[near[1]]][1], spares[assigned[near[2]]][1]])
        options = [(abs(place[0] - near[0]) + abs(place[1] - near[1]), name)
                   for name, (kind, place, tie) in spares.items()
                   if kind in kinds[item["function"]] and name not in used]
        if not options:
            sys.exit(f"no spare left for {item['name']}")
        item["spare"] = min(options)[1]
        used[item["spare"]] = item
        assigned[item["name"]] = item["spare"]

    def carrier(key, near):
        nets = carriers[key]
        return min(nets, key=lambda n: abs(places.get(netlist.driver.get(n, ("", ""))[0], near)[0] - near[0])
                   + abs(places.get(netlist.driver.get(n, ("", ""))[0], near)[1] - near[1]))

    # Names as the database holds them, brackets of escaped names escaped
    def database_name(name, instance=False):
        if instance or name.startswith("\\"):
            return name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")
        return name

    # Patch lines and the patched netlist
    original = Netlist.__new__(Netlist)
    original.__dict__.update(netlist.__dict__)
    original.insts = {k: [v[0], dict(v[1])] for k, v in netlist.insts.items()}
    lines = []
    for item in nodes:
        spare = item["spare"]
        kind = spares[spare][0]
        place = spares[spare][1]
        inputs = [i if i.startswith("eco_") else i[4:] if i.startswith("net:") else carrier(i, place)
                  for i in item["inputs"]]
        lines.append(f"use {spare}")
        lines.append(f"net {item['name']}")
        pins = netlist.insts[spare][1]
        if kind in ("nand2", "nor2"):
            connections = [("A", inputs[0]), ("B", inputs[1])]
        elif kind == "aoi21" and item["function"] == "aoi21":
            connections = [("A1", inputs[0]), ("A2", inputs[1]), ("B", inputs[2])]
        elif kind == "aoi21" and item["function"] == "nor2":
            connections = [("A1", inputs[0]), ("A2", inputs[0]), ("B", inputs[1])]
        elif kind == "aoi21":
            connections = [("A1", inputs[0]), ("A2", inputs[1])]
        else:
            connections = [("A", inputs[0])]
        connections.append(("Y", item["name"]))
        for pin, net in connections:
            lines.append(f"connect {spare}/{pin} {database_name(net)}")
            pins[pin] = net
    for counter in range(COUNTERS):
        for name, pin, polarity in reset_pins[counter]:
            if (name, pin, polarity) in gate_pins[counter]:
                continue
            net = f"eco_clear{counter}_reset" if polarity == "rst" else f"eco_clear{counter}_reset_n"
            lines.append(f"move {database_name(name, True)}/{pin} {net}")
            netlist.insts[name][1][pin] = net
        lines.append(f"move {database_name(gate_names[counter], True)}/ENA eco_clear{counter}_enable")
        netlist.insts[gate_names[counter]][1]["ENA"] = f"eco_clear{counter}_enable"
    netlist.index()

    # Check against the original with reset-or-clear in place of the reset
    select = {}
    for counter in range(COUNTERS):
        value = strobe & upper & ~variable(3) & MASK
        for bit, wanted_bit in zip((0, 1, 2), ((counter >> 0) & 1, (counter >> 1) & 1, (counter >> 2) & 1)):
            value &= variable(bit) if wanted_bit else ~variable(bit) & MASK
        select[counter] = value
    patched = Simulation(netlist, source_inputs(netlist, reset))
    reference = [Simulation(original, source_inputs(original, reset | select[c])) for c in range(COUNTERS)]
    plain = Simulation(original, source_inputs(original, reset))
    checked = 0
    for name, (master, pins) in original.insts.items():
        ends = [pins[p] for p in pins if original.direction(name, p) == "input"
                and (original.sequential(name) or master.startswith("fakeram"))]
        counter = None
        match = re.fullmatch(r"u_csr\.counter\\?\[(\d+)\\?\]\$\S*", name)
        if match:
            counter = int(match.group(1)) // 32
        match = re.fullmatch(r"u_csr\.g_counter\\?\[(\d)\\?\]\.u_gate\.u_icg", name)
        if match:
            counter = int(match.group(1))
        for pin, net in pins.items():
            if original.direction(name, pin) != "input" or not (original.sequential(name) or master.startswith("fakeram")):
                continue
            expected = (reference[counter] if counter is not None else plain)(net)
            if patched(netlist.insts[name][1][pin]) != expected:
                sys.exit(f"patched netlist differs at {name}/{pin}")
            checked += 1
    print(f"{checked} register and macro inputs agree with the clear's function")

    with open(patch_path, "w") as out:
        out.write("# Counter clear of release 1.2 on release 1.1's final netlist\n")
        out.write(f"# Generated by eco/plan_counter_clear.py, do not edit. {len(used)} spares, "
                  f"{sum(len(p) for p in reset_pins.values())} moved pins.\n")
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Pin, supply and reserved-band tables of oviedo_dss from a DEF, for the integration notes."""

import re
import sys
from collections import OrderedDict

DEFAULT_DEF = "build/oviedo_dss/final/final.def"
DEFAULT_OUTPUT = "doc/pins.rst"
EDGES = ("north", "east", "south", "west")
PORT_ORDER = ("core_clk", "core_rst_n", "fabric_clk", "fabric_rst_n", "hit_", "seed_", "ahb_", "scan_")


def fail(message):
    print(f"PIN TABLE ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip()]


# DEF orientation applied to a pin shape's offset from its placement point
def orient(x, y, orientation):
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orientation not in turns:
        fail(f"unknown orientation {orientation}")
    return turns[orientation]


def read_pins(statements, dbu):
    pins = []
    for item in statements:
        name = item.split()[1]
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        shapes = re.findall(r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if not (direction and place and shapes):
            fail(f"pin {name} is not placed or has no shape: '{item[:80]}'")
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        boxes = []
        for layer, *corners in shapes:
            x0, y0, x1, y1 = map(int, corners)
            ax, ay = orient(x0, y0, orientation)
            bx, by = orient(x1, y1, orientation)
            boxes.append((layer, (origin_x + min(ax, bx)) / dbu, (origin_y + min(ay, by)) / dbu,
                          (origin_x + max(ax, bx)) / dbu, (origin_y + max(ay, by)) / dbu))
        pins.append({"name": name, "direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                     "boxes": boxes})
    return pins


def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    touching = []
    if abs(y1 - die[3]) < 1e-6:
        touching.append("north")
    if abs(y0 - die[1]) < 1e-6:
        touching.append("south")
    if abs(x0 - die[0]) < 1e-6:
        touching.append("west")
    if abs(x1 - die[2]) < 1e-6:
        touching.append("east")
    if len(touching) != 1:
        fail(f"pin shape {box} touches {len(touching)} die edges")
    return touching[0]


def port_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def port_rank(port):
    for index, prefix in enumerate(PORT_ORDER):
        if port == prefix or (prefix.endswith("_") and port.startswith(prefix)):
            return (index, port)
    return (len(PORT_ORDER), port)


def simple_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def pitch_of(positions):
    steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
    return steps


def main():
    def_path = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_DEF
    output = sys.argv[2] if len(sys.argv) > 2 else DEFAULT_OUTPUT
    try:
        text = open(def_path).read()
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (units and die_match):
        fail("no UNITS or rectangular DIEAREA line")
    dbu = int(units.group(1))
    die = [int(value) / dbu for value in die_match.groups()]
    pins = read_pins(section(text, "PINS"), dbu)

    # Signal pins by edge
    by_edge = {edge: [] for edge in EDGES}
    supplies = OrderedDict()
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.setdefault(pin["name"], []).extend(pin["boxes"])
            continue
        if len(pin["boxes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['boxes'])} shapes")
        box = pin["boxes"][0]
        edge = edge_of(box, die)
        along = (box[1] + box[3]) / 2 if edge in ("north", "south") else (box[2] + box[4]) / 2
        size = f"{box[3] - box[1]:.3f} x {box[4] - box[2]:.3f}"
        by_edge[edge].append({"name": pin["name"], "direction": pin["direction"].lower(), "layer": box[0],
                              "size": size, "at": along})
    if not supplies:
        fail("no supply pins")

    # Supply stripes, M3 and above
    stripes = {}
    for item in section(text, "SPECIALNETS"):
        net = item.split()[1]
        for route in re.split(r"\+ ROUTED |\bNEW ", item)[1:]:
            match = re.match(r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", route)
            if not match or match.group(1) in ("M1", "M2"):
                continue
            layer, width = match.group(1), int(match.group(2)) / dbu
            x0, y0 = int(match.group(3)) / dbu, int(match.group(4)) / dbu
            x1 = x0 if match.group(5) == "*" else int(match.group(5)) / dbu
            y1 = y0 if match.group(6) == "*" else int(match.group(6)) / dbu
            vertical = x0 == x1
            stripes.setdefault((layer, net), []).append((vertical, width, x0 if vertical else y0,
                                                         (min(y0, y1), max(y0, y1)) if vertical else (min(x0, x1), max(x0, x1))))
    if not stripes:
        fail("no supply stripes above M2")

    # Reserved bands
    bands = []
    for item in section(text, "BLOCKAGES"):
        match = re.fullmatch(r"- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if match:
            x0, y0, x1, y1 = (int(value) / dbu for value in match.groups())
            bands.append((min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)))
    if not bands:
        fail("no M7 routing blockages")
    bands.sort()

    lines = [f".. Generated by flow/scripts/pin_table.py from {def_path}; edit the script, not this file.", ""]

    # Summary by edge and port
    lines += [".. signal pin summary", ""]
    rows = []
    for edge in EDGES:
        ports = OrderedDict()
        for pin in by_edge[edge]:
            ports.setdefault(port_of(pin["name"]), []).append(pin)
        for port in sorted(ports, key=port_rank):
            members = ports[port]
            positions = sorted(pin["at"] for pin in members)
            layers = sorted({pin["layer"] for pin in members})
            directions = sorted({pin["direction"] for pin in members})
            width = f"[{len(members) - 1}:0]" if len(members) > 1 or members[0]["name"] != port else ""
            rows.append([edge, f"``{port}{width}``", ", ".join(directions), ", ".join(layers),
                         f"{positions[0]:.3f}", f"{positions[-1]:.3f}"])
    lines += simple_table(["Edge", "Port", "Dir", "Layer", "From (um)", "To (um)"], rows)
    lines.append("")

    summary = []
    for edge in EDGES:
        members = sorted(by_edge[edge], key=lambda pin: pin["at"])
        if not members:
            summary.append(f"The {edge} edge has no signal pins.")
            continue
        steps = pitch_of([pin["at"] for pin in members])
        axis = "x" if edge in ("north", "south") else "y"
        sizes = sorted({f"{pin['layer']} {pin['size']} um" for pin in members})
        summary.append(f"The {edge} edge has {len(members)} pins ({', '.join(sizes)}) between {axis} = "
                       f"{members[0]['at']:.3f} and {members[-1]['at']:.3f} um, "
                       f"{steps[0]:.3f} um apart at the closest." if steps else
                       f"The {edge} edge has one pin ({', '.join(sizes)}) at {axis} = {members[0]['at']:.3f} um.")
    lines += [" ".join(summary), ""]

    # Supply pins
    lines += [".. supply pins", ""]
    rows = []
    for name, boxes in supplies.items():
        for layer in sorted({box[0] for box in boxes}):
            shapes = sorted((box for box in boxes if box[0] == layer), key=lambda box: (box[1], box[2]))
            vertical = all(box[4] - box[2] > box[3] - box[1] for box in shapes)
            centres = [(box[1] + box[3]) / 2 if vertical else (box[2] + box[4]) / 2 for box in shapes]
            widths = sorted({round(box[3] - box[1] if vertical else box[4] - box[2], 3) for box in shapes})
            spans = sorted({(round(box[2], 3), round(box[4], 3)) if vertical else (round(box[1], 3), round(box[3], 3))
                            for box in shapes})
            steps = pitch_of(centres)
            pitch = ", ".join(f"{step:.3f}" for step in steps) if steps else "-"
            axis, across = ("x", "y") if vertical else ("y", "x")
            span = "; ".join(f"{low:.3f} to {high:.3f}" for low, high in spans)
            rows.append([f"``{name}``", layer, str(len(shapes)), ", ".join(f"{width:.3f}" for width in widths),
                         f"{axis} = {centres[0]:.3f} to {centres[-1]:.3f}", pitch, f"{across} = {span}"])
    lines += simple_table(["Net", "Layer", "Stripes", "Width (um)", "Centres (um)", "Pitch (um)", "Extent (um)"], rows)
    lines.append("")

    # Supply stripes
    lines += [".. supply stripes", ""]
    rows = []
    for (layer, net) in sorted(stripes, key=lambda key: (int(key[0][1:]), key[1])):
        entries = stripes[(layer, net)]
        directions = {"vertical" if entry[0] else "horizontal" for entry in entries}
        widths = sorted({round(entry[1], 3) for entry in entries})
        centres = sorted({round(entry[2], 3) for entry in entries})
        steps = pitch_of(centres)
        pitch = ", ".join(f"{step:.3f}" for step in steps[:3]) + (" ..." if len(steps) > 3 else "") if steps else "-"
        axis = "x" if "vertical" in directions else "y"
        rows.append([layer, f"``{net}``", "/".join(sorted(directions)), ", ".join(f"{width:.3f}" for width in widths),
                     str(len(centres)), f"{axis} = {centres[0]:.3f} to {centres[-1]:.3f}", pitch])
    lines += simple_table(["Layer", "Net", "Direction", "Width (um)", "Stripes", "Centres (um)", "Pitch (um)"], rows)
    lines.append("")

    # Reserved M7 bands
    lines += [".. reserved bands", ""]
    rows = []
    for index, (x0, x1, y0, y1) in enumerate(bands):
        rows.append([str(index), f"{x0:.3f}", f"{x1:.3f}", f"{x1 - x0:.3f}", f"{y0:.3f} to {y1:.3f}"])
    lines += simple_table(["Band", "From x (um)", "To x (um)", "Width (um)", "y (um)"], rows)
    widths = sorted({round(x1 - x0, 3) for x0, x1, _, _ in bands})
    steps = pitch_of([x0 for x0, _, _, _ in bands])
    lines += ["", f"{len(bands)} bands, {' or '.join(f'{width:.3f}' for width in widths)} um wide, "
              f"{' or '.join(f'{step:.3f}' for step in steps)} um apart, together "
              f"{sum(x1 - x0 for x0, x1, _, _ in bands) / (die[2] - die[0]) * 100:.1f}% of the die width.", ""]

    # Positions along each edge
    lines += [".. pin positions", ""]
    for edge in EDGES:
        members = sorted(by_edge[edge], key=lambda pin: pin["at"])
        if not members:
            continue
        axis = "x" if edge in ("north", "south") else "y"
        title = f"{edge.capitalize()} edge"
        lines += [title, "~" * len(title), ""]
        rows = [[f"{pin['at']:.3f}", f"``{pin['name']}``", pin["direction"], pin["layer"]] for pin in members]
        lines += simple_table([f"{axis} (um)", "Pin", "Dir", "Layer"], rows)
        lines.append("")

    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{output}: {sum(len(members) for members in by_edge.values())} signal pins, "
          f"{len(supplies)} supply nets, {len(bands)} M7 bands from {def_path}")


if __name__ == "__main__":
    main()

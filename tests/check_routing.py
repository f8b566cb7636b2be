#!/usr/bin/env python3
"""Routed-layout check: reserved M7 bands free of block wiring, supply pins on M8 and M9."""

import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BAND_CUTS = {("M6", "M7"), ("M7", "M8")}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"ROUTING CHECK ERROR: {message}")
    sys.exit(2)


def read_sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail("no UNITS line")
    sections = {}
    for name in ("PINS", "VIAS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        sections[name] = match.group(1) if match else None
    if sections["PINS"] is None or sections["NETS"] is None or sections["SPECIALNETS"] is None:
        fail("PINS, NETS or SPECIALNETS section missing")
    return int(units.group(1)), sections


def statements(section):
    return [" ".join(item.split()) for item in section.split(";") if item.strip()]


def via_layers(name, generated):
    if name in generated:
        return generated[name]
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if match:
        return (f"M{match.group(1)}", f"M{match.group(2)}")
    if name == "VIA9Pad":
        return ("M9", "Pad")
    fail(f"via {name} has no known layers")


def main():
    if len(sys.argv) != 2:
        fail("usage: check_routing.py ROUTED.def")
    dbu, sections = read_sections(sys.argv[1])

    # Reserved bands
    bands = []
    for item in statements(sections["BLOCKAGES"] or ""):
        match = re.fullmatch(r"- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if match:
            x0, _, x1, _ = map(int, match.groups())
            bands.append((min(x0, x1), max(x0, x1)))
    if not bands:
        fail("no M7 routing blockages, so no reserved bands to check")

    def in_band(x_low, x_high):
        return any(x_low < right and x_high > left for left, right in bands)

    # Generated vias
    generated = {}
    sizes = {}
    for item in statements(sections["VIAS"] or ""):
        name = item.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", item)
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", item)
        if layers:
            generated[name] = (layers.group(1), layers.group(2))
        elif rects:
            metals = sorted({layer for layer, _, _ in rects if layer in LAYER_ORDER}, key=LAYER_ORDER.index)
            if len(metals) != 2:
                fail(f"via {name} does not join two metal layers")
            generated[name] = (metals[0], metals[1])
            sizes[name] = max(max(abs(int(x0)), abs(int(x1))) for _, x0, x1 in rects) * 2
            continue
        else:
            fail(f"via {name} has neither LAYERS nor RECT shapes")
        cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", item)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", item)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", item)
        if cut and spacing and rowcol:
            columns = int(rowcol.group(2))
            sizes[name] = columns * int(cut.group(1)) + (columns - 1) * int(spacing.group(1))
        else:
            sizes[name] = 0

    errors = []

    # Supply pins
    supply_layers = {}
    for item in statements(sections["PINS"]):
        name = item.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", item)
        if not layers:
            fail(f"pin {name} has no layer")
        if "USE POWER" in item or "USE GROUND" in item:
            supply_layers.setdefault(name, set()).update(layers)
        elif any(LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7") for layer in layers):
            errors.append(f"signal pin {name} on {','.join(layers)}")
    for supply in ("VDD", "VSS"):
        layers = supply_layers.get(supply)
        if not layers:
            errors.append(f"no {supply} pin")
        elif not layers <= {"M8", "M9"}:
            errors.append(f"{supply} pins on {','.join(sorted(layers))}, not only M8 and M9")
        else:
            print(f"PASS  {supply} pins on {', '.join(sorted(layers))}")

    # Wiring, signal and supply
    def check_routes(section, kind):
        counted = 0
        for item in statements(section):
            net = item.split()[1]
            for route in re.split(r"\+ ROUTED |\bNEW ", item)[1:]:
                tokens = route.split()
                layer = tokens[0]
                if layer not in LAYER_ORDER:
                    fail(f"{kind} net {net}: unknown layer in '{route[:60]}'")
                points = []
                previous = None
                for x_text, y_text in POINT.findall(route):
                    x = previous[0] if x_text == "*" else int(x_text)
                    y = previous[1] if y_text == "*" else int(y_text)
                    previous = (x, y)
                    points.append(previous)
                if not points:
                    fail(f"{kind} net {net}: no point in '{route[:60]}'")
                width = 0
                if kind == "supply" and len(tokens) > 1 and tokens[1].isdigit():
                    width = int(tokens[1])
                if kind == "signal" and LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"):
                    errors.append(f"signal net {net} routed on {layer}")
                if layer == "M7" and len(points) > 1:
                    for start, end in zip(points, points[1:]):
                        low = min(start[0], end[0]) - width // 2
                        high = max(start[0], end[0]) + width // 2
                        if in_band(low, high):
                            errors.append(f"{kind} net {net}: M7 wire at x {low / dbu:.3f} to {high / dbu:.3f} um in a band")
                names = [token for token in tokens[1:] if re.fullmatch(r"[A-Za-z]\w*", token) and token not in ("SHAPE", "STRIPE", "COREWIRE", "FOLLOWPIN", "RING", "BLOCKRING", "IOWIRE", "PADRING", "FILLWIRE", "FILLWIREOPC", "DRCFILL", "BLOCKWIRE", "BLOCKAGEWIRE", "MASK", "RECT", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE")]
                for name in names:
                    counted += 1
                    if via_layers(name, generated) in BAND_CUTS:
                        half = sizes.get(name, 0) // 2
                        x = points[-1][0]
                        if in_band(x - half, x + half):
                            errors.append(f"{kind} net {net}: via {name} at x {x / dbu:.3f} um in a band")
        return counted

    signal_vias = check_routes(sections["NETS"], "signal")
    supply_vias = check_routes(sections["SPECIALNETS"], "supply")
    print(f"      {len(bands)} reserved M7 bands, {signal_vias} signal and {supply_vias} supply via references read")

    for error in errors[:40]:
        print(f"FAIL  {error}")
    if errors:
        print(f"ROUTING CHECK FAIL: {len(errors)} violations")
        sys.exit(1)
    print("PASS  reserved M7 bands free of block wiring and of V6 and V7 vias")
    print("ROUTING CHECK PASS")


if __name__ == "__main__":
    main()

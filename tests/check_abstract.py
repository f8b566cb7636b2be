#!/usr/bin/env python3
"""Abstract LEF check: reserved M7 bands open, M7 obstructed elsewhere, supplies on M8 and M9, pins as placed."""

import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"ABSTRACT CHECK ERROR: {message}")
    print("ABSTRACT CHECK FAIL")
    sys.exit(2)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_def(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not units or not die or not pins:
        fail(f"{path}: UNITS, DIEAREA or PINS missing")
    dbu = int(units.group(1))
    die = tuple(int(value) / dbu for value in die.groups())

    bands = []
    for left, bottom, right, top in re.findall(
            r"- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1) if blockages else ""):
        bands.append((int(left) / dbu, int(bottom) / dbu, int(right) / dbu, int(top) / dbu))
    if not bands:
        fail(f"{path}: no M7 routing blockages, so no reserved bands to check")

    # Signal pins as placed, in microns
    placed = {}
    for item in pins.group(1).split(";"):
        item = " ".join(item.split())
        if not item:
            continue
        name = item.split()[1]
        if "USE POWER" in item or "USE GROUND" in item:
            continue
        location = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if not location or not shapes or location.group(3) not in ORIENTATIONS:
            fail(f"{path}: pin {name} has no placed shape")
        x, y = int(location.group(1)), int(location.group(2))
        turn = ORIENTATIONS[location.group(3)]
        rects = set()
        for layer, *corners in shapes:
            x0, y0 = turn(int(corners[0]), int(corners[1]))
            x1, y1 = turn(int(corners[2]), int(corners[3]))
            rects.add((layer, (min(x0, x1) + x) / dbu, (min(y0, y1) + y) / dbu,
                       (max(x0, x1) + x) / dbu, (max(y0, y1) + y) / dbu))
        placed[name] = rects
    return die, bands, placed


def read_lef(path):
    text = read(path)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        fail(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        fail(f"{path}: no SIZE")

    # Pin and obstruction shapes, each as (layer, x0, y0, x1, y1)
    pins = {}
    uses = {}
    obstructions = []
    shapes = None
    layer = None
    section = None
    for number, line in enumerate(body.split("\n"), 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "PIN":
                section, name = "pin", words[1]
                pins[name] = set()
            elif words[0] == "OBS":
                section, shapes, layer = "obs", obstructions, None
            continue
        if section == "pin":
            if words[0] == "USE":
                uses[name] = words[1]
            elif words[0] == "PORT":
                shapes, layer = pins[name], None
            elif words[:2] == ["END", name]:
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 6:
                    fail(f"{path}: pin {name}: unparsed line '{line.strip()}'")
                shapes.add((layer, *sorted_rect(words[1:5])))
            elif words[0] not in ("DIRECTION", "END", "SHAPE", "ANTENNADIFFAREA", "ANTENNAGATEAREA"):
                fail(f"{path}: pin {name}: unparsed line '{line.strip()}'")
        elif section == "obs":
            if words == ["END"]:
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer is not None and len(words) == 6:
                obstructions.append((layer, *sorted_rect(words[1:5])))
            else:
                fail(f"{path}: OBS: unparsed line '{line.strip()}'")
    if section is not None:
        fail(f"{path}: {section.upper()} section not closed")
    return (float(size.group(1)), float(size.group(2))), pins, uses, obstructions


def sorted_rect(values):
    x0, y0, x1, y1 = map(float, values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def main():
    if len(sys.argv) != 3:
        fail("usage: check_abstract.py ABSTRACT.lef DESIGN.def")
    lef_path, def_path = sys.argv[1], sys.argv[2]
    die, bands, placed = read_def(def_path)
    size, pins, uses, obstructions = read_lef(lef_path)
    errors = []
    grid = 0.0005

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > grid or abs(size[1] - height) > grid:
        errors.append(f"SIZE {size[0]} by {size[1]} um, die {width} by {height} um")

    # Reserved bands
    for left, bottom, right, top in bands:
        if bottom > die[1] + grid or top < die[3] - grid:
            errors.append(f"band at x {left:.3f} to {right:.3f} um does not span the die")
    print(f"      {len(bands)} reserved M7 bands from {def_path}, "
          f"{min(r - l for l, _, r, _ in bands):.3f} to {max(r - l for l, _, r, _ in bands):.3f} um wide")

    def band_of(x0, y0, x1, y1):
        for left, bottom, right, top in bands:
            if x0 < right - grid and x1 > left + grid and y0 < top - grid and y1 > bottom + grid:
                return left, right
        return None

    shapes = [("OBS", *shape) for shape in obstructions]
    shapes += [(f"PIN {name}", *shape) for name, rects in pins.items() for shape in rects]
    for owner, layer, x0, y0, x1, y1 in shapes:
        if layer != "M7":
            continue
        band = band_of(x0, y0, x1, y1)
        if band:
            errors.append(f"{owner} M7 rect {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} in the band at x {band[0]:.3f} to {band[1]:.3f} um")
    if not any(error.startswith(("OBS", "PIN")) for error in errors):
        print("PASS  no OBS or PIN shape on M7 inside a band")

    # M7 outside the bands
    # Every stretch of x between the bands must be covered by obstructions
    # that run the height of the die, or the top could route over block wiring.
    covering = sorted((x0, x1) for layer, x0, y0, x1, y1 in obstructions
                      if layer == "M7" and y0 <= die[1] + grid and y1 >= die[3] - grid)
    edges = [die[0]] + [value for left, _, right, _ in sorted(bands) for value in (left, right)] + [die[2]]
    open_stretches = []
    for start, end in zip(edges[0::2], edges[1::2]):
        reach = start
        for x0, x1 in covering:
            if x0 <= reach + grid:
                reach = max(reach, x1)
        if reach < end - grid:
            open_stretches.append(f"{reach:.3f} to {end:.3f}")
    if open_stretches:
        errors.append(f"M7 left open outside the bands at x {', '.join(open_stretches)} um")
    else:
        print("PASS  M7 obstructed between the bands over the full height")

    # Supply pins
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        layers = {shape[0] for shape in pins.get(supply, ())}
        if uses.get(supply) != use:
            errors.append(f"{supply} missing or not USE {use}")
        elif layers != {"M8", "M9"}:
            errors.append(f"{supply} pins on {', '.join(sorted(layers)) or 'no layer'}, not on M8 and M9")
        else:
            print(f"PASS  {supply} pins on M8 and M9")

    # Signal pins as placed
    signals = {name for name in pins if uses.get(name, "SIGNAL") not in ("POWER", "GROUND")}
    for name in sorted(signals ^ set(placed)):
        errors.append(f"pin {name} {'only in the LEF' if name in signals else 'missing from the LEF'}")
    moved = 0
    for name in sorted(signals & set(placed)):
        expected = sorted(placed[name])
        found = sorted(pins[name])
        if len(expected) != len(found) or any(
                a[0] != b[0] or any(abs(p - q) > grid for p, q in zip(a[1:], b[1:])) for a, b in zip(expected, found)):
            moved += 1
            errors.append(f"pin {name}: LEF {found}, DEF {expected}")
    if not moved and signals == set(placed):
        print(f"PASS  {len(signals)} signal pins as placed in the DEF")

    for error in errors[:40]:
        print(f"FAIL  {error}")
    if errors:
        print(f"      violations: {len(errors)}")
        print("ABSTRACT CHECK FAIL")
        sys.exit(1)
    print("ABSTRACT CHECK PASS")


if __name__ == "__main__":
    main()

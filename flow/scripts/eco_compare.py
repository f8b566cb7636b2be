#!/usr/bin/env python3
"""Start and final layout of a metal-only ECO compared, written as eco_figures.txt."""

import argparse
import re
import sys

import klayout.db as db

# Masks that a change routed on M2 to M6 must leave as they are
HELD_MASKS = ("V6", "M7", "V7", "M8", "V8", "M9", "V9")


def fail(message):
    print(f"ECO COMPARE ERROR: {message}")
    sys.exit(2)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def statements(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    items = [" ".join(item.split()) for item in match.group(2).split(";\n") if item.strip()]
    if len(items) != int(match.group(1)):
        fail(f"{name} counts {match.group(1)} but holds {len(items)} statements")
    return items



def components(text):
    cells = {}
    for item in statements(text, "COMPONENTS"):
        tokens = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (\S+) (\S+) \) (\S+))?", item)
        cells[tokens[1]] = (tokens[2], place.groups() if place else None)
    return cells


def wiring(item):
    """Connections and canonical wire elements of a NETS statement."""
    tokens = item.split()
    position = 2
    connections = []
    while position < len(tokens) and tokens[position] == "(":
        end = tokens.index(")", position)
        connections.append(" ".join(tokens[position + 1:end]))
        position = end + 1
    elements = []
    layers = set()
    text = " ".join(tokens[position:])
    for route in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |\bNEW ", text)[1:]:
        route = route.split(" + ")[0].split()
        previous = None
        canonical = [route[0]]
        layers.add(route[0])
        position = 1
        while position < len(route):
            if route[position] in ("RECT", "VIRTUAL"):
                end = route.index(")", position)
                canonical.append(" ".join(route[position:end + 1]))
                position = end + 1
            elif route[position] == "(":
                end = route.index(")", position)
                values = route[position + 1:end]
                if previous is not None and len(values) >= 2:
                    values = [previous[index] if value == "*" and index < 2 else value for index, value in enumerate(values)]
                if len(values) >= 2 and "*" not in values[:2]:
                    previous = values
                canonical.append("(" + " ".join(values) + ")")
                position = end + 1
            else:
                canonical.append(route[position])
                position += 1
        elements.append(" ".join(canonical))
    return sorted(connections), sorted(elements), layers


def nets(text):
    result = {}
    for item in statements(text, "NETS"):
        result[item.split()[1]] = wiring(item)
    return result


def def_figures(arguments, lines, failures):
    start = read(arguments.start_def)
    final = read(arguments.final_def)
    changed = {line.strip() for line in open(arguments.changed) if line.strip()}

    # Cells
    before = components(start)
    after = components(final)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    fillers = sum(1 for master, _ in after.values() if master.startswith("FILLER"))
    filler_changes = sum(1 for name in added + removed + resized + moved
                         if (before.get(name) or after.get(name))[0].startswith("FILLER"))
    lines.append(f"instances in start and final             {len(before)} {len(after)}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines.append(f"instances {label:31s} {len(names)}" + (f"  ({', '.join(names[:8])})" if names else ""))
        if names:
            failures.append(f"{len(names)} instances {label}")
    lines.append(f"filler cells                              {fillers}, {filler_changes} changed")

    # Power grid, pins, blockages and outline
    for name in ("SPECIALNETS", "PINS", "BLOCKAGES"):
        same = statements(start, name) == statements(final, name)
        lines.append(f"{name.lower():42s}{'unchanged' if same else 'CHANGED'}")
        if not same:
            failures.append(f"{name} differ")
    header = [re.findall(rf"^{key} .*$", text, re.M) for text in (start, final) for key in ("DIEAREA", "ROW", "TRACKS")]
    same = header[:3] == header[3:]
    lines.append(f"{'outline, rows and tracks':42s}{'unchanged' if same else 'CHANGED'}")
    if not same:
        failures.append("outline, rows or tracks differ")

    # Nets
    old = nets(start)
    new = nets(final)
    rerouted = sorted(name for name in set(old) & set(new) if old[name][1] != new[name][1])
    reconnected = sorted(name for name in set(old) & set(new) if old[name][0] != new[name][0])
    created = sorted(set(new) - set(old))
    deleted = sorted(set(old) - set(new))
    differing = set(rerouted) | set(reconnected) | set(created)
    outside = sorted(differing - changed)
    patch_nets = {line.strip() for line in open(arguments.patch_nets) if line.strip()}
    if not patch_nets <= changed:
        failures.append("the routed nets leave out nets of the patch")
    lines.append(f"nets in the patch's list                  {len(patch_nets)}")
    lines.append(f"neighbours routed again by the stage      {len(changed - patch_nets)}"
                 + (f"  ({', '.join(sorted(changed - patch_nets)[:12])})" if changed - patch_nets else ""))
    lines.append(f"nets new                                  {len(created)}")
    lines.append(f"nets with other pins                      {len(reconnected)}")
    lines.append(f"nets whose wiring differs from the start  {len(rerouted) + len(created)}")
    lines.append(f"nets changed outside the routed list      {len(outside)}" + (f"  ({', '.join(outside[:8])})" if outside else ""))
    lines.append(f"nets removed                              {len(deleted)}")
    if outside:
        failures.append(f"{len(outside)} nets changed outside the routed list")
    if deleted:
        failures.append(f"{len(deleted)} nets removed")
    unrouted = sorted(name for name in changed if name in new and len(new[name][0]) > 1 and not new[name][1])
    if unrouted:
        failures.append(f"{len(unrouted)} changed nets without wiring")
    layers = set()
    for name in changed:
        if name in new:
            layers |= new[name][2]
    lines.append(f"layers of the rerouted nets               {' '.join(sorted(layers))}")
    if layers - {"M1", "M2", "M3", "M4", "M5", "M6"}:
        failures.append("rerouted nets above M6")


def gds_layers(lyt):
    names = {}
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", read(lyt), re.S)
    if not match:
        fail(f"no LEF/DEF layer map in {lyt}")
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", match.group(1)):
        names[(int(layer), int(datatype))] = name
    return names


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def region(shapes):
    result = db.Region(shapes)
    result.remove_properties()
    return result


def instance_keys(layout, cell):
    keys = {}
    for instance in cell.each_inst():
        key = (layout.cell(instance.cell_index).name, str(instance.trans), str(instance.a), str(instance.b), instance.na, instance.nb)
        keys[key] = keys.get(key, 0) + 1
    return keys


def gds_figures(arguments, lines, failures):
    names = gds_layers(arguments.lyt)
    start, start_top = load(arguments.start_gds)
    final, final_top = load(arguments.final_gds)
    infos = {}
    for layout in (start, final):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = info
    changed = set()

    def index_of(layout, key):
        return layout.find_layer(infos[key])

    def layers_of(layout, cell):
        found = set()
        for key in infos:
            index = index_of(layout, key)
            if index is not None and not cell.bbox_per_layer(index).empty():
                found.add(key)
        return found

    # Shapes of every cell, the top cell's wiring included
    start_cells = {cell.name: cell for cell in start.each_cell()}
    final_cells = {cell.name: cell for cell in final.each_cell()}
    for name in sorted(set(start_cells) | set(final_cells)):
        if name not in start_cells or name not in final_cells:
            continue
        for key in infos:
            start_index = index_of(start, key)
            final_index = index_of(final, key)
            before = region(start_cells[name].shapes(start_index)) if start_index is not None else db.Region()
            after = region(final_cells[name].shapes(final_index)) if final_index is not None else db.Region()
            if not (before ^ after).is_empty():
                changed.add(key)

    # Instances, vias included, by cell and placement
    for layout, top, other_layout, other_top in ((start, start_top, final, final_top), (final, final_top, start, start_top)):
        before = instance_keys(layout, top)
        after = instance_keys(other_layout, other_top)
        for key, count in before.items():
            if after.get(key, 0) != count:
                changed |= layers_of(layout, layout.cell(key[0]))
    for name in set(start_cells) ^ set(final_cells):
        layout = start if name in start_cells else final
        cell = layout.cell(name)
        if cell.parent_cells():
            changed |= layers_of(layout, cell)

    masks = sorted(names.get(key, f"{key[0]}/{key[1]}") for key in changed)
    lines.append(f"GDS layers changed                        {' '.join(masks) if masks else 'none'}")
    held = sorted(set(masks) & set(HELD_MASKS))
    if held:
        failures.append(f"held masks changed: {' '.join(held)}")


def router_figures(arguments, lines, failures):
    report = read(arguments.route_drc)
    violations = len(re.findall(r"^violation type:", report, re.M))
    counts = re.findall(r"DRT-0199\]\s+Number of violations = (\d+)", read(arguments.route_log))
    if not counts:
        fail(f"no violation count of the detailed router in {arguments.route_log}")
    if int(counts[-1]) != violations:
        fail(f"{arguments.route_drc} lists {violations} violations, the router's last count is {counts[-1]}")
    lines.append(f"detailed-route violations                 {violations}")
    if violations:
        failures.append(f"{violations} detailed-route violations")
    changed = {line.strip() for line in open(arguments.changed) if line.strip()}
    markers = {}
    for label, path in (("start", arguments.start_area_drc), ("final", arguments.area_drc)):
        markers[label] = re.findall(r"^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$", read(path), re.M)
    new = [marker for marker in markers["final"] if marker not in markers["start"]]
    neighbours = set()
    for _, sources, _ in new:
        neighbours |= {name[4:] for name in sources.split() if name.startswith("net:") and name[4:] not in changed}
    lines.append(f"router check around the changed nets      {len(new)} new, {len(markers['start'])} in the start"
                 + (f"  (held nets involved: {' '.join(sorted(neighbours))})" if neighbours else ""))
    for violation, sources, box in new[:20]:
        lines.append(f"  {violation}: {sources.strip()} at {box.strip()}")
    if new:
        failures.append(f"{len(new)} new violations around the changed nets")
    lines.append(f"{'antenna violations (check_antennas)':42s}{arguments.antenna_violations}")
    if arguments.antenna_violations:
        failures.append(f"{arguments.antenna_violations} antenna violations")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--patch-nets", required=True)
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--final-gds", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--route-drc", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--area-drc", required=True)
    parser.add_argument("--start-area-drc", required=True)
    parser.add_argument("--antenna-violations", type=int, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = []
    def_figures(arguments, lines, failures)
    gds_figures(arguments, lines, failures)
    router_figures(arguments, lines, failures)
    lines.append("ECO FIGURES " + ("FAIL: " + "; ".join(failures) if failures else "PASS"))
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""DEF rewriting around the routing of a metal-only ECO."""

import argparse
import re
import sys

ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
KEPT_ATTRIBUTES = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP")


def fail(message):
    print(f"ECO SPLICE ERROR: {message}", file=sys.stderr)
    sys.exit(1)



def read_names(path):
    try:
        names = [line.strip() for line in open(path) if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not names:
        fail(f"{path} names no net")
    return set(names)


def read_def(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match


def statements(body):
    """Splits a DEF section body into its statements, each without the closing semicolon."""
    items = []
    current = []
    for line in body.splitlines():
        current.append(line)
        if line.rstrip().endswith(";"):
            items.append("\n".join(current).rstrip()[:-1].rstrip())
            current = []
    if current and "".join(current).strip():
        fail("section ends inside a statement")
    return items


def replace_section(text, match, name, items):
    body = "".join(item + " ;\n" for item in items)
    return text[: match.start()] + f"{name} {len(items)} ;\n{body}END {name}\n" + text[match.end():]


def net_parts(statement):
    """Name, connections, other attributes and wiring tokens of a NETS or SPECIALNETS statement."""
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"unexpected net statement '{statement[:80]}'")
    name = tokens[1]
    position = 2
    connections = []
    while position < len(tokens) and tokens[position] == "(":
        end = tokens.index(")", position)
        connections.append(tuple(tokens[position + 1:end]))
        position = end + 1
    attributes = []
    wiring = []
    while position < len(tokens):
        if tokens[position] != "+":
            fail(f"net {name}: unexpected token '{tokens[position]}'")
        end = position + 1
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        group = tokens[position + 1:end]
        if group[0] in ROUTING_KEYWORDS:
            wiring.append(group)
        else:
            attributes.append(group)
        position = end
    return name, connections, attributes, wiring


def lef_layers(paths):
    """Default width and wire extension of each routing layer, and the metal layers of each via."""
    widths = {}
    extensions = {}
    vias = {}
    for path in paths:
        text = read_def(path)
        for layer, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            if not re.search(r"^\s*TYPE ROUTING ;", body, re.M):
                continue
            width = re.search(r"^\s*WIDTH ([0-9.]+) ;", body, re.M)
            if not width:
                fail(f"routing layer {layer} has no WIDTH")
            widths[layer] = float(width.group(1))
            extension = re.search(r"^\s*WIREEXTENSION ([0-9.]+) ;", body, re.M)
            if extension:
                extensions[layer] = float(extension.group(1))
        for via, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            vias[via] = re.findall(r"^\s*LAYER (\S+) ;", body, re.M)
    return widths, extensions, vias


def def_vias(text, routing):
    vias = {}
    match = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS\n", text, re.M | re.S)
    if not match:
        return vias
    for item in statements(match.group(2)):
        name = item.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", item)
        if layers:
            vias[name] = [layers.group(1), layers.group(2)]
        else:
            vias[name] = [layer for layer in dict.fromkeys(re.findall(r"\+ RECT (\S+)", item)) if layer in routing]
    return vias


class Converter:
    """Turns the regular wiring of a net into special wiring with the same shapes."""

    def __init__(self, widths, extensions, vias, dbu):
        self.widths = {layer: round(width * dbu) for layer, width in widths.items()}
        self.extensions = {layer: round(value * dbu) for layer, value in extensions.items()}
        self.vias = vias

    def other_layer(self, net, via, layer):
        metals = [name for name in self.vias.get(via, []) if name in self.widths]
        if layer not in metals or len(metals) != 2:
            fail(f"net {net}: via {via} does not join {layer} to another routing layer")
        return metals[1] if metals[0] == layer else metals[0]

    def special(self, net, wiring):
        paths = []
        rects = []
        for group in wiring:
            elements = [[]]
            for token in group[1:]:
                if token == "NEW":
                    elements.append([])
                else:
                    elements[-1].append(token)
            for element in elements:
                self.element(net, element, paths, rects)
        return paths, rects

    def element(self, net, tokens, paths, rects):
        layer = tokens[0]
        if layer not in self.widths:
            fail(f"net {net}: unknown routing layer {layer}")
        point = None
        position = 1
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                if len(values) not in (2, 3):
                    fail(f"net {net}: bad point ( {' '.join(values)} )")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                width = self.widths[layer]
                default = self.extensions.get(layer, width // 2)
                extension = int(values[2]) if len(values) == 3 else default
                if point is not None:
                    if (x, y) == point[:2]:
                        fail(f"net {net}: zero-length segment at ( {x} {y} )")
                    if x != point[0] and y != point[1]:
                        fail(f"net {net}: diagonal segment")
                    paths.append(f"{layer} {width} ( {point[0]} {point[1]} {point[2]} ) ( {x} {y} {extension} )")
                point = (x, y, extension)
                position = end + 1
            elif token == "RECT":
                if point is None or tokens[position + 1] != "(" or tokens[position + 6] != ")":
                    fail(f"net {net}: RECT without a point")
                dx1, dy1, dx2, dy2 = map(int, tokens[position + 2:position + 6])
                rects.append(f"{layer} ( {point[0] + dx1} {point[1] + dy1} ) ( {point[0] + dx2} {point[1] + dy2} )")
                position += 7
            elif token in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
                fail(f"net {net}: {token} in regular wiring is not handled")
            else:
                if point is None:
                    fail(f"net {net}: via {token} without a point")
                paths.append(f"{layer} 0 ( {point[0]} {point[1]} ) {token}")
                layer = self.other_layer(net, token, layer)
                point = (point[0], point[1], self.extensions.get(layer, self.widths[layer] // 2))
                position += 1


def held(arguments):
    """Scratch DEF in which every net outside the ECO is special, with its wires as special wiring."""
    text = read_def(arguments.patched)
    changed = read_names(arguments.changed)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail("no UNITS line")
    widths, extensions, vias = lef_layers(arguments.lef)
    vias.update(def_vias(text, widths))
    converter = Converter(widths, extensions, vias, int(units.group(1)))

    nets_match = section(text, "NETS")
    kept = []
    special = []
    found = set()
    shapes = 0
    for item in statements(nets_match.group(2)):
        name, connections, attributes, wiring = net_parts(item)
        if name in changed:
            if wiring:
                fail(f"changed net {name} still has wiring in {arguments.patched}")
            found.add(name)
            kept.append(item)
            continue
        for attribute in attributes:
            if attribute[0] not in KEPT_ATTRIBUTES:
                fail(f"net {name}: attribute {attribute[0]} has no special-net form")
        paths, rects = converter.special(name, wiring)
        shapes += len(paths) + len(rects)
        lines = ["    - " + name + "".join(f" ( {' '.join(pins)} )" for pins in connections)
                 + "".join(" + " + " ".join(attribute) for attribute in attributes)]
        for index, path in enumerate(paths):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + path)
        lines.extend("      + RECT " + rect for rect in rects)
        special.append("\n".join(lines))
    missing = changed - found
    if missing:
        fail(f"changed nets not in {arguments.patched}: {', '.join(sorted(missing)[:10])}")

    # NETS comes after SPECIALNETS in the DEF that OpenROAD writes.
    special_match = section(text, "SPECIALNETS")
    if special_match.start() > nets_match.start():
        fail("SPECIALNETS after NETS")
    supplies = statements(special_match.group(2))
    text = replace_section(text, nets_match, "NETS", kept)
    text = replace_section(text, section(text, "SPECIALNETS"), "SPECIALNETS", supplies + special)
    open(arguments.output, "w").write(text)
    print(f"{len(special)} nets held as special wiring with {shapes} shapes, {len(kept)} nets left to route")


def splice(arguments):
    """Patched DEF with the routed wiring of the changed nets taken from the scratch session's DEF."""
    text = read_def(arguments.patched)
    routed_text = read_def(arguments.routed)
    changed = read_names(arguments.changed)

    routed = {}
    for item in statements(section(routed_text, "NETS").group(2)):
        name, connections, _, wiring = net_parts(item)
        if name not in changed:
            fail(f"net {name} was routed in the scratch session but is not a changed net")
        routed[name] = (item, sorted(connections), wiring)
    missing = changed - set(routed)
    if missing:
        fail(f"changed nets missing from {arguments.routed}: {', '.join(sorted(missing)[:10])}")

    nets_match = section(text, "NETS")
    items = []
    replaced = 0
    for item in statements(nets_match.group(2)):
        name, connections, _, wiring = net_parts(item)
        if name in changed:
            new_item, new_connections, new_wiring = routed[name]
            if new_connections != sorted(connections):
                fail(f"net {name} has other pins in {arguments.routed}")
            if not new_wiring and len(connections) > 1:
                fail(f"net {name} was left unrouted")
            items.append(new_item)
            replaced += 1
        else:
            items.append(item)
    text = replace_section(text, nets_match, "NETS", items)

    # Vias that the router generated join the patched DEF's own.
    own = {}
    vias_match = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS\n", text, re.M | re.S)
    if vias_match:
        for item in statements(vias_match.group(2)):
            own[item.split()[1]] = " ".join(item.split())
    added = []
    routed_vias = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS\n", routed_text, re.M | re.S)
    if routed_vias:
        for item in statements(routed_vias.group(2)):
            name = item.split()[1]
            if name not in own:
                added.append(item)
            elif own[name] != " ".join(item.split()):
                fail(f"via {name} differs between {arguments.patched} and {arguments.routed}")
    if added:
        if not vias_match:
            fail("the patched DEF has no VIAS section to extend")
        text = replace_section(text, vias_match, "VIAS", statements(vias_match.group(2)) + added)
    open(arguments.output, "w").write(text)
    print(f"{replaced} routed nets spliced, {len(added)} vias added")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("held")
    command.add_argument("patched")
    command.add_argument("changed")
    command.add_argument("output")
    command.add_argument("lef", nargs="+")
    command.set_defaults(run=held)
    command = commands.add_parser("splice")
    command.add_argument("patched")
    command.add_argument("routed")
    command.add_argument("changed")
    command.add_argument("output")
    command.set_defaults(run=splice)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()

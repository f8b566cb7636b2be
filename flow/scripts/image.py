# Layout picture of a placed or routed design, standard cells coloured by unit
import os
import re
from collections import Counter, defaultdict

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
layout_def = os.environ.get("LAYOUT_DEF", "build/oviedo_dss/place/oviedo_dss.def")
image = os.environ.get("LAYOUT_IMAGE", "build/oviedo_dss/place/oviedo_dss.png")
legend_file = os.path.splitext(image)[0] + ".txt"
image_width = int(os.environ.get("LAYOUT_WIDTH", "1800"))

# Layout from the DEF and LEF
# Wiring is not read, because the picture shows placement only.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.produce_labels = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_fills = False
config.macro_resolution_mode = 1
config.lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "/lef/fakeram7_256x32.lef",
    platform + "/lef/fakeram7_64x256.lef",
    platform + "/lef/fakeram_256x64.lef",
]

# Text font 2 scales with the text size, which the default font does not.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.load_layout(layout_def, options, True)
view.clear_layers()
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell
micron = round(1 / layout.dbu)


def layer_index(name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


# Components and net pins from the DEF
# Only the pin lists of the nets are kept. A routed DEF carries the wiring in
# the same statements, after the first '+'.
components = []
nets = {}
die = None
def_scale = 1.0
section = None
statement = ""
with open(layout_def) as source:
    for line in source:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                def_scale = micron / float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [round(int(value) * def_scale) for value in re.findall(r"-?\d+", line)]
                die = pya.Box(*numbers[:4])
            elif line.startswith("COMPONENTS"):
                section = "COMPONENTS"
            elif line.startswith("NETS"):
                section = "NETS"
            continue
        if line.startswith("END " + section):
            section = None
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement.split())
        statement = ""
        words = text.split(" ", 3)
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if place:
                components.append((words[1].replace("\\", ""), words[2], round(int(place.group(2)) * def_scale),
                                   round(int(place.group(3)) * def_scale), place.group(4)))
        else:
            head = text.split(" + ")[0]
            nets[words[1].replace("\\", "")] = [
                (instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)
                if instance != "PIN"]

if die is None or not components:
    raise RuntimeError("%s: no DIEAREA or no placed components" % layout_def)

# Cell sizes from the LEF outlines
outline = layer_index("OUTLINE")
size_of = {}
for master in set(master for name, master, x, y, orient in components):
    cell = layout.cell(master)
    if cell is None or outline is None:
        raise RuntimeError("No LEF outline for %s" % master)
    box = cell.bbox_per_layer(outline)
    size_of[master] = (box.width(), box.height())


def placed_box(master, x, y, orient):
    width, height = size_of[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + width, y + height)


def macro(master):
    return size_of[master][1] > 10 * micron


def physical_only(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def unit_of(name):
    first = re.split(r"[./]", name, maxsplit=1)[0]
    return first if first.startswith("u_") and first != name else None


master_of = {name: master for name, master, x, y, orient in components}
pins_of = defaultdict(list)
for net, pins in nets.items():
    for instance, pin in pins:
        pins_of[instance].append((net, pin))

# Clock tree cells
# Buffers and inverters reached from the clock ports, also through the clock
# gates. The gates themselves stay with their unit.
clock_tree = set()
frontier = [net for net in ("core_clk", "fabric_clk") if net in nets]
clock_nets = set(frontier)
while frontier:
    net = frontier.pop()
    for instance, pin in nets[net]:
        master = master_of.get(instance, "")
        if master.startswith(("BUF", "INV")) and pin == "A":
            clock_tree.add(instance)
            output = "Y"
        elif master.startswith("ICG") and pin == "CLK":
            output = "GCLK"
        else:
            continue
        for next_net, next_pin in pins_of[instance]:
            if next_pin == output and next_net not in clock_nets:
                clock_nets.add(next_net)
                frontier.append(next_net)

# Output pins from the LEF
outputs = set()
for lef in config.lef_files:
    master = pin = None
    with open(lef) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.add((master, pin))

# Units of the unnamed cells
# Synthesis keeps the hierarchy only in the names of registers and a few
# wires. Combinational logic belongs to the unit of the registers it feeds, so
# every other cell takes the unit that most of its loads have, one logic level
# per pass backwards. Cells that feed only ports or unnamed loops then take
# the unit of most neighbours on nets of up to 16 pins. The macros vote for
# their own unit but are drawn apart.
label = {}
for name, master, x, y, orient in components:
    if physical_only(master):
        continue
    if name in clock_tree:
        label[name] = "clock tree"
    elif unit_of(name):
        label[name] = unit_of(name)

loads_of = defaultdict(list)
for net, pins in nets.items():
    if net in clock_nets:
        continue
    drivers = [instance for instance, pin in pins if (master_of.get(instance), pin) in outputs]
    loads = [instance for instance, pin in pins if (master_of.get(instance), pin) not in outputs]
    for driver in drivers:
        loads_of[driver].extend(loads)
small_nets = [[instance for instance, pin in pins] for net, pins in nets.items()
              if len(pins) <= 16 and net not in clock_nets]
neighbours = defaultdict(list)
for instances in small_nets:
    for instance in instances:
        neighbours[instance].extend(other for other in instances if other != instance)

open_cells = [name for name, master, x, y, orient in components
              if name not in label and not physical_only(master) and not macro(master)]
for related in (loads_of, neighbours):
    while open_cells:
        decided = {}
        for name in open_cells:
            votes = Counter(label[other] for other in related[name]
                            if label.get(other, "clock tree") != "clock tree")
            if votes:
                decided[name] = max(sorted(votes), key=votes.get)
        if not decided:
            break
        label.update(decided)
        open_cells = [name for name in open_cells if name not in decided]
for name in open_cells:
    label[name] = "unassigned"
for name, master, x, y, orient in components:
    if macro(master):
        label.pop(name, None)

# Unit colours
# Colours go by name, so that a unit keeps its colour from run to run, and
# the legend lists the largest unit first.
palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2",
           "#bcbd22", "#17becf", "#aec7e8", "#ffbb78", "#98df8a", "#ff9896", "#c5b0d5",
           "#c49c94", "#f7b6d2"]
cell_count = Counter(label.values())
cell_area = Counter()
for name, master, x, y, orient in components:
    if name in label:
        width, height = size_of[master]
        cell_area[label[name]] += width * height / micron ** 2
units = sorted(unit for unit in cell_count if unit not in ("clock tree", "unassigned"))
if len(units) > len(palette):
    raise RuntimeError("%d units for %d colours" % (len(units), len(palette)))
colour = dict(zip(units, palette))
units.sort(key=lambda unit: -cell_area[unit])
colour["clock tree"] = "#000000"
colour["unassigned"] = "#b0b0b0"
legend_order = units + [unit for unit in ("clock tree", "unassigned") if unit in cell_count]

# Shapes on layers of their own
unit_layer = {unit: layout.layer(1000 + number, 0, unit) for number, unit in enumerate(legend_order)}
macro_layer = layout.layer(1100, 0, "macros")
text_layer = layout.layer(1101, 0, "text")
die_layer = layout.layer(1102, 0, "die")
macros = []
for name, master, x, y, orient in components:
    box = placed_box(master, x, y, orient)
    if name in label:
        top.shapes(unit_layer[label[name]]).insert(box)
    elif macro(master):
        macros.append((name, box))
        top.shapes(macro_layer).insert(box)
corners = [pya.Point(die.left, die.bottom), pya.Point(die.left, die.top), pya.Point(die.right, die.top),
           pya.Point(die.right, die.bottom), pya.Point(die.left, die.bottom)]
top.shapes(die_layer).insert(pya.Path(corners, micron // 5))

# Macro labels
# Tall macros get their name turned by 90 degrees to fit inside.
text_size = round(1.6 * micron)
for name, box in macros:
    rotation = pya.Trans.R90 if box.height() > 2 * box.width() else pya.Trans.R0
    shape = pya.Text(re.sub(r"\.u_macro$", "", name), pya.Trans(rotation, box.center().x, box.center().y))
    shape.size = text_size
    shape.halign = pya.Text.HAlignCenter
    shape.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(shape)

# Legend to the right of the die
band_layer = layer_index("M7.BLK")
entries = [(unit_layer[unit], "%s (%d cells)" % (unit, cell_count[unit])) for unit in legend_order]
entries.append((macro_layer, "SRAM macro"))
if band_layer is not None:
    entries.append((band_layer, "reserved M7 band"))
legend_left = die.right + 8 * micron
swatch = round(3.2 * micron)
for number, (layer, text) in enumerate(entries):
    bottom = die.top - (number + 1) * 5 * micron
    top.shapes(layer).insert(pya.Box(legend_left, bottom, legend_left + swatch, bottom + swatch))
    # The text origin is drawn as a dot, so it goes on the edge of the swatch.
    shape = pya.Text("  " + text, pya.Trans(legend_left + swatch, bottom + swatch // 2))
    shape.size = text_size
    shape.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(shape)
legend_right = legend_left + 48 * micron


def show(index, fill, outline_colour, dither, line_width=1):
    info = layout.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(outline_colour[1:], 16)
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


# Bands under the cells, macros and text on top
if band_layer is not None:
    show(band_layer, "#f4c890", "#f4c890", 3)
for unit in legend_order:
    show(unit_layer[unit], colour[unit], colour[unit], 0)
show(macro_layer, "#e8e8e8", "#202020", 0, 2)
show(die_layer, "#404040", "#404040", 0)
show(text_layer, "#000000", "#000000", 0)

view.max_hier()
margin = 3 * micron
frame = pya.DBox(pya.Box(die.left - margin, die.bottom - margin, legend_right, die.top + margin)) * layout.dbu
image_height = round(image_width * frame.height() / frame.width())
view.save_image_with_options(image, image_width, image_height, 1, 1, 0, frame, False)

with open(legend_file, "w") as legend:
    legend.write("Generated by flow/scripts/image.py from %s\n" % layout_def)
    legend.write("%-14s %-8s %8s %12s\n" % ("unit", "colour", "cells", "area um2"))
    for unit in legend_order:
        legend.write("%-14s %-8s %8d %12.1f\n" % (unit, colour[unit], cell_count[unit], cell_area[unit]))
    legend.write("SRAM macros are outlined in dark grey.\n")
    if band_layer is None:
        legend.write("The DEF has no M7 blockages, so no reserved bands are shown.\n")
    else:
        legend.write("Reserved M7 bands are shaded orange.\n")
print("Wrote %s (%d x %d) and %s" % (image, image_width, image_height, legend_file))

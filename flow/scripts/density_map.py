# Standard-cell density map of a placed or routed DEF, and global-route overflow
import os
import re
import sys
import zlib

import numpy

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
density_def = os.environ.get("DENSITY_DEF", "build/oviedo_dss/place/oviedo_dss.def")
image = os.environ.get("DENSITY_IMAGE", "build/oviedo_dss/place/density.png")
congestion_report = os.environ.get("CONGESTION_REPORT", "")
congestion_image = os.environ.get("CONGESTION_IMAGE", os.path.join(os.path.dirname(image), "congestion.png"))
bin_size = float(os.environ.get("DENSITY_BIN", "5.0"))
lef_files = [
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "/lef/fakeram7_256x32.lef",
    platform + "/lef/fakeram7_64x256.lef",
    platform + "/lef/fakeram_256x64.lef",
]

# Cell sizes and classes from the LEF
size_of = {}
block_masters = set()
for lef in lef_files:
    master = None
    with open(lef) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                block_masters.add(master)
            elif master and words[0] == "SIZE":
                size_of[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "END" and words[1:] == [master]:
                master = None

# Placed components from the DEF
die = None
units = 1000.0
cells = []
macros = []
in_components = False
statement = ""
with open(density_def) as source:
    for line in source:
        if not in_components:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement.split())
        statement = ""
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not place:
            continue
        name, master = text.split(" ")[1:3]
        if master not in size_of:
            sys.exit("%s: no LEF size for %s" % (density_def, master))
        width, height = size_of[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = float(place.group(2)) / units
        y = float(place.group(3)) / units
        if master in block_masters:
            macros.append((name.replace("\\", ""), x, y, x + width, y + height))
        elif not master.startswith(("FILLER", "DECAP")):
            cells.append((x, y, x + width, y + height))

if die is None or not cells:
    sys.exit("%s: no DIEAREA or no placed standard cells" % density_def)

# Cell area per bin
# A cell is narrower than a bin, so it overlaps at most two bins on each axis.
columns = int(numpy.ceil((die[2] - die[0]) / bin_size))
rows = int(numpy.ceil((die[3] - die[1]) / bin_size))
boxes = numpy.array(cells) - numpy.array([die[0], die[1], die[0], die[1]])
cell_area = numpy.zeros((rows, columns))
low_x = numpy.minimum((boxes[:, 0] // bin_size).astype(int), columns - 1)
low_y = numpy.minimum((boxes[:, 1] // bin_size).astype(int), rows - 1)
split_x = (low_x + 1) * bin_size
split_y = (low_y + 1) * bin_size
width_low = numpy.minimum(boxes[:, 2], split_x) - boxes[:, 0]
width_high = numpy.maximum(boxes[:, 2] - split_x, 0)
height_low = numpy.minimum(boxes[:, 3], split_y) - boxes[:, 1]
height_high = numpy.maximum(boxes[:, 3] - split_y, 0)
high_x = numpy.minimum(low_x + 1, columns - 1)
high_y = numpy.minimum(low_y + 1, rows - 1)
numpy.add.at(cell_area, (low_y, low_x), width_low * height_low)
numpy.add.at(cell_area, (low_y, high_x), width_high * height_low)
numpy.add.at(cell_area, (high_y, low_x), width_low * height_high)
numpy.add.at(cell_area, (high_y, high_x), width_high * height_high)

# Free area per bin, without the macros
edges_x = numpy.minimum(numpy.arange(columns + 1) * bin_size, die[2] - die[0])
edges_y = numpy.minimum(numpy.arange(rows + 1) * bin_size, die[3] - die[1])
free_area = numpy.outer(numpy.diff(edges_y), numpy.diff(edges_x))
for name, left, bottom, right, top in macros:
    overlap_x = numpy.clip(numpy.minimum(edges_x[1:], right - die[0]) - numpy.maximum(edges_x[:-1], left - die[0]), 0, None)
    overlap_y = numpy.clip(numpy.minimum(edges_y[1:], top - die[1]) - numpy.maximum(edges_y[:-1], bottom - die[1]), 0, None)
    free_area -= numpy.outer(overlap_y, overlap_x)

# A bin with less than a fifth of its area free is left blank, because its
# density would rest on a sliver between the macro and the bin's edge.
covered = free_area < 0.2 * bin_size * bin_size
density = numpy.where(covered, 0.0, cell_area / numpy.maximum(free_area, 1e-9))

# Palette
# Index 0 is the background, 1 black, 2 the macro fill and 3 on a ramp of
# 64 steps from the lowest to the highest value.
anchors = numpy.array([[0x44, 0x01, 0x54], [0x3b, 0x52, 0x8b], [0x21, 0x91, 0x8c],
                       [0x5e, 0xc9, 0x62], [0xfd, 0xe7, 0x25]], dtype=float)
steps = 64
positions = numpy.linspace(0, len(anchors) - 1, steps)
ramp = numpy.array([numpy.interp(positions, numpy.arange(len(anchors)), anchors[:, channel])
                    for channel in range(3)]).T
palette = numpy.vstack([[[255, 255, 255], [0, 0, 0], [200, 200, 200]], ramp]).astype(numpy.uint8)
first_ramp = 3

# Digits and the percent sign in a 5 by 7 bitmap font
glyphs = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "%": "11001 11010 00010 00100 01000 01011 10011",
}
scale = 6
margin = 20
map_width = int(round((die[2] - die[0]) * scale))
map_height = int(round((die[3] - die[1]) * scale))


def render(values, top_value, labels, path, comment, masked):
    picture = numpy.zeros((map_height + 2 * margin, map_width + 2 * margin + 150), dtype=numpy.uint8)

    def pixel(x, y):
        return margin + int(round((x - die[0]) * scale)), margin + map_height - int(round((y - die[1]) * scale))

    # Macros are outlined in white where the map is drawn over them.
    outline = 1 if masked else 0

    def frame(left, bottom, right, top):
        column_low, row_high = pixel(left, bottom)
        column_high, row_low = pixel(right, top)
        picture[row_low, column_low:column_high + 1] = outline
        picture[row_high, column_low:column_high + 1] = outline
        picture[row_low:row_high + 1, column_low] = outline
        picture[row_low:row_high + 1, column_high] = outline

    level = first_ramp + numpy.clip((values / top_value * (steps - 1)).round().astype(int), 0, steps - 1)
    if masked:
        level = numpy.where(covered, 0, level)
    pixel_x = numpy.minimum((numpy.arange(map_width) / scale // bin_size).astype(int), columns - 1)
    pixel_y = numpy.minimum((numpy.arange(map_height) / scale // bin_size).astype(int), rows - 1)
    picture[margin:margin + map_height, margin:margin + map_width] = level[pixel_y[:, None], pixel_x[None, :]][::-1, :]
    for name, left, bottom, right, top in macros:
        column_low, row_high = pixel(left, bottom)
        column_high, row_low = pixel(right, top)
        if masked:
            picture[row_low:row_high, column_low:column_high] = 2
        frame(left, bottom, right, top)
        frame(left + 1 / scale, bottom + 1 / scale, right - 1 / scale, top - 1 / scale)
    frame(die[0], die[1], die[2], die[3])

    # Colour bar
    bar_left = margin + map_width + 30
    for row in range(map_height):
        picture[margin + row, bar_left:bar_left + 30] = first_ramp + int(round((1 - row / (map_height - 1)) * (steps - 1)))
    for value, text in labels:
        row = margin + int(round((1 - value / top_value) * (map_height - 1)))
        picture[row, bar_left + 30:bar_left + 36] = 1
        column = bar_left + 40
        row = min(max(row - 10, 0), picture.shape[0] - 21)
        for glyph in text:
            pattern = numpy.array([[int(bit) for bit in bits] for bits in glyphs[glyph].split()], dtype=bool)
            block = numpy.kron(pattern, numpy.ones((3, 3), dtype=bool))
            picture[row:row + 21, column:column + 15][block] = 1
            column += 18

    # Indexed PNG, with the generator in a text chunk
    def chunk(kind, data):
        return len(data).to_bytes(4, "big") + kind + data + zlib.crc32(kind + data).to_bytes(4, "big")

    height, width = picture.shape
    raw = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 3, 0, 0, 0])))
        output.write(chunk(b"PLTE", palette.tobytes()))
        output.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))
    print("Wrote %s (%d x %d)" % (path, width, height))


def densest(values, count):
    lines = []
    for index in numpy.argsort(values, axis=None)[::-1][:count]:
        row, column = divmod(int(index), columns)
        lines.append((die[0] + column * bin_size, die[1] + row * bin_size, values[row, column]))
    return lines


comment = "Generated by flow/scripts/density_map.py from %s" % density_def
render(density, 1.0, [(percent / 100, "%d%%" % percent) for percent in range(0, 101, 20)], image, comment, True)

open_bins = density[~covered]
with open(os.path.splitext(image)[0] + ".txt", "w") as summary:
    summary.write(comment + "\n")
    summary.write("Bins of %.1f um, %d columns by %d rows, %d under macros\n" % (bin_size, columns, rows, covered.sum()))
    summary.write("Standard cells %d, area %.1f um2, %.1f %% of the die outside the macros; macros %d\n"
                  % (len(cells), cell_area.sum(), 100 * cell_area.sum() / free_area.sum(), len(macros)))
    summary.write("Density over the free area of each bin: mean %.1f %%, max %.1f %%\n\n"
                  % (100 * open_bins.mean(), 100 * open_bins.max()))
    summary.write("%-12s %6s\n" % ("density", "bins"))
    for low in range(0, 100, 10):
        high = (low + 10) / 100 if low < 90 else numpy.inf
        count = ((open_bins >= low / 100) & (open_bins < high)).sum()
        summary.write("%3d to %3d %% %6d\n" % (low, low + 10, count))
    summary.write("\nDensest bins, lower left corner in um:\n")
    for x, y, value in densest(density, 10):
        summary.write("  (%6.1f, %6.1f) %5.1f %%\n" % (x, y, 100 * value))

# Global-route overflow per bin
# Each entry of OpenROAD's congestion report is one gcell over capacity in
# one direction, with its overflow in tracks. The upper layers pass over the
# macros, so their bins are drawn too.
if congestion_report:
    with open(congestion_report) as report:
        text = report.read()
    entries = re.findall(r"overflow:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
    if text.count("violation type:") != len(entries):
        sys.exit("%s: read %d of %d entries" % (congestion_report, len(entries), text.count("violation type:")))
    overflow = numpy.zeros((rows, columns))
    for tracks, left, bottom, right, top in entries:
        column = min(int(((float(left) + float(right)) / 2 - die[0]) // bin_size), columns - 1)
        row = min(int(((float(bottom) + float(top)) / 2 - die[1]) // bin_size), rows - 1)
        overflow[row, column] += int(tracks)
    top_value = max(10, int(numpy.ceil(overflow.max() / 10) * 10))
    labels = [(value, str(int(value))) for value in numpy.linspace(0, top_value, 6)]
    comment = "Generated by flow/scripts/density_map.py from %s" % congestion_report
    render(overflow, top_value, labels, congestion_image, comment, False)
    with open(os.path.splitext(congestion_image)[0] + ".txt", "w") as summary:
        summary.write(comment + "\n")
        summary.write("Overflow in tracks per %.1f um bin, both directions added\n" % bin_size)
        summary.write("Gcells over capacity %d, overflow %d tracks, bins with overflow %d\n"
                      % (len(entries), overflow.sum(), (overflow > 0).sum()))
        summary.write("\nBins with most overflow, lower left corner in um:\n")
        for x, y, value in densest(overflow, 10):
            if value > 0:
                summary.write("  (%6.1f, %6.1f) %5d\n" % (x, y, value))

# Routed layout picture

import argparse
import os
import re
import struct
import sys
import zlib

import numpy
import klayout.db as kdb

parser = argparse.ArgumentParser(description="Draw the routed layout with its macros, bands and clock trunk.")
parser.add_argument("gds_file")
parser.add_argument("png_file")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that names the clock and supply nets")
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()


def log(text):
    print(f"layout_picture: {text}", flush=True)


# Signal layer groups, bottom first, with their colour and the cover that gives full colour
GROUPS = [
    ("M1 to M3", [19, 20, 30], (30, 70, 160), 0.5),
    ("M4, M5", [40, 50], (0, 130, 100), 0.35),
    ("M6, M7", [60, 70], (200, 90, 0), 0.3),
]
GRID = ("M5 to M9 grid", (110, 110, 110), 0.5)
BACKGROUND = (255, 255, 255)
MACRO_FILL = (60, 60, 72)
MACRO_EDGE = (10, 10, 10)
CLOCK = (220, 0, 50)
INK = (30, 30, 30)
BAND_NAMES = ["North", "Row A", "Spine", "Row B", "South"]

# Name the clock trunk and supply nets from the DEF
trunk = set()
supplies = set()
with open(args.def_file) as def_text:
    section = None
    name = None
    for line in def_text:
        if line.startswith(("SPECIALNETS ", "NETS ")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        if line.startswith("    - "):
            name = line.split()[1].replace("\\", "")
            clock = rule = False
        if section == "SPECIALNETS" and re.search(r"\+ USE (POWER|GROUND)", line):
            supplies.add(name)
        if section == "NETS":
            clock = clock or "+ USE CLOCK" in line
            rule = rule or "+ NONDEFAULTRULE" in line
            if clock and rule:
                trunk.add(name)
if not trunk or not supplies:
    sys.exit(f"layout_picture: {args.def_file} gives {len(trunk)} clock trunk nets and {len(supplies)} supply nets")
log(f"{len(trunk)} clock trunk nets on a non-default rule, supplies {', '.join(sorted(supplies))}")

# Read the layout
layout = kdb.Layout()
layout.read(args.gds_file)
top = layout.top_cell()
outline = layout.find_layer(235, 0)
die = top.dbbox_per_layer(outline) if outline is not None else kdb.DBox()
if die.empty():
    die = top.dbbox()
log(f"read {args.gds_file}, top {top.name}, die {die.width():.2f} x {die.height():.2f} um")

# Sort the routed wires of the top cell into signal groups, grid and clock trunk
# Supply wires below M5 are left out: the row rails would grey every row, and the M4 straps lie
# under the macros.
signal = {name: kdb.Region() for name, _, _, _ in GROUPS}
grid = kdb.Region()
clock_wires = kdb.Region()
drawn = set()
for name, layers, _, _ in GROUPS:
    for layer in layers:
        index = layout.find_layer(layer, 0)
        if index is None:
            sys.exit(f"layout_picture: layer {layer}/0 missing from {args.gds_file}")
        for shape in top.shapes(index).each():
            net = shape.property(1)
            if net in supplies:
                if layer >= 50:
                    grid.insert(shape.polygon)
                continue
            signal[name].insert(shape.polygon)
            if net in trunk:
                clock_wires.insert(shape.polygon)
                drawn.add(net)
for layer in (80, 90):
    index = layout.find_layer(layer, 0)
    if index is not None:
        grid.insert(top.begin_shapes_rec(index))
if not drawn:
    sys.exit(f"layout_picture: no wire of the clock trunk found in {args.gds_file}")
log(f"clock trunk: {len(drawn)} of {len(trunk)} nets, {clock_wires.count()} wires")

# Size the canvas: die on the left, band names on the right, legend below
label_width = 110
legend_height = 40
margin = 10
die_pixels = args.width - label_width - 2 * margin
micron = die_pixels / die.width()
die_height_pixels = int(round(die.height() * micron))
height = die_height_pixels + legend_height + 2 * margin
canvas = numpy.empty((height, args.width, 3))
canvas[:] = BACKGROUND
pixel = int(round(1.0 / micron / layout.dbu))


def cover(region):
    origin = kdb.Point(int(round(die.left / layout.dbu)), int(round(die.bottom / layout.dbu)))
    areas = region.rasterize(origin, kdb.Vector(pixel, pixel), die_pixels, die_height_pixels)
    return numpy.clip(numpy.array(areas)[::-1] / float(pixel * pixel), 0.0, 1.0)


# Round every cover to 0, 1/2 or 1 so that the picture fits a palette of 256 colours. The file is
# then about a seventh of its full-colour size.
def paint(alpha, colour, corner=(margin, margin)):
    alpha = numpy.round(alpha * 2.0) / 2.0
    row, column = corner
    rows, columns = alpha.shape
    area = canvas[row:row + rows, column:column + columns]
    area[:] = area * (1.0 - alpha[:, :, None]) + numpy.array(colour, dtype=float) * alpha[:, :, None]


# Draw the grid muted, then the signal groups
paint(numpy.clip(cover(grid) * 4.0, 0.0, 1.0) * GRID[2], GRID[1])
log(f"{GRID[0]}: {grid.count()} straps")
for name, _, colour, full in GROUPS:
    alpha = numpy.clip(cover(signal[name]) / full, 0.0, 1.0)
    paint(alpha, colour)
    log(f"{name}: {signal[name].count()} wires, {100.0 * alpha.mean():.1f}% mean colour")

# Find the macros: placed cells with no layout, sized from the kit's LEF
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
sizes = {}
macros = []
for instance in top.each_inst():
    cell = instance.cell
    if not cell.is_empty():
        continue
    if cell.name not in sizes:
        lef = os.path.join(platform, "lef", f"{cell.name}.lef")
        match = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read()) if os.path.exists(lef) else None
        if match is None:
            sys.exit(f"layout_picture: no size for macro {cell.name}")
        sizes[cell.name] = kdb.DBox(0, 0, float(match.group(1)), float(match.group(2)))
    macros.append(sizes[cell.name].transformed(instance.dcplx_trans))
log(f"{len(macros)} macros: " + ", ".join(f"{sum(1 for i in top.each_inst() if i.cell.name == name)} {name}" for name in sorted(sizes)))

# Shade the macros and outline them
macro_region = kdb.Region()
for box in macros:
    macro_region.insert(kdb.Box.from_dbox(box.transformed(kdb.DCplxTrans(1.0 / layout.dbu))))
paint(cover(macro_region) * 0.6, MACRO_FILL)
edge = macro_region - macro_region.sized(-int(1.5 * pixel))
paint(numpy.clip(cover(edge) * 1.5, 0.0, 1.0), MACRO_EDGE)

# Draw the clock trunk over everything, widened to two pixels
paint(numpy.clip(cover(clock_wires.sized(pixel)) * 2.0, 0.0, 1.0), CLOCK)

# Outline the die
canvas[margin, margin:margin + die_pixels] = INK
canvas[margin + die_height_pixels - 1, margin:margin + die_pixels] = INK
canvas[margin:margin + die_height_pixels, margin] = INK
canvas[margin:margin + die_height_pixels, margin + die_pixels - 1] = INK

# Mark the bands: the two macro rows and what lies above, between and below them
rows = []
for box in sorted(macros, key=lambda box: box.bottom):
    if rows and box.bottom < rows[-1][1]:
        rows[-1][1] = max(rows[-1][1], box.top)
    else:
        rows.append([box.bottom, box.top])
if len(rows) != 2:
    sys.exit(f"layout_picture: expected two macro rows, found {len(rows)}")
edges = [die.top, rows[1][1], rows[1][0], rows[0][1], rows[0][0], die.bottom]
font = kdb.TextGenerator.default_generator()


def to_row(y):
    return margin + int(round((die.top - y) * micron))


def write(text, row, column, size):
    steps = 8
    glyphs = font.text(text, 0.001, size * steps / (font.dheight() * 1000.0))
    box = glyphs.bbox()
    columns = box.width() // steps + 2
    areas = glyphs.rasterize(kdb.Point(box.left, box.bottom), kdb.Vector(steps, steps), columns, box.height() // steps + 2)
    alpha = numpy.clip(numpy.array(areas)[::-1] / float(steps * steps), 0.0, 1.0)
    paint(alpha[:height - row, :args.width - column], INK, (row, column))
    return columns


label_column = margin + die_pixels + 8
for number, name in enumerate(BAND_NAMES):
    upper = to_row(edges[number])
    lower = to_row(edges[number + 1])
    if number > 0:
        for column in range(margin, label_column, 8):
            canvas[upper, column:column + 4] = INK
    canvas[upper:lower, label_column] = INK
    canvas[upper, label_column:label_column + 6] = INK
    canvas[lower - 1, label_column:label_column + 6] = INK
    write(name, (upper + lower) // 2 - 7, label_column + 12, 14)
log("bands " + ", ".join(f"{name} {edges[n]:.1f} to {edges[n + 1]:.1f} um" for n, name in enumerate(BAND_NAMES)))

# Add the legend
entries = [(name, colour) for name, _, colour, _ in GROUPS]
entries.append((GRID[0], tuple(int(b + (c - b) * GRID[2]) for b, c in zip(BACKGROUND, GRID[1]))))
entries += [("SRAM macros", MACRO_FILL), ("clock trunk", CLOCK)]
row = margin + die_height_pixels + 14
column = margin
for name, colour in entries:
    canvas[row:row + 14, column:column + 14] = colour
    column += 20
    column += write(name, row, column, 14) + 22

# Write the PNG with a palette of the colours used
pixels = numpy.clip(numpy.round(canvas), 0, 255).astype(numpy.uint8).reshape(-1, 3)
palette, indices = numpy.unique(pixels, axis=0, return_inverse=True)
if len(palette) > 256:
    sys.exit(f"layout_picture: {len(palette)} colours, more than a palette holds")
lines = indices.reshape(height, args.width).astype(numpy.uint8)
raw = b"".join(b"\x00" + line.tobytes() for line in lines)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 3, 0, 0, 0))
png += chunk(b"PLTE", palette.tobytes()) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(args.png_file, "wb") as out:
    out.write(png)
log(f"{args.width} x {height} pixels, {len(palette)} colours, {len(png) // 1024} KB, written to {args.png_file}")

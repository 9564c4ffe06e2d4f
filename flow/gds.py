# Xtr GDS stream

import argparse
import os
import re
import sys

import klayout.db as kdb

VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0), "V7": (75, 0)}
EMPTY_ALLOWED = re.compile(r"fakeram")

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", default="xtr")
args = parser.parse_args()


def log(text):
    print(f"gds: {text}", flush=True)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Take the layer map from the kit's technology file, and name every LEF by its full path. The file's
# own LEF paths count from the DEF's folder, and a DEF elsewhere would lose its vias without an error.
tech = kdb.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_256x32")]
for lef in lefs:
    if not os.path.exists(lef):
        sys.exit(f"gds: {lef} not found")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Read the layout
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
kit_cells = set()
for path in cell_gds:
    library = kdb.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())
layout = kdb.Layout()
layout.read(args.def_file, options)

# Split joined wires into one box per segment
# Some M2 wires of the router end in a 3 nm segment without extension, as in
# "( 190380 * ) ( 190377 * 0 )". The DEF reader joins such a short end segment to the one before
# it and keeps only the outer extension, so the 6 nm of metal that the inner point's half-width
# extension adds past the short end is lost. Each segment is drawn with its own extensions instead,
# as DEF defines them.
routed = layout.cell(args.top)
split = 0
for index in layout.layer_indexes():
    shapes = routed.shapes(index)
    joined = [shape for shape in shapes.each(kdb.Shapes.SPaths) if shape.path.num_points() > 2]
    wires = [(shape.path, shape.prop_id) for shape in joined]
    for shape in joined:
        shapes.erase(shape)
    for wire, prop_id in wires:
        points = list(wire.each_point())
        half_width = wire.width // 2
        for number in range(len(points) - 1):
            begin = wire.bgn_ext if number == 0 else half_width
            end = wire.end_ext if number == len(points) - 2 else half_width
            segment = kdb.Path([points[number], points[number + 1]], wire.width, begin, end).polygon()
            shapes.insert(segment.bbox() if segment.is_box() else segment, prop_id)
    split += len(wires)
log(f"{split} joined wires split into segments")

# Put the kit's cell layouts in place of the LEF abstracts
for cell in layout.each_cell():
    if cell.name in kit_cells:
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Keep the top and what it uses
result = kdb.Layout()
result.dbu = layout.dbu
top = result.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

# Check for empty cells, orphans and vias
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not EMPTY_ALLOWED.search(cell.name):
        log(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        log(f"ERROR orphan cell {cell.name}")
        errors += 1
for name, (layer, datatype) in VIA_LAYERS.items():
    index = result.find_layer(layer, datatype)
    count = 0 if index is None else kdb.Region(top.begin_shapes_rec(index)).count()
    log(f"{name}: {count} cuts")
    if count == 0:
        log(f"ERROR no cuts on {name}")
        errors += 1

result.write(args.gds_file)
log(f"wrote {args.gds_file}, {errors} errors")
sys.exit(1 if errors else 0)

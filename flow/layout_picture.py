# Routed layout picture

import argparse
import os

import klayout.db as kdb
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a GDS with the kit's layer colours.")
parser.add_argument("gds_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7", help="metal layers to show, bottom first")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Load the layout with the kit's layer properties
view = lay.LayoutView()
view.load_layout(args.gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the chosen metals and the macros' outlines only
wanted = set(args.layers.split(","))
shown = 0
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = (properties.name or "").replace("/", " ").split()
    keep = len(words) >= 4 and words[2] in wanted and words[3] == "drawing"
    properties.visible = keep
    shown += keep
    layer.next()
view.zoom_fit()

# Write the picture at the die's aspect ratio
box = view.box()
height = int(args.width * box.height() / box.width())
view.save_image(args.png_file, args.width, height)
print(f"layout_picture: {shown} layers shown, {args.width} x {height} pixels, written to {args.png_file}")

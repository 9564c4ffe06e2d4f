#!/usr/bin/env python3
# Top cell of the routed GDS

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds_top.py GDS TOP")
path, expected = sys.argv[1:]

# Read the cell tree alone, without shapes
options = db.LoadLayoutOptions()
options.layer_map = db.LayerMap()
options.create_other_layers = False
layout = db.Layout()
layout.read(path, options)
tops = [cell.name for cell in layout.top_cells()]
if tops != [expected]:
    sys.exit(f"gds_top: FAIL {path} has top cells {' '.join(tops)}, expected {expected} alone")
print(f"gds_top: {path}, top cell {expected}, {layout.cells()} cells")

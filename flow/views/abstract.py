#!/usr/bin/env python3
# Abstract for chip integration

import argparse
import json
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser()
parser.add_argument("raw", help="raw abstract from write_abstract_lef")
parser.add_argument("layout", help="layout.json from flow/views/layout.py")
parser.add_argument("output")
parser.add_argument("--design", default="design.json")
arguments = parser.parse_args()

with open(arguments.layout) as handle:
    layout = json.load(handle)
with open(arguments.design) as handle:
    clocks = {entry["port"] for entry in json.load(handle)["clocks"]}
with open(arguments.raw) as handle:
    text = handle.read()

# Split the raw abstract into its header, pins and obstructions
match = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.S | re.M)
if not match:
    sys.exit("abstract: FAIL the raw abstract has no MACRO")
macro, body = match.group(1), match.group(2)
header = text[:match.start()]
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
width, height = Decimal(size.group(1)), Decimal(size.group(2))
pin_blocks = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M)
if not pin_blocks:
    sys.exit("abstract: FAIL the raw abstract has no pins")

pins = {}
for name, block in pin_blocks:
    shapes = []
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *[Decimal(word) for word in words[1:5]]))
    direction = re.search(r"DIRECTION (\w+)", block).group(1)
    use = re.search(r"USE (\w+)", block).group(1)
    pins[name] = {"block": block, "shapes": shapes, "direction": direction, "use": use}

# Check the pins against the database: every port, each signal pin on the outline, supplies on the chip grid
failures = []
if set(pins) != set(layout["ports"]):
    failures.append(f"pins differ from the database's ports: {sorted(set(pins) ^ set(layout['ports']))[:10]}")
edges = {}
for name, pin in pins.items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if not pin["shapes"]:
        failures.append(f"pin {name} has no shape")
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        sides = [side for side, touches in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                            ("north", y1 == height)) if touches]
        if not sides:
            failures.append(f"pin {name} on {layer} does not reach the outline")
        for side in sides:
            edges.setdefault((side, layer), 0)
            edges[(side, layer)] += 1
grid_layers = sorted({layer for entry in layout["supply_pins"].values() for layer in entry["layers"]})
for name, entry in layout["supply_pins"].items():
    if name not in pins or not pins[name]["shapes"]:
        failures.append(f"supply {name} has no pin shapes")
    elif {shape[0] for shape in pins[name]["shapes"]} != set(entry["layers"]):
        failures.append(f"supply {name} pins are not on {' '.join(entry['layers'])}")
crossing = sorted(set(layout["signal_layers"]) & set(grid_layers))
if crossing:
    failures.append(f"signal wires on the chip grid layers {' '.join(crossing)}, which the chip router takes as free")

# Obstruct every routing layer of the block below the chip grid, with the cuts above each
routing = [layer for layer in layout["layers"] if layer["type"] == "ROUTING"]
used = set(layout["signal_layers"]) | set(layout["supply_layers"])
obstructed = [layer for layer in routing if layer["name"] in used and layer["name"] not in grid_layers]
order = [layer["name"] for layer in layout["layers"]]
cuts = []
for layer in obstructed:
    position = order.index(layer["name"])
    if position + 1 < len(order) and layout["layers"][position + 1]["type"] == "CUT":
        cuts.append(layout["layers"][position + 1])
missing = sorted(used - {layer["name"] for layer in obstructed} - set(grid_layers))
if missing:
    failures.append(f"layers used by the block but not obstructed: {' '.join(missing)}")


def subtract(box, holes):
    """Cover box minus holes with rectangles, slab by slab across x."""
    x0, y0, x1, y1 = box
    edges_x = sorted({x0, x1} | {x for hole in holes for x in (hole[0], hole[2]) if x0 < x < x1})
    slabs = []
    for left, right in zip(edges_x, edges_x[1:]):
        cuts_y = sorted((max(hole[1], y0), min(hole[3], y1)) for hole in holes
                        if hole[0] < right and hole[2] > left and hole[1] < y1 and hole[3] > y0)
        free = []
        bottom = y0
        for low, high in cuts_y:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            free.append((bottom, y1))
        if slabs and slabs[-1][1] == left and slabs[-1][2] == free:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def number(value):
    return format(value.normalize(), "f") if value != 0 else "0"


# Keep each signal pin clear of the obstruction on its own layer by the layer's spacing
outline = (Decimal(0), Decimal(0), width, height)
obstructions = []
for layer in obstructed + cuts:
    spacing = Decimal(str(layer["spacing_um"]))
    holes = [(max(x0 - spacing, 0), max(y0 - spacing, 0), min(x1 + spacing, width), min(y1 + spacing, height))
             for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")
             for shape_layer, x0, y0, x1, y1 in pin["shapes"] if shape_layer == layer["name"]]
    obstructions.append((layer["name"], subtract(outline, holes)))

if failures:
    for failure in failures:
        print(f"abstract: FAIL {failure}")
    sys.exit(1)

with open(arguments.output, "w") as handle:
    handle.write("# Sheffield-XTR abstract for chip integration\n")
    handle.write("# Generated by make views (flow/views/layout.py, flow/views/abstract.py) from the routed block; do not edit.\n")
    handle.write(header)
    handle.write(f"MACRO {macro}\n")
    handle.write("  CLASS BLOCK ;\n")
    handle.write(f"  FOREIGN {macro} 0 0 ;\n")
    handle.write("  ORIGIN 0 0 ;\n")
    handle.write(f"  SIZE {number(width)} BY {number(height)} ;\n")
    handle.write("  SYMMETRY X Y ;\n")
    for name, pin in pins.items():
        block = pin["block"]
        if name in clocks:
            block = block.replace("USE SIGNAL", "USE CLOCK")
        handle.write(f"  PIN {name}\n{block}  END {name}\n")
    handle.write("  OBS\n")
    for name, rects in obstructions:
        handle.write(f"    LAYER {name} ;\n")
        for x0, y0, x1, y1 in rects:
            handle.write(f"      RECT {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;\n")
    handle.write("  END\n")
    handle.write(f"END {macro}\n")
    handle.write("END LIBRARY\n")

signal_count = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
print(f"abstract: {macro} {number(width)} x {number(height)} um, {signal_count} signal pins: "
      + ", ".join(f"{count} {side} on {layer}" for (side, layer), count in sorted(edges.items())))
for name, entry in layout["supply_pins"].items():
    shapes = pins[name]["shapes"]
    print(f"abstract: {name} ({entry['use'].lower()}) on " + ", ".join(
        f"{sum(1 for shape in shapes if shape[0] == layer)} straps on {layer}" for layer in entry["layers"]))
print(f"abstract: obstructions on {' '.join(name for name, rects in obstructions)}, "
      f"{sum(len(rects) for name, rects in obstructions)} rectangles; {' '.join(grid_layers)} left to the chip router")
print(f"abstract: wrote {arguments.output}")

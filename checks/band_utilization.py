#!/usr/bin/env python3
# Utilization of each floorplan band

import argparse
import json
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module.
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("band_utilization: FAIL, openroad is not on PATH")
    os.execv(openroad, [openroad, "-python", "-no_splash", "-exit", "-threads", "1", os.path.abspath(__file__), *sys.argv[1:]])

BAND_LIMIT = 0.85
BAND_ORDER = ["north", "row_a", "spine", "row_b", "south"]

parser = argparse.ArgumentParser(description="Measure the cell utilization of each floorplan band.")
parser.add_argument("odb", help="final database")
parser.add_argument("--plan", help="floorplan.json of the run (default: beside the database)")
parser.add_argument("--edit", help="JSON file of edits applied in memory before measuring")
args = parser.parse_args()


def say(text):
    print(f"band_utilization: {text}", flush=True)


plan_path = args.plan or os.path.join(os.path.dirname(args.odb), "floorplan.json")
for path in (args.odb, plan_path):
    if not os.path.exists(path):
        say(f"FAIL no file {path}")
        sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
with open(plan_path) as handle:
    bands = json.load(handle)["bands"]
say(f"reading {args.odb} and the bands of {plan_path}")


def band_of(y_low, y_high):
    middle = (y_low + y_high) / 2.0
    for band, (low, high) in bands.items():
        if low <= middle < high:
            return band
    return None


def counted(master):
    """Standard cells and taps; fill and decap take whatever room is left."""
    name = master.getName()
    return not master.isBlock() and not re.match(r"(FILLER|DECAP)", name)


# Apply edits, for a run that must fail
if args.edit:
    with open(args.edit) as handle:
        edits = json.load(handle)
    for move in edits.get("move", []):
        low, high = bands[move["to"]]
        target = int((low + high) / 2.0 * dbu)
        chosen = [inst for inst in block.getInsts() if counted(inst.getMaster())
                  and band_of(inst.getBBox().yMin() / dbu, inst.getBBox().yMax() / dbu) == move["from"]]
        chosen = chosen[:int(len(chosen) * move["share"])]
        for inst in chosen:
            inst.setLocation(inst.getLocation()[0], target)
        say(f"edit: {len(chosen)} cells moved from band {move['from']} to band {move['to']}")

# Sum row and cell area per band
row_area = {band: 0.0 for band in bands}
for row in block.getRows():
    box = row.getBBox()
    band = band_of(box.yMin() / dbu, box.yMax() / dbu)
    if band is not None:
        row_area[band] += box.dx() * box.dy() / dbu ** 2
cell_area = {band: 0.0 for band in bands}
outside = 0
for inst in block.getInsts():
    if not counted(inst.getMaster()):
        continue
    box = inst.getBBox()
    band = band_of(box.yMin() / dbu, box.yMax() / dbu)
    if band is None:
        outside += 1
        continue
    cell_area[band] += box.getDX() * box.getDY() / dbu ** 2
if outside:
    say(f"FAIL {outside} cells lie outside every band")
    sys.exit(1)

# Judge each band
failed = 0
for band in [band for band in BAND_ORDER if band in bands]:
    if row_area[band] == 0:
        say(f"FAIL band {band} has no rows")
        failed += 1
        continue
    utilization = cell_area[band] / row_area[band]
    say(f"figure: band {band:6s} {cell_area[band]:9.1f} um2 of cells in {row_area[band]:9.1f} um2 of rows, "
        f"{100 * utilization:.1f}%")
    if utilization > BAND_LIMIT:
        say(f"FAIL band {band} is over {100 * BAND_LIMIT:.0f}%")
        failed += 1
total = sum(cell_area.values()) / sum(row_area.values())
say(f"figure: all bands {100 * total:.1f}%")
if failed:
    sys.exit(1)
say("passed")

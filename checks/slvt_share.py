#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import json
import os
import shutil
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module.
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("slvt_share: FAIL, openroad is not on PATH")
    os.execv(openroad, [openroad, "-python", "-no_splash", "-exit", "-threads", "1", os.path.abspath(__file__), *sys.argv[1:]])

SLVT_LIMIT_PCT = 32.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

parser = argparse.ArgumentParser(description="Count the SLVT cells of a database.")
parser.add_argument("odb", help="final database")
parser.add_argument("--edit", help="JSON file of edits applied in memory before counting")
args = parser.parse_args()


def say(text):
    print(f"slvt_share: {text}", flush=True)


if not os.path.exists(args.odb):
    say(f"FAIL no database {args.odb}")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
say(f"reading {args.odb}")


def is_standard_cell(master):
    """Cells with signal pins; macros, taps, fill and decap are left out."""
    if master.isBlock():
        return False
    return any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())


cells = [inst for inst in block.getInsts() if is_standard_cell(inst.getMaster())]

# Apply edits, for a run that must fail
if args.edit:
    with open(args.edit) as handle:
        edits = json.load(handle)
    wanted = int(len(cells) * edits["to_slvt_pct"] / 100.0)
    swapped = 0
    for inst in sorted(cells, key=lambda inst: inst.getName()):
        if swapped >= wanted:
            break
        base, _, flavour = inst.getMaster().getName().rpartition("_")
        twin = db.findMaster(f"{base}_SL")
        if flavour != "SL" and twin is not None and inst.swapMaster(twin):
            swapped += 1
    say(f"edit: {swapped} cells swapped to SLVT")

# Count by flavour
counts = {name: 0 for name in FLAVOURS.values()}
other = 0
for inst in cells:
    flavour = FLAVOURS.get(inst.getMaster().getName().rpartition("_")[2])
    if flavour is None:
        other += 1
    else:
        counts[flavour] += 1
total = len(cells)
if total == 0:
    say("FAIL no standard cells")
    sys.exit(1)
share = 100.0 * counts["SLVT"] / total
say("cells by flavour: " + ", ".join(f"{name} {count}" for name, count in counts.items()) + f", other {other}")
say(f"figure: SLVT {counts['SLVT']} of {total} standard cells, {share:.1f}% (at most {SLVT_LIMIT_PCT:.0f}%)")
if share > SLVT_LIMIT_PCT:
    say(f"FAIL the SLVT share is over {SLVT_LIMIT_PCT:.0f}%")
    sys.exit(1)
say("passed")

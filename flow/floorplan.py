# Xtr floorplan and macro placement

import itertools
import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

BUILD = os.environ["XTR_BUILD"]
UTILIZATION = 0.47
HALO = 1.08
PAIR_CHANNEL = 8.0
SPINE_MIN = 30.0
ASPECT = 1.3
CORE_MARGIN = 2.16
MIN_ROW = 14.0
BANK_PAIRS_PER_ROW = 4

# Outline at the RTL freeze (commit 169f85d, N = 4): core width and band heights in um, from the
# derivation below at 47% of the free rows, giving a 284.04 x 219.24 um die
FROZEN_CORE_WIDTH = 279.72
FROZEN_BAND_HEIGHT = {"south": 29.70, "row_b": 44.28, "spine": 30.24, "row_a": 44.28, "north": 66.42}

# Unit of each module type, and the band that holds it
BAND_OF_UNIT = {
    "xtr_chan": "north",
    "xtr_xbar": "spine",
    "xtr_host": "south",
    "xtr_regs": "register",
}


def log(text):
    print(f"floorplan: {text}", flush=True)


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def index_of(name):
    found = re.findall(r"\\?\[(\d+)\\?\]", name)
    return int(found[0])


# Load the design
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/common.tcl")
design.readVerilog(f"{BUILD}/synth.v")
design.link("xtr")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
site = None
for lib in design.getDb().getLibs():
    site = site or lib.findSite("asap7sc7p5t")
row_height = site.getHeight() / dbu
site_width = site.getWidth() / dbu

# Find macros by master and instance name
banks = {}
ucodes = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master == "fakeram_256x64" and re.search(r"u_xbar\.g_bank\\?\[\d+\\?\]\.u_bank\.u_ram$", inst.getName()):
        banks[index_of(inst.getName())] = inst
    elif master == "fakeram7_256x32" and re.search(r"^g_chan\\?\[\d+\\?\]\.u_chan\.u_ucode\.u_ram$", inst.getName()):
        ucodes[index_of(inst.getName())] = inst
channels = len(ucodes)
if sorted(banks) != list(range(16)) or sorted(ucodes) != list(range(channels)) or not 4 <= channels <= 7:
    sys.exit(f"floorplan: expected 16 banks and 4 to 7 microcode macros, found {sorted(banks)} and {sorted(ucodes)}")
bank_width = banks[0].getMaster().getWidth() / dbu
bank_height = banks[0].getMaster().getHeight() / dbu
ucode_width = ucodes[0].getMaster().getWidth() / dbu
log(f"{channels} channels, bank {bank_width} x {bank_height} um, microcode {ucode_width} um wide")

# Sum cell area per band from the first synthesis
with open(f"{BUILD}/synth_units.json") as handle:
    stat = json.load(handle)
band_area = {"north": 0.0, "spine": 0.0, "south": 0.0, "register": 0.0}
unit_rows = []
children = 0.0
for name, module in stat["modules"].items():
    name = name.lstrip("\\")
    if name == "xtr":
        continue
    unit, _, instance = name.partition("$")
    area = module.get("area", 0.0)
    children += area
    band = BAND_OF_UNIT.get(unit, "north")
    band_area[band] += area
    unit_rows.append({"instance": instance.removeprefix("xtr."), "module": unit, "band": band,
                      "cells": module["num_cells"], "area_um2": round(area, 1)})
top_area = stat["modules"]["\\xtr"]["area"] - children
band_area["north"] += top_area
unit_rows.append({"instance": "xtr", "module": "xtr", "band": "north", "cells": None, "area_um2": round(top_area, 1)})
cell_area = sum(band_area.values())
log("cell area per band: " + ", ".join(f"{band} {area:.0f} um2" for band, area in band_area.items()))

# Size the bank rows and the columns beside the microcode macros. A microcode slot holds the
# macro, its halo and a pin channel, and is wide enough for a tapped logic column in row B.
UCODE_SLOT = snap(max(ucode_width + HALO + PAIR_CHANNEL / 2, MIN_ROW + 2 * site_width), site_width)
pair_width = 2 * bank_width + PAIR_CHANNEL + 2 * HALO
row_band = snap(bank_height + 2 * HALO, 2 * row_height)
row_logic_height = row_band - 2 * HALO
row_a_width = BANK_PAIRS_PER_ROW * pair_width + channels * UCODE_SLOT
items = channels + BANK_PAIRS_PER_ROW


def ucode_site(layout, position, width):
    """West edge, from the core's west edge, and pin side of the microcode macro in a row A slot."""
    x = layout[position][2]
    first = position == 0
    last = position == len(layout) - 1
    after_ucode = position > 0 and layout[position - 1][0] == "ucode"
    # Pins face the open side, away from the core edge and from a neighbouring microcode macro.
    pins_east = first or (after_ucode and not last)
    if first:
        return 0.0, pins_east
    if last:
        return width - ucode_width, pins_east
    if pins_east:
        return x + HALO, pins_east
    return x + UCODE_SLOT - HALO - ucode_width, pins_east


def arrange(width):
    """Order of row A that puts each microcode macro nearest its own pin segment."""
    segment = width / channels
    best = None
    for pair_slots in itertools.combinations(range(items), BANK_PAIRS_PER_ROW):
        order = []
        for slot in range(items):
            kind = "pair" if slot in pair_slots else "ucode"
            order.append((kind, sum(1 for k, _ in order if k == kind)))
        widths = [pair_width if kind == "pair" else UCODE_SLOT for kind, _ in order]
        # Move each microcode slot east toward its segment, then pull back from the east edge.
        xs = []
        x = 0.0
        for position, (kind, index) in enumerate(order):
            want = (index + 0.5) * segment - UCODE_SLOT / 2 if kind == "ucode" and position > 0 else x
            xs.append(max(x, want))
            x = xs[-1] + widths[position]
        limit = width
        for position in reversed(range(items)):
            xs[position] = limit - widths[position] if position == items - 1 else min(xs[position], limit - widths[position])
            limit = xs[position]
        layout = [(kind, index, x0) for (kind, index), x0 in zip(order, xs)]
        error = max(abs(ucode_site(layout, position, width)[0] + ucode_width / 2 - (index + 0.5) * segment)
                    for position, (kind, index, _) in enumerate(layout) if kind == "ucode")
        if best is None or error < best[0] - 1e-6:
            best = (error, layout)
    return best


def columns(layout, width, kinds):
    """Lengths of the row gaps, west to east, between the footprints of the given kinds."""
    gaps = []
    x = 0.0
    for kind, _, x0 in layout:
        if kind not in kinds:
            continue
        size = pair_width if kind == "pair" else UCODE_SLOT
        if x0 - x >= MIN_ROW:
            gaps.append(x0 - x)
        x = x0 + size
    if width - x >= MIN_ROW:
        gaps.append(width - x)
    return gaps


def heights(width):
    """Band heights for a core width, each band at the target utilization."""
    _, layout = arrange(width)
    free_row_a = sum(columns(layout, width, ("pair", "ucode"))) * row_logic_height
    row_b = columns(layout, width, ("pair",))
    register_column = row_b[0] * row_logic_height if row_b else 0.0
    free_row_b = sum(row_b) * row_logic_height
    register_spill = max(0.0, band_area["register"] / UTILIZATION - register_column)
    spine_need = band_area["spine"] / UTILIZATION + register_spill - (free_row_b - register_column) - free_row_a
    return {
        "north": snap(band_area["north"] / UTILIZATION / width, 2 * row_height),
        "row_a": row_band,
        "spine": snap(max(SPINE_MIN, spine_need / width), 2 * row_height),
        "row_b": row_band,
        "south": snap(band_area["south"] / UTILIZATION / width, 2 * row_height),
    }


# Widen past row A only as far as the aspect ratio asks
width = snap(row_a_width, 2 * site_width * 10)
while width / sum(heights(width).values()) < ASPECT:
    width += 2 * site_width * 10
band_height = heights(width)
height = sum(band_height.values())
log(f"derived core {width:.2f} x {height:.2f} um, aspect {width / height:.2f}, row A needs {row_a_width:.2f} um")

# Keep the outline of the RTL freeze, which the die goals hold. The derivation above runs on every
# synthesis and is only reported, so that a later netlist cannot move the die.
width = FROZEN_CORE_WIDTH
band_height = dict(FROZEN_BAND_HEIGHT)
height = sum(band_height.values())
if width < row_a_width:
    sys.exit(f"floorplan: row A needs {row_a_width:.2f} um, wider than the frozen core of {width:.2f} um")
log(f"frozen core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")

# Create the outline and rows
core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + width, CORE_MARGIN + height)
die = (0, 0, width + 2 * CORE_MARGIN, height + 2 * CORE_MARGIN)
design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t -die_area {{{' '.join(f'{v:.3f}' for v in die)}}}"
    f" -core_area {{{' '.join(f'{v:.3f}' for v in core)}}}")
design.evalTclString(f"source {os.environ['FLOW_HOME']}/platforms/asap7/openRoad/make_tracks.tcl")

# Stack the bands from the south edge
bands = {}
bottom = core[1]
for band in ["south", "row_b", "spine", "row_a", "north"]:
    bands[band] = (bottom, bottom + band_height[band])
    bottom += band_height[band]

error, layout = arrange(width)
log(f"row A order {' '.join(kind[0] + str(index) for kind, index, _ in layout)},"
    f" microcode at most {error:.1f} um from its segment centre")


def place(inst, x, y, orient):
    design.evalTclString(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")


# Place row A and row B
row_a_y = bands["row_a"][0] + HALO
row_b_y = bands["row_b"][0] + HALO
for position, (kind, index, x) in enumerate(layout):
    x += core[0]
    if kind == "pair":
        # A pair at either end of the row sits flush with the core edge.
        shift = -HALO if position == 0 else HALO if position == len(layout) - 1 else 0.0
        west = x + HALO + shift
        east = x + pair_width - HALO - bank_width + shift
        # Bank pins face each other across the pair channel.
        place(banks[2 * index], west, row_a_y, "MY")
        place(banks[2 * index + 1], east, row_a_y, "R0")
        place(banks[8 + 2 * index], west, row_b_y, "R180")
        place(banks[8 + 2 * index + 1], east, row_b_y, "MX")
    else:
        macro_x, pins_east = ucode_site(layout, position, width)
        place(ucodes[index], core[0] + macro_x, row_a_y, "MY" if pins_east else "R0")

# Derive each keep-out from the placed macro: the pin edge gets the routing channel.
keepouts = []
for inst in list(banks.values()) + list(ucodes.values()):
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    x0, y0, x1, y1 = (v / dbu for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    pins_east = inst.getOrient() in ("MY", "R180")
    channel = PAIR_CHANNEL / 2 if inst.getMaster().getName() == "fakeram_256x64" else UCODE_SLOT - HALO - ucode_width
    west = channel if not pins_east else HALO
    east = channel if pins_east else HALO
    keepouts.append((max(core[0], x0 - west), y0 - HALO, min(core[2], x1 + east), y1 + HALO))

# Cut rows around the macros and their keep-outs
rows = list(block.getRows())
kept = 0
for row in rows:
    box = row.getBBox()
    y0 = box.yMin() / dbu
    y1 = box.yMax() / dbu
    orient = row.getOrient()
    blocked = sorted((k[0], k[2]) for k in keepouts if k[1] < y1 - 1e-6 and k[3] > y0 + 1e-6)
    free = []
    x = core[0]
    for start, end in blocked:
        if start > x:
            free.append((x, start))
        x = max(x, end)
    if x < core[2]:
        free.append((x, core[2]))
    name = row.getName()
    odb.dbRow_destroy(row)
    for part, (start, end) in enumerate(free):
        first_site = math.ceil((start - core[0]) / site_width - 1e-6)
        last_site = math.floor((end - core[0]) / site_width + 1e-6)
        if (last_site - first_site) * site_width < MIN_ROW:
            continue
        odb.dbRow_create(block, f"{name}_{part}", site, int(round((core[0] + first_site * site_width) * dbu)),
                         box.yMin(), orient, "HORIZONTAL", last_site - first_site, site.getWidth())
        kept += 1
log(f"{kept} row segments kept, none under {MIN_ROW} um")

# Record the bands for the later stages and the checks
plan = {
    "channels": channels,
    "utilization_target": UTILIZATION,
    "core": [round(v, 3) for v in core],
    "die": [round(v, 3) for v in die],
    "bands": {band: [round(y0, 3), round(y1, 3)] for band, (y0, y1) in bands.items()},
    "band_cell_area_um2": {band: round(area, 1) for band, area in band_area.items()},
    "units": unit_rows,
    "row_a_order": [f"{kind}{index}" for kind, index, _ in layout],
    "keepouts": [[round(v, 3) for v in box] for box in keepouts],
    "halo": HALO,
    "pair_channel": PAIR_CHANNEL,
    "ucode_slot": UCODE_SLOT,
}
with open(f"{BUILD}/floorplan.json", "w") as handle:
    json.dump(plan, handle, indent=1)
design.writeDb(f"{BUILD}/macros.odb")
log(f"wrote {BUILD}/macros.odb and {BUILD}/floorplan.json")

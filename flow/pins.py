# Xtr pin placement

import json
import os
import re
from collections import defaultdict

from openroad import Design, Tech

BUILD = os.environ["XTR_BUILD"]
SEGMENT_MARGIN = 1.0
CENTRE_PITCH = 0.4
PIN_DEPTH = 0.4
LAYER_OF_EDGE = {"north": "M5", "south": "M5", "west": "M4"}


def log(text):
    print(f"pins: {text}", flush=True)


tech = Tech()
design = Design(tech)
design.readDb(f"{BUILD}/floorplan.odb")
design.evalTclString("source flow/common.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
with open(f"{BUILD}/floorplan.json") as handle:
    plan = json.load(handle)
channels = plan["channels"]
core_x0, core_y0, core_x1, core_y1 = plan["core"]
die_x0, die_y0, die_x1, die_y1 = plan["die"]

# Group the ports into buses, bits in ascending order
buses = defaultdict(list)
for bterm in block.getBTerms():
    name = bterm.getName()
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
    buses[base].append((bit, name))
for base in buses:
    buses[base].sort()


def bits(base):
    return [name for _, name in buses.pop(base)]


placed = {}


def put(name, edge, position):
    layer = LAYER_OF_EDGE[edge]
    if edge == "north":
        location, size = (position, die_y1), (0.024, PIN_DEPTH)
    elif edge == "south":
        location, size = (position, die_y0), (0.024, PIN_DEPTH)
    else:
        location, size = (die_x0, position), (PIN_DEPTH, 0.024)
    design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}}"
                         f" -pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")
    placed[name] = edge


def spread(names, edge, start, end):
    pitch = (end - start) / len(names)
    for k, name in enumerate(names):
        put(name, edge, start + (k + 0.5) * pitch)


# Place the north channel segments, drive and sample bits interleaved west to east
segment = (core_x1 - core_x0) / channels
drive = bits("emu_drive")
sample = bits("emu_sample")
for channel in range(channels):
    names = []
    for bit in range(64 * channel, 64 * channel + 64):
        names += [drive[bit], sample[bit]]
    start = core_x0 + channel * segment
    spread(names, "north", start + SEGMENT_MARGIN, start + segment - SEGMENT_MARGIN)
log(f"{len(drive) + len(sample)} channel pins in {channels} segments of {segment:.2f} um")

# Place the clock, reset, step and stall at the segment boundary nearest the centre
boundary = core_x0 + (channels // 2) * segment
centre = ["emu_step", "core_clk", "core_rst_n", "emu_stall"]
for k, name in enumerate(centre):
    put(name, "north", boundary + (k - 1.5) * CENTRE_PITCH)
    buses.pop(name)
log(f"core_clk, core_rst_n, emu_step and emu_stall at x = {boundary:.2f} um")

# Place the host ports, ingress west and egress east of the host clock
middle = (core_x0 + core_x1) / 2
ingress = []
for base in ["ingress_valid", "ingress_chan", "ingress_last", "ingress_ready", "ingress_data"]:
    ingress += bits(base)
egress = []
for base in ["egress_data", "egress_ready", "egress_valid", "egress_last", "egress_chan"]:
    egress += bits(base)
spread(ingress, "south", core_x0 + SEGMENT_MARGIN, middle - SEGMENT_MARGIN)
spread(egress, "south", middle + SEGMENT_MARGIN, core_x1 - SEGMENT_MARGIN)
for k, name in enumerate(["host_clk", "host_rst_n"]):
    put(name, "south", middle + (k - 0.5) * CENTRE_PITCH)
    buses.pop(name)
log(f"{len(ingress)} ingress and {len(egress)} egress pins on the south edge")

# Place the register port beside row B, where its logic sits
row_b_y0, row_b_y1 = plan["bands"]["row_b"]
register = []
for base in ["reg_req", "reg_write", "reg_addr", "reg_wdata", "cfg_clk", "cfg_rst_n", "reg_ack", "reg_rdata"]:
    register += bits(base)
spread(register, "west", row_b_y0 + SEGMENT_MARGIN, row_b_y1 - SEGMENT_MARGIN)

# Place the scan ports beside the spine, each chain's input next to its output
spine_y0, spine_y1 = plan["bands"]["spine"]
scan = bits("scan_en") + bits("scan_mode")
for scan_in, scan_out in zip(bits("scan_in"), bits("scan_out")):
    scan += [scan_in, scan_out]
spread(scan, "west", spine_y0 + SEGMENT_MARGIN, spine_y1 - SEGMENT_MARGIN)
log(f"{len(register)} register port and {len(scan)} scan pins on the west edge")

if buses:
    raise SystemExit(f"pins: no place for ports {sorted(buses)}")
design.writeDb(f"{BUILD}/pins.odb")
log(f"wrote {BUILD}/pins.odb")

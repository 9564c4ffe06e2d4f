#!/usr/bin/env python3
# Xtr floorplan targets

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
        sys.exit("check_floorplan: FAIL, openroad is not on PATH")
    os.execv(openroad, [openroad, "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

START_UTILIZATION = 0.47
START_TOLERANCE = 0.02
PLACED_UTILIZATION_MAX = 0.70
BAND_UTILIZATION_MAX = 0.85
PAIR_CHANNEL = 8.0
UCODE_CHANNEL_MIN = 4.0
HALO = 1.0
CENTRE_WINDOW = 2.0
CHAIN_LIMIT = 999
FIRST_STAGE = re.compile(r"\.first_stage(\\?\[\d+\\?\])?\$")
SPINE_MIN = 30.0
TOP_SIGNAL_LAYER = "M7"
LAYER_OF_EDGE = {"north": "M5", "south": "M5", "west": "M4"}
EDGE_OF_PORT = [
    (r"emu_(drive|sample)\[\d+\]|emu_step|emu_stall|core_clk|core_rst_n", "north"),
    (r"(ingress|egress)_\w+(\[\d+\])?|host_clk|host_rst_n", "south"),
    (r"reg_\w+(\[\d+\])?|cfg_clk|cfg_rst_n|scan_\w+(\[\d+\])?", "west"),
]

parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan targets.")
parser.add_argument("odb", help="placed database")
parser.add_argument("--plan", help="floorplan.json of the run (default: beside the database)")
parser.add_argument("--edit", help="JSON file of edits applied in memory before the checks")
args = parser.parse_args()

failures = []
checked = 0


def check(condition, text):
    global checked
    checked += 1
    if not condition:
        failures.append(text)
        print(f"check_floorplan: FAIL {text}", flush=True)
    return condition


def say(text):
    print(f"check_floorplan: {text}", flush=True)


# Load the database and the plan
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
plan_path = args.plan or os.path.join(os.path.dirname(args.odb), "floorplan.json")
with open(plan_path) as handle:
    plan = json.load(handle)
say(f"reading {args.odb} and {plan_path}")


def um(value):
    return value / dbu


def box_um(box):
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


# Apply edits, for a run that must fail
if args.edit:
    with open(args.edit) as handle:
        edits = json.load(handle)
    for name, orient in edits.get("orient", {}).items():
        inst = block.findInst(name)
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setOrient(orient)
        inst.setPlacementStatus(status)
        say(f"edit: {name} set to {orient}")
    for name, (dx, dy) in edits.get("move_pin", {}).items():
        bterm = block.findBTerm(name)
        for bpin in list(bterm.getBPins()):
            shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
            odb.dbBPin_destroy(bpin)
            moved = odb.dbBPin_create(bterm)
            for layer, x0, y0, x1, y1 in shapes:
                shift_x, shift_y = int(dx * dbu), int(dy * dbu)
                odb.dbBox_create(moved, layer, x0 + shift_x, y0 + shift_y, x1 + shift_x, y1 + shift_y)
            moved.setPlacementStatus("FIRM")
        say(f"edit: pin {name} moved by ({dx}, {dy}) um")

core = box_um(block.getCoreArea())
die = box_um(block.getDieArea())
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
banks = {}
ucodes = {}
for inst in macros:
    index = int(re.findall(r"\\?\[(\d+)\\?\]", inst.getName())[0])
    if inst.getMaster().getName() == "fakeram_256x64":
        banks[index] = inst
    else:
        ucodes[index] = inst
channels = len(ucodes)
check(sorted(banks) == list(range(16)) and channels == plan["channels"],
      f"expected 16 banks and {plan['channels']} microcode macros, found {len(banks)} and {channels}")

# Macro orientation, rows and core edges
say("macro orientation and rows")
row_a = plan["bands"]["row_a"]
row_b = plan["bands"]["row_b"]
for index, inst in banks.items():
    x0, y0, x1, y1 = box_um(inst.getBBox())
    in_row_a = index < 8
    band = row_a if in_row_a else row_b
    want = ("MY", "R0")[index % 2] if in_row_a else ("R180", "MX")[index % 2]
    check(inst.getOrient() == want, f"bank {index} is {inst.getOrient()}, not {want}")
    check(band[0] <= y0 and y1 <= band[1], f"bank {index} lies outside its row")
for index, inst in ucodes.items():
    x0, y0, x1, y1 = box_um(inst.getBBox())
    check(inst.getOrient() in ("MY", "R0"), f"microcode {index} is {inst.getOrient()}, not MY or R0")
    check(row_a[0] <= y0 and y1 <= row_a[1], f"microcode {index} lies outside row A")
    segment = (core[2] - core[0]) / channels
    centre = (x0 + x1) / 2
    check(core[0] + index * segment - 1e-3 <= centre <= core[0] + (index + 1) * segment + 1e-3,
          f"microcode {index} centre {centre:.1f} um lies outside its pin segment")
for inst in macros:
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{inst.getName()} is not fixed")
# Row B starts and ends with logic columns, so only row A is held to the core edges.
in_row = [box_um(inst.getBBox()) for inst in macros if row_a[0] <= um(inst.getBBox().yMin()) < row_a[1]]
check(abs(min(box[0] for box in in_row) - core[0]) < 1e-3, "row A does not start at the west core edge")
check(abs(max(box[2] for box in in_row) - core[2]) < 1e-3, "row A does not end at the east core edge")

# Pair channels between facing banks
for pair in range(8):
    west = box_um(banks[2 * pair].getBBox())
    east = box_um(banks[2 * pair + 1].getBBox())
    gap = east[0] - west[2]
    check(abs(gap - PAIR_CHANNEL) < 0.1, f"banks {2 * pair} and {2 * pair + 1} are {gap:.2f} um apart, not {PAIR_CHANNEL}")


def pin_side_east(inst):
    return inst.getOrient() in ("MY", "R180")


# Keep-outs: halos, pair channels and microcode pin channels hold no cell
say("keep-outs")
keepouts = []
for inst in macros:
    x0, y0, x1, y1 = box_um(inst.getBBox())
    if inst.getMaster().getName() == "fakeram_256x64":
        channel = PAIR_CHANNEL / 2
    else:
        channel = UCODE_CHANNEL_MIN
    west = HALO if pin_side_east(inst) else channel
    east = channel if pin_side_east(inst) else HALO
    keepouts.append((inst.getName(), max(core[0], x0 - west), y0 - HALO, min(core[2], x1 + east), y1 + HALO))
intruders = 0
for inst in insts:
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    x0, y0, x1, y1 = box_um(inst.getBBox())
    for name, kx0, ky0, kx1, ky1 in keepouts:
        if x0 < kx1 - 1e-3 and kx0 + 1e-3 < x1 and y0 < ky1 - 1e-3 and ky0 + 1e-3 < y1:
            intruders += 1
            if intruders <= 5:
                print(f"check_floorplan:   {inst.getName()} lies in the keep-out of {name}")
            break
check(intruders == 0, f"{intruders} cells lie in macro keep-outs")

# M6 over the spine side of both bank rows stays free of straps
m6_straps = 0
free_spans = [(row_a[0], (row_a[0] + row_a[1]) / 2), ((row_b[0] + row_b[1]) / 2, row_b[1])]
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M6":
                continue
            y0, y1 = um(box.yMin()), um(box.yMax())
            if any(y0 < high and low < y1 for low, high in free_spans):
                m6_straps += 1
check(m6_straps == 0, f"{m6_straps} M6 straps over the spine side of the bank rows")

# Utilization, overall and per band
say("utilization")
row_area = 0.0
band_rows = {band: 0.0 for band in plan["bands"]}
for row in block.getRows():
    x0, y0, x1, y1 = box_um(row.getBBox())
    row_area += (x1 - x0) * (y1 - y0)
    for band, (low, high) in plan["bands"].items():
        if low <= (y0 + y1) / 2 < high:
            band_rows[band] += (x1 - x0) * (y1 - y0)
cell_area = 0.0
band_cells = {band: 0.0 for band in plan["bands"]}
for inst in insts:
    master = inst.getMaster()
    if master.isBlock() or master.getType() == "CORE_SPACER":
        continue
    x0, y0, x1, y1 = box_um(inst.getBBox())
    area = (x1 - x0) * (y1 - y0)
    cell_area += area
    for band, (low, high) in plan["bands"].items():
        if low <= (y0 + y1) / 2 < high:
            band_cells[band] += area
start = sum(plan["band_cell_area_um2"].values()) / row_area
placed = cell_area / row_area
say(f"starting utilization {start:.3f} (synthesis area over rows), placed {placed:.3f}")
# A spine held at its wiring minimum leaves spare rows, so only the upper bound applies then.
spine_height = plan["bands"]["spine"][1] - plan["bands"]["spine"][0]
floor = 0.0 if spine_height < SPINE_MIN + 1.0 else START_UTILIZATION - START_TOLERANCE
if floor == 0.0:
    say(f"spine at its {SPINE_MIN} um wiring minimum, so the starting utilization has no lower bound")
check(floor <= start <= START_UTILIZATION + START_TOLERANCE,
      f"starting utilization {start:.3f} is not {START_UTILIZATION} within {START_TOLERANCE}")
check(placed <= PLACED_UTILIZATION_MAX, f"placed utilization {placed:.3f} is over {PLACED_UTILIZATION_MAX}")
for band in plan["bands"]:
    if band_rows[band] == 0:
        continue
    utilization = band_cells[band] / band_rows[band]
    say(f"  band {band:6s} {band_cells[band]:9.1f} um2 of cells in {band_rows[band]:9.1f} um2 of rows: {utilization:.3f}")
    check(utilization <= BAND_UTILIZATION_MAX, f"band {band} at {utilization:.3f}, over {BAND_UTILIZATION_MAX}")

# Pin sides, layers and order
say("pins")


def edge_of(box):
    x0, y0, x1, y1 = box
    distances = {"north": die[3] - y1, "south": y0 - die[1], "west": x0 - die[0], "east": die[2] - x1}
    return min(distances, key=distances.get)


pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    bpins = list(bterm.getBPins())
    if not check(len(bpins) == 1, f"port {bterm.getName()} has {len(bpins)} pins"):
        continue
    box = list(bpins[0].getBoxes())[0]
    pins[bterm.getName()] = (box_um(box), box.getTechLayer().getName())
for name, (box, layer) in pins.items():
    want = next((edge for pattern, edge in EDGE_OF_PORT if re.fullmatch(pattern, name)), None)
    got = edge_of(box)
    check(want == got, f"port {name} on the {got} edge, not {want}")
    check(layer == LAYER_OF_EDGE.get(got), f"port {name} on {layer}, not {LAYER_OF_EDGE.get(got)}")
segment = (core[2] - core[0]) / channels
for bus in ("emu_drive", "emu_sample"):
    for channel in range(channels):
        names = [f"{bus}[{bit}]" for bit in range(64 * channel, 64 * channel + 64)]
        xs = [(pins[name][0][0] + pins[name][0][2]) / 2 for name in names]
        low = core[0] + channel * segment
        check(all(low <= x <= low + segment for x in xs), f"{bus} of channel {channel} leaves its segment")
        check(xs == sorted(xs), f"{bus} of channel {channel} is not in bit order west to east")
boundary = core[0] + min(range(1, channels), key=lambda k: abs(k * segment - (core[2] - core[0]) / 2)) * segment
for name in ("core_clk", "core_rst_n", "emu_step", "emu_stall"):
    x = (pins[name][0][0] + pins[name][0][2]) / 2
    check(abs(x - boundary) <= CENTRE_WINDOW, f"{name} at x {x:.2f} um, not at the centre boundary {boundary:.2f} um")

# Routing layers: the flow's setting and every signal pin
say("routing layers")
layer_order = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
top = layer_order.index(TOP_SIGNAL_LAYER)
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "common.tcl")) as handle:
    setting = re.search(r"set_routing_layers -signal (\w+)-(\w+) -clock (\w+)-(\w+)", handle.read())
check(setting is not None and layer_order.index(setting.group(2)) <= top and layer_order.index(setting.group(4)) <= top,
      f"the flow routes signals above {TOP_SIGNAL_LAYER}")
check(all(layer_order.index(layer) <= top for _, layer in pins.values()), f"a signal pin lies above {TOP_SIGNAL_LAYER}")
for net in block.getNets():
    if net.isSpecial():
        continue
    for swire in net.getSWires():
        check(False, f"signal net {net.getName()} has special wiring")

# Scan flops, their enable and the chains
say("scan")


def driver(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB\d)", inst.getMaster().getName()) is not None


port_of_net = {}


def source_port(net, through_gates=False):
    """Port that drives a net through repeaters (and clock gates), or None."""
    key = (None if net is None else net.getId(), through_gates)
    if key not in port_of_net:
        port_of_net[key] = source_port_uncached(net, through_gates)
    return port_of_net[key]


def source_port_uncached(net, through_gates):
    for _ in range(64):
        source = None if net is None else driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        cell = source.getInst()
        if through_gates and cell.getMaster().getName().startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif is_repeater(cell):
            net = next(iterm for iterm in cell.getITerms() if iterm.isInputSignal()).getNet()
        else:
            return None
    return None


def clock_of(inst):
    return source_port(inst.findITerm("CLK").getNet(), through_gates=True)


def next_in_chain(net):
    """Scan inputs and scan outputs that a net reaches through repeaters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        found += [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("SDF") and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif is_repeater(inst):
                pending.append(next(term for term in inst.getITerms() if term.getIoType() == "OUTPUT").getNet())
    return found


plain = [inst for inst in insts if re.fullmatch(r"DFF[HL]QNx\d_ASAP7_75t_\w+", inst.getMaster().getName())]
check(not plain, f"{len(plain)} flops with a scan twin are not scan flops")
scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDF")]
enable_off = [inst for inst in scan_flops if source_port(inst.findITerm("SE").getNet()) != "scan_en"]
check(not enable_off, f"{len(enable_off)} scan flops have their SE off scan_en")
unstitched = [inst for inst in scan_flops
              if inst.findITerm("SI").getNet() is None or inst.findITerm("SI").getNet() == inst.findITerm("D").getNet()]
say(f"{len(scan_flops)} scan flops, {len(unstitched)} not stitched")
if len(unstitched) == len(scan_flops):
    say("chains are not stitched at this stage")
else:
    check(not unstitched, f"{len(unstitched)} scan flops are in no chain")
    in_chain = set()
    chains = 0
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in") or bterm.getNet() is None:
            continue
        members = []
        step = next_in_chain(bterm.getNet())
        while len(step) == 1 and not isinstance(step[0], odb.dbBTerm) and step[0].getId() not in in_chain:
            members.append(step[0])
            in_chain.add(step[0].getId())
            step = next_in_chain(step[0].findITerm("QN").getNet())
        if not members:
            continue
        chains += 1
        name = bterm.getName()
        if not check(len(step) == 1 and isinstance(step[0], odb.dbBTerm),
                     f"chain from {name} forks or stops after {len(members)} flops"):
            continue
        clocks = {clock_of(inst) for inst in members}
        check(len(clocks) == 1 and None not in clocks, f"chain from {name} mixes clocks {sorted(map(str, clocks))}")
        check(len(members) <= CHAIN_LIMIT, f"chain from {name} holds {len(members)} flops, over {CHAIN_LIMIT}")
        check(not FIRST_STAGE.search(members[-1].getName()),
              f"chain from {name} ends on the synchronizer stage {members[-1].getName()}")
        check(step[0].getName() == name.replace("scan_in", "scan_out"), f"chain from {name} ends on {step[0].getName()}")
    check(len(in_chain) == len(scan_flops), f"{len(scan_flops) - len(in_chain)} scan flops are reached by no chain")
    say(f"{chains} chains hold {len(in_chain)} scan flops")
print(f"{checked - len(failures)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)

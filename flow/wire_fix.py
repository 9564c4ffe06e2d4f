#!/usr/bin/env python3
# Xtr wire fix

import argparse
import os
import shutil
import sys

try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("wire_fix: FAIL, openroad is not on PATH")
    os.execv(openroad, [openroad, "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

# Signal shapes closer to a supply strap than the LEF's spacing. While half the M5 straps of the core
# grid stood half a track off the track grid (a pitch of 112.5 tracks), the ECO router left a via
# stack's M5 jog on the touching track as a short through all its passes. The straps now stand on
# the grid, and such a jog is still moved to the nearest track that clears; any other touch stops here.
LAYERS = ("M4", "M5", "M6", "M7")
JOG_LAYER = "M5"
BIN = 2000  # database units per index bin
RECT_OPCODE, OPERAND_OPCODE = 14, 11  # dbWireOpcode.h: WOP_RECT, WOP_OPERAND

parser = argparse.ArgumentParser(description="Move signal via stacks off the power straps' edges.")
parser.add_argument("odb_in")
parser.add_argument("odb_out")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb_in)
block = db.getChip().getBlock()
tech = db.getTech()
MAX_TRACKS = 3  # tracks that a jog may move


def spacing(layer, a, b):
    """The LEF's spacing between two rectangles on a layer, from the wider one's width (PRL 0)."""
    width = max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1]))
    return tech.findLayer(layer).getSpacing(width, 0)


reach = {name: tech.findLayer(name).getSpacing(10 ** 6, 0) for name in LAYERS}
width = {layer.getName(): layer.getWidth() for layer in tech.getLayers() if layer.getType() == "ROUTING"}


def decode(net):
    """The net's wire as paths [layer name, wire type, [items], kind, rule], items ('pt', x, y,
    ext), ('via', tech via), ('block via', via), ('rect', x1, y1, x2, y2). A kind other than
    'path' (a branch from a junction, terminals, block vias) is decoded for its shapes only."""
    paths = []
    rects = None
    wire = net.getWire()
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    op = dec.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            kind = "path" if op == odb.dbWireDecoder.PATH else "branch"
            paths.append([dec.getLayer().getName(), dec.getWireType(), [], kind, None])
        elif op == odb.dbWireDecoder.RULE:
            paths[-1][4] = dec.getRule()
        elif op == odb.dbWireDecoder.POINT:
            x, y = dec.getPoint()
            paths[-1][2].append(("pt", x, y, None))
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = dec.getPoint_ext()
            paths[-1][2].append(("pt", x, y, ext))
        elif op == odb.dbWireDecoder.TECH_VIA:
            paths[-1][2].append(("via", dec.getTechVia()))
        elif op == odb.dbWireDecoder.VIA:
            paths[-1][3] = "block via"
            paths[-1][2].append(("block via", dec.getVia()))
        elif op == odb.dbWireDecoder.RECT:
            # The decoder's getRect has output arguments, which Python cannot pass: read the
            # rectangles from the wire's opcodes (RECT, then three OPERANDs), in the same order.
            if rects is None:
                raw = [(wire.getOpcode(i) & 0x1F, wire.getData(i)) for i in range(wire.length())]
                rects = [tuple(d for _, d in raw[i:i + 4]) for i, (code, _) in enumerate(raw)
                         if code == RECT_OPCODE and [c for c, _ in raw[i + 1:i + 4]] == [OPERAND_OPCODE] * 3]
                rects.reverse()
            if not rects:
                sys.exit(f"wire_fix: FAIL, {net.getName()}: more decoded rectangles than RECT opcodes")
            paths[-1][2].append(("rect", *rects.pop()))
        elif op in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            paths[-1][3] = "terminal"
        else:
            sys.exit(f"wire_fix: FAIL, {net.getName()}: wire opcode {op} is not known here")
        op = dec.next()
    if rects:
        sys.exit(f"wire_fix: FAIL, {net.getName()}: more RECT opcodes than decoded rectangles")
    return paths


def shapes(paths):
    """Rectangles (layer, x1, y1, x2, y2, path index) of decoded paths."""
    out = []
    for index, (layer, _, items, _, rule) in enumerate(paths):
        last = None
        for item in items:
            if item[0] == "pt":
                x, y, ext = item[1], item[2], item[3]
                if last is not None and (x, y) != last[:2]:
                    half = width[layer] // 2
                    if rule is not None and rule.getLayer().getName() == layer:
                        half = rule.getWidth() // 2
                    e0 = half if last[2] is None else last[2]
                    e1 = half if ext is None else ext
                    if last[0] == x:  # vertical
                        lo, hi = sorted((last[1], y))
                        out.append((layer, x - half, lo - e0, x + half, hi + e1, index))
                    else:
                        lo, hi = sorted((last[0], x))
                        out.append((layer, lo - e0, y - half, hi + e1, y + half, index))
                last = (x, y, ext)
            elif item[0] in ("via", "block via") and last is not None:
                via = item[1]
                for box in via.getBoxes():
                    box_layer = box.getTechLayer()
                    if box_layer.getType() == "ROUTING":
                        out.append((box_layer.getName(), last[0] + box.xMin(), last[1] + box.yMin(),
                                    last[0] + box.xMax(), last[1] + box.yMax(), index))
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                layer = top if layer == bottom else bottom
                last = (last[0], last[1], None)
            elif item[0] == "rect" and last is not None:
                out.append((layer, last[0] + item[1], last[1] + item[2], last[0] + item[3],
                            last[1] + item[4], index))
    return out


def gap(a, b):
    """Distance between two rectangles (x1, y1, x2, y2), 0 where they touch or overlap."""
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


class Index:
    def __init__(self):
        self.bins = {}

    def add(self, layer, rect, owner):
        for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
            for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.bins.setdefault((layer, bx, by), []).append((rect, owner))

    def near(self, layer, rect, reach):
        seen = set()
        for bx in range((rect[0] - reach) // BIN, (rect[2] + reach) // BIN + 1):
            for by in range((rect[1] - reach) // BIN, (rect[3] + reach) // BIN + 1):
                for entry in self.bins.get((layer, bx, by), ()):
                    if id(entry) not in seen:
                        seen.add(id(entry))
                        yield entry


# Collect the power and ground wires, sorted by x
straps = {name: [] for name in LAYERS}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            name = box.getTechLayer().getName()
            if name in straps:
                straps[name].append(((box.xMin(), box.yMin(), box.xMax(), box.yMax()), net.getName()))
for name in straps:
    straps[name].sort()


def strap_touches(layer, rect):
    found = []
    for strap, owner in straps[layer]:
        if strap[0] > rect[2] + reach[layer]:
            break
        distance = gap(rect, strap)
        if distance < reach[layer] and distance < spacing(layer, rect, strap):
            found.append((strap, owner))
    return found


# Index every signal shape and find the touches
index = Index()
decoded = {}
touches = []
signal_nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    signal_nets += 1
    paths = decode(net)
    for layer, x1, y1, x2, y2, path in shapes(paths):
        if layer not in LAYERS:
            continue
        rect = (x1, y1, x2, y2)
        index.add(layer, rect, net.getName())
        for strap, owner in strap_touches(layer, rect):
            touches.append((net, layer, rect, path, strap, owner))
            decoded[net.getName()] = paths

print(f"FLW-0090 wire_fix: {signal_nets} routed signal nets, {len(touches)} shapes on "
      f"{'/'.join(LAYERS)} closer to a power strap than the LEF's spacing")
for net, layer, rect, path, strap, owner in touches:
    print(f"  {net.getName()} {layer} {rect} against {owner} {strap}")


def move_jog(net, paths, jog_path, strap, tracks):
    """Move the M5 jog of path jog_path and the vias at its ends some tracks away from the strap."""
    layer, _, items, _, _ = paths[jog_path]
    points = [i for i in items if i[0] == "pt"]
    if layer != JOG_LAYER or len(points) != 2 or points[0][1] != points[1][1]:
        sys.exit(f"wire_fix: FAIL, {net.getName()}: the touch is not a vertical {JOG_LAYER} jog")
    x = points[0][1]
    ends = {(x, points[0][2]), (x, points[1][2])}
    pitch = tech.findLayer(JOG_LAYER).getPitchX() or tech.findLayer(JOG_LAYER).getPitch()
    if abs(points[0][2] - points[1][2]) > 2 * pitch:
        sys.exit(f"wire_fix: FAIL, {net.getName()}: the {JOG_LAYER} jog is longer than two tracks")
    step = (-pitch if strap[0] >= x else pitch) * tracks
    vias = []
    for path in paths:
        p_layer, p_items = path[0], path[2]
        p_points = [(i[1], i[2]) for i in p_items if i[0] == "pt"]
        if any(i[0] == "via" for i in p_items) and p_points[-1] in ends:
            vias.append((p_layer, p_points[-1], [i[1].getName() for i in p_items if i[0] == "via"]))
    if sorted(v[0] for v in vias) != ["M4", "M5"]:
        sys.exit(f"wire_fix: FAIL, {net.getName()}: the jog's ends are not a VIA45 and a VIA56 ({vias})")
    moved = []
    for number, path in enumerate(paths):
        p_layer, p_items = path[0], path[2]
        if p_layer not in ("M4", "M5", "M6"):
            if any(i[0] == "pt" and (i[1], i[2]) in ends for i in p_items):
                sys.exit(f"wire_fix: FAIL, {net.getName()}: a {p_layer} wire ends at the jog")
            continue
        new_items = []
        for item in p_items:
            if item[0] == "pt" and (item[1], item[2]) in ends:
                item = ("pt", item[1] + step, item[2], item[3])
                moved.append(number)
            new_items.append(item)
        path[2] = new_items
    return step, sorted(set(moved))


def encode(net, paths):
    wire = net.getWire()
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    for layer, wire_type, items, _, _ in paths:
        enc.newPath(tech.findLayer(layer), wire_type)
        for item in items:
            if item[0] == "pt":
                if item[3] is None:
                    enc.addPoint(item[1], item[2])
                else:
                    enc.addPoint(item[1], item[2], item[3])
            elif item[0] == "via":
                enc.addTechVia(item[1])
            else:
                enc.addRect(*item[1:])
    enc.end()


fixed = 0
by_net = {}
for net, layer, rect, path, strap, owner in touches:
    by_net.setdefault(net.getName(), (net, strap, owner, []))[3].append((layer, rect, path))
for name, (net, strap, owner, net_touches) in by_net.items():
    paths = decoded[name]
    if any(p[3] != "path" or p[4] is not None for p in paths):
        sys.exit(f"wire_fix: FAIL, {name}: its wire has branches, terminals, block vias or rules")
    jogs = [t for t in net_touches
            if paths[t[2]][0] == JOG_LAYER and len([i for i in paths[t[2]][2] if i[0] == "pt"]) == 2]
    if len(jogs) != 1:
        sys.exit(f"wire_fix: FAIL, {name}: {len(jogs)} {JOG_LAYER} jogs among its touches")
    layer, rect, path = jogs[0]

    # Take the nearest track whose moved shapes clear the straps and every other net
    for tracks in range(1, MAX_TRACKS + 1):
        trial = [[p[0], p[1], list(p[2]), p[3], p[4]] for p in paths]
        step, moved = move_jog(net, trial, path, strap, tracks)
        if any(t[2] not in moved for t in net_touches):
            sys.exit(f"wire_fix: FAIL, {name}: a touching shape is not part of the jog")
        conflicts = []
        for s_layer, x1, y1, x2, y2, s_path in shapes(trial):
            if s_path not in moved or s_layer not in LAYERS:
                continue
            new = (x1, y1, x2, y2)
            for other, owner_name in index.near(s_layer, new, reach[s_layer]):
                if owner_name != name and gap(new, other) < spacing(s_layer, new, other):
                    conflicts.append(f"{s_layer} {new} {gap(new, other):.0f} from {owner_name} {other}")
            for other, owner_name in strap_touches(s_layer, new):
                conflicts.append(f"{s_layer} {new} {gap(new, other):.0f} from {owner_name} {other}")
        print(f"  {tracks} tracks: {len(conflicts)} conflicts {'; '.join(conflicts[:3])}")
        if not conflicts:
            paths = trial
            break
    else:
        sys.exit(f"wire_fix: FAIL, {name}: no track within {MAX_TRACKS} clears the jog")
    encode(net, paths)
    fixed += 1
    print(f"FLW-0091 wire_fix: {name}: {JOG_LAYER} jog at x {(rect[0] + rect[2]) // 2} moved by "
          f"{step} to clear {owner} {strap}; {len(net_touches)} touching shapes, paths {moved} changed")
    for s_layer, x1, y1, x2, y2, s_path in shapes(paths):
        if s_path in moved:
            print(f"  {s_layer} ({x1}, {y1}, {x2}, {y2})")

# Find the touches again
left = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    if net.getName() not in decoded:
        continue
    for layer, x1, y1, x2, y2, _ in shapes(decode(net)):
        if layer in LAYERS and strap_touches(layer, (x1, y1, x2, y2)):
            left += 1
print(f"FLW-0092 wire_fix: {fixed} jogs moved, {left} touches left on the changed nets")
if left:
    sys.exit("wire_fix: FAIL, touches left")
odb.write_db(db, args.odb_out)

# Placement picture
import os
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

# read the placed database
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
die = block.getDieArea()
scale = 1000.0 / die.dx()
width = 1000
height = int(die.dy() * scale) + 1

# colour each unit
colours = [
    ("u_xbar.g_bank", (90, 90, 110)),
    ("u_ucode", (140, 110, 60)),
    ("g_chan", (70, 150, 220)),
    ("u_xbar", (230, 120, 40)),
    ("u_host", (80, 190, 90)),
    ("u_regs", (200, 80, 180)),
]
pixels = bytearray([250, 250, 250] * width * height)


def colour_of(inst):
    name = inst.getName()
    for prefix, colour in colours:
        if prefix in name:
            return colour
    return (160, 160, 160)


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = y * width
        for x in range(max(0, x0), min(width, x1)):
            index = 3 * (row + x)
            pixels[index:index + 3] = bytes(colour)


# draw cells first and macros on top
insts = list(block.getInsts())
for inst in insts:
    master = inst.getMaster()
    if not master.isBlock() and master.getType() not in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST"):
        fill(inst.getBBox(), colour_of(inst))
for inst in insts:
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), colour_of(inst))

# write the PNG
raw = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(sys.argv[2], "wb") as out:
    out.write(png)
print(f"picture: {len(insts)} instances, {width} x {height} pixels, written to {sys.argv[2]}")

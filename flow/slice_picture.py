# ----------------------------------------------------------------------
# slice_picture.py            Placed slice picture, cells by unit
# ----------------------------------------------------------------------

import struct
import sys
import zlib

import odb

in_db, out_png = sys.argv[1], sys.argv[2]
SCALE = 2.0

# Unit colours, first match wins
UNITS = [
    ("clock_trunk", (255, 255, 255)),
    ("u_write_buffer.", (70, 130, 255)),
    ("u_fill_buffer.", (0, 200, 200)),
    ("u_miss_table.", (255, 80, 80)),
    ("u_issue.", (255, 200, 0)),
    ("u_ingress_queue.", (255, 130, 0)),
    ("u_return.", (80, 220, 80)),
    ("u_down_data_", (220, 90, 255)),
]
OTHER = (110, 110, 110)
BANK = (45, 60, 85)
BANK_EDGE = (150, 170, 200)

db = odb.dbDatabase.create()
odb.read_db(db, in_db)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int((die.xMax() - die.xMin()) / dbu * SCALE) + 1
height = int((die.yMax() - die.yMin()) / dbu * SCALE) + 1
pixels = bytearray(width * height * 3)


def fill(box, colour, edge=None):
    x0 = int((box.xMin() - die.xMin()) / dbu * SCALE)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / dbu * SCALE))
    y0 = int((box.yMin() - die.yMin()) / dbu * SCALE)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / dbu * SCALE))
    for y in range(max(y0, 0), min(y1, height)):
        row = (height - 1 - y) * width
        for x in range(max(x0, 0), min(x1, width)):
            colour_here = edge if edge and (x in (x0, x1 - 1) or y in (y0, y1 - 1)) else colour
            pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour_here)


def unit_colour(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


# Banks first, then cells, the trunk last so that it stays visible
trunk = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), BANK, BANK_EDGE)
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName().replace("\\", "")
    if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if name.startswith("clock_trunk"):
        trunk.append(inst)
        continue
    fill(inst.getBBox(), unit_colour(name))
for inst in trunk:
    box = inst.getBBox()
    grown = odb.Rect(box.xMin() - 2 * dbu, box.yMin() - 2 * dbu, box.xMax() + 2 * dbu, box.yMax() + 2 * dbu)
    fill(grown, UNITS[0][1])


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
with open(out_png, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"{out_png}: {width} x {height} pixels, {len(trunk)} trunk buffers")

# ============================================================================
# layout_picture.py  Placement picture of a database, coloured by unit
# ============================================================================
# Usage: openroad -python scripts/layout_picture.py DATABASE.odb OUT.png [WIDTH]

import struct
import sys
import zlib

import numpy
import odb

database_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1

# Unit colours, by instance name prefix
colours = [
    ("u_delay_buffer", (60, 110, 200)),
    ("u_equalizer", (40, 160, 80)),
    ("u_correlator", (230, 140, 30)),
    ("u_coef_store", (150, 80, 180)),
    ("u_mbist", (200, 50, 50)),
    ("u_passthrough", (40, 180, 190)),
    ("u_ahb_regs", (120, 120, 40)),
    ("u_sample_regs", (120, 120, 40)),
    ("u_tap", (120, 120, 40)),
]
other = (140, 140, 160)
macro = (90, 90, 90)

# Spare cells are drawn on top in black, two pixels larger all round, so
# that each group shows at this scale. The ones that an ECO took are red and
# larger still.
spare = (0, 0, 0)
spare_margin = 2
spare_boxes = []
taken = (220, 0, 0)
taken_margin = 4
taken_boxes = []

# Area-weighted colour sums per pixel
weight = numpy.zeros((height, width))
paint = numpy.zeros((height, width, 3))

for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith("sg13g2_fill") or master.getName().startswith("sg13g2_decap"):
        continue
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    if inst.getName().startswith("spare_"):
        spare_boxes.append((x0, x1, y0, y1))
        continue
    if inst.getName().startswith("eco_spare_") or "$_eco_spare_" in inst.getName():
        taken_boxes.append((x0, x1, y0, y1))
        continue
    if master.isBlock():
        colour = macro
        share = 1.0
    else:
        name = inst.getName()
        colour = next((c for prefix, c in colours if name.startswith(prefix)), other)
        share = min(1.0, box.getDX() * box.getDY() * scale * scale / ((x1 - x0) * (y1 - y0)))
    weight[y0:y1, x0:x1] += share
    paint[y0:y1, x0:x1] += numpy.array(colour) * share

# Blend onto white by local density
density = numpy.clip(weight, 0.0, 1.0)[:, :, None]
mean = paint / numpy.maximum(weight, 1e-9)[:, :, None]
image = (255 * (1 - density) + mean * density).astype(numpy.uint8)

for x0, x1, y0, y1 in spare_boxes:
    image[max(0, y0 - spare_margin):y1 + spare_margin, max(0, x0 - spare_margin):x1 + spare_margin] = spare
for x0, x1, y0, y1 in taken_boxes:
    image[max(0, y0 - taken_margin):y1 + taken_margin, max(0, x0 - taken_margin):x1 + taken_margin] = taken

# Core outline
for x in (0, width - 1):
    image[:, x] = 0
for y in (0, height - 1):
    image[y, :] = 0

# PNG writer
rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)


with open(png_path, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    output.write(chunk(b"IEND", b""))

print(f"wrote {png_path} ({width} x {height})")

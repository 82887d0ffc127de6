# Layout picture: cells coloured by unit, macros grey, clock gates marked

import os
import struct
import sys
import zlib

import odb

odb_path, png_path = sys.argv[1], sys.argv[2]
width = int(os.environ.get("IMAGE_WIDTH", "800"))

# Colours by instance name prefix; the first match wins
units = [
    ("u_rx_path", (70, 110, 200)),
    ("u_payload_fifo", (120, 170, 230)),
    ("u_core_fetch", (230, 150, 40)),
    ("u_unpack", (200, 60, 60)),
    ("u_compact", (150, 70, 170)),
    ("u_line_buffer", (60, 160, 90)),
    ("u_dma_out", (40, 120, 60)),
    ("u_core_occ", (0, 0, 0)),
    ("u_rx_occ", (0, 0, 0)),
]
other = (170, 170, 170)
macro_colour = (90, 90, 90)
clock_colour = (240, 200, 0)

print(f"layout_image: reading {odb_path}")
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
pixels = bytearray(b"\xff" * (width * height * 3))


def fill(bbox, colour):
    box = odb.Rect(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = y * width * 3
        for x in range(max(0, x0), min(width, x1)):
            pixels[row + 3 * x:row + 3 * x + 3] = bytes(colour)


# Draw cells, then macros on top
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    name = inst.getName()
    colour = other
    for prefix, unit_colour in units:
        if name.startswith(prefix):
            colour = unit_colour
            break
    if master.getName().startswith("BUFx") and "clk" in name.lower() or name.startswith("clkbuf"):
        colour = clock_colour
    counts[colour] = counts.get(colour, 0) + 1
    fill(inst.getBBox(), colour)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), macro_colour)
print(f"layout_image: {sum(counts.values())} cells drawn, {width} x {height} pixels")

# Mark the clock gates in front of register groups as yellow squares of 5 pixels with a black edge
gates = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("ICG") or inst.getName().startswith(("u_core_occ.", "u_rx_occ.")):
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    half = int(2.5 / scale)
    inner = int(1.5 / scale)
    fill(odb.Rect(x - half, y - half, x + half, y + half), (0, 0, 0))
    fill(odb.Rect(x - inner, y - inner, x + inner, y + inner), clock_colour)
    gates += 1
if gates:
    print(f"layout_image: {gates} clock gates marked")

# Mark the cells that MARK_FILES lists (first word of each line), hold buffers apart from the rest
# Each mark is a square of 5 pixels, because a cell is about two pixels wide in the picture.
marked = 0
for path in filter(None, os.environ.get("MARK_FILES", "").split(":")):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            inst = block.findInst(words[0])
            if inst is None:
                sys.exit(f"layout_image: no cell {words[0]} in {odb_path}")
            box = inst.getBBox()
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            half = int(2.5 / scale)
            colour = (0, 200, 220) if words[0].startswith("hold") else (230, 0, 200)
            fill(odb.Rect(x - half, y - half, x + half, y + half), colour)
            marked += 1
if marked:
    print(f"layout_image: {marked} cells marked")

# Write an RGB PNG
raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"layout_image: wrote {png_path}")

# Placement picture, run by nextpnr before routing: one pixel block a tile, coloured by the unit
# that owns most of the tile's cells. The PNG goes beside the routed output.
import os
import re
import struct
import zlib

SCALE = 4
UNITS = [
    (re.compile(r"^g_port\[[0-3]\]\.mac\."), (66, 133, 244)),
    (re.compile(r"^g_port\[[4-7]\]\.mac\."), (15, 157, 88)),
    (re.compile(r"^g_path\[\d\]\."), (244, 180, 0)),
    (re.compile(r"^g_link\[\d\]\."), (219, 68, 55)),
    (re.compile(r"^lookup\."), (171, 71, 188)),
    (re.compile(r"^splice_memory\."), (0, 172, 193)),
    (re.compile(r"^hold_memory\."), (255, 112, 67)),
    (re.compile(r"^(host|monitor|clocks|time_source)"), (120, 144, 156)),
]
OTHER = (200, 200, 200)
EMPTY = (255, 255, 255)


def unit_colour(name):
    for pattern, colour in UNITS:
        if pattern.match(name):
            return colour
    return OTHER


tiles = {}
width = height = 0
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    width, height = max(width, location.x + 1), max(height, location.y + 1)
    counts = tiles.setdefault((location.x, location.y), {})
    colour = unit_colour(name)
    counts[colour] = counts.get(colour, 0) + 1

rows = []
for y in range(height):
    row = bytearray()
    for x in range(width):
        counts = tiles.get((x, y))
        colour = max(counts, key=counts.get) if counts else EMPTY
        row += bytes(colour) * SCALE
    rows += [b"\x00" + bytes(row)] * SCALE


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


image = (b"\x89PNG\r\n\x1a\n"
         + chunk(b"IHDR", struct.pack(">IIBBBBB", width * SCALE, height * SCALE, 8, 2, 0, 0, 0))
         + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b""))
output = os.environ.get("PLACEMENT_PNG", "placement.png")
with open(output, "wb") as f:
    f.write(image)
print(f"placement_map: {width} x {height} tiles written to {output}")

# Placement regions shared by both variants, run by nextpnr before packing
import re

# Device grid of the LFE5U-85F: columns 0 to 126, rows 0 to 95
REGIONS = {
    "client_macs": (2, 48, 30, 93),
    "server_macs": (96, 48, 124, 93),
    "splice_controller": (2, 2, 30, 46),
    "hold_controller": (96, 2, 124, 46),
}

RULES = [
    (re.compile(r"^g_port\[[0-3]\]\.mac\."), "client_macs"),
    (re.compile(r"^g_port\[[4-7]\]\.mac\."), "server_macs"),
    (re.compile(r"^splice_memory\."), "splice_controller"),
    (re.compile(r"^hold_memory\."), "hold_controller"),
]

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = dict.fromkeys(REGIONS, 0)
for cell_name, cell in ctx.cells:
    if cell.type in ("TRELLIS_IO", "$nextpnr_ibuf", "$nextpnr_obuf", "$nextpnr_iobuf"):
        continue
    for pattern, region in RULES:
        if pattern.match(cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print(f"regions: {count} cells constrained to {region}")

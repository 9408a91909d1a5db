# Placement regions shared by both variants, run by nextpnr after packing and before placement
#
# The script runs before placement rather than before packing, because the packer splits LUT RAM
# and carry cells into new cells that do not inherit a region, and the TX buffers of the MACs
# then drifted out of their regions. I/O cells, IOLOGIC, clock buffers and PLLs keep the sites
# that the pin plan and the packer give them.
import re

# Device grid of the LFE5U-85F: columns 0 to 126, rows 0 to 95
REGIONS = {
    "client_macs": (2, 44, 40, 93),
    "server_macs": (86, 44, 124, 93),
    "splice_controller": (2, 2, 30, 46),
    "hold_controller": (96, 2, 124, 46),
}

RULES = [
    (re.compile(r"^g_port\[[0-3]\]\.mac\."), "client_macs"),
    (re.compile(r"^g_port\[[4-7]\]\.mac\."), "server_macs"),
    (re.compile(r"^splice_memory\."), "splice_controller"),
    (re.compile(r"^hold_memory\."), "hold_controller"),
]

SITE_BOUND = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL"}

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = dict.fromkeys(REGIONS, 0)
for cell_name, cell in ctx.cells:
    if cell.bel is not None or cell.type in SITE_BOUND:
        continue
    for pattern, region in RULES:
        if pattern.match(cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print(f"regions: {count} cells constrained to {region}")

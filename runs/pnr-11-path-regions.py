# Placement regions of the run record "Router2 and path regions at 82 %": the committed regions, each
# path's parser and slices on its port's half of the die, and with LINK_BAND set the link controllers
# in the middle band. Block RAM of the link controllers is left free.
import os
import re

REGIONS = {
    "client_macs": (2, 48, 40, 93),
    "server_macs": (86, 48, 124, 93),
    "splice_controller": (2, 2, 30, 46),
    "hold_controller": (96, 2, 124, 46),
    "client_paths": (2, 2, 62, 93),
    "server_paths": (64, 2, 124, 93),
    "links": (32, 2, 94, 93),
}

RULES = [
    (re.compile(r"^g_port\[[0-3]\]\.mac\."), "client_macs"),
    (re.compile(r"^g_port\[[4-7]\]\.mac\."), "server_macs"),
    (re.compile(r"^splice_memory\."), "splice_controller"),
    (re.compile(r"^hold_memory\."), "hold_controller"),
    (re.compile(r"^g_path\[[0-3]\]\."), "client_paths"),
    (re.compile(r"^g_path\[[4-7]\]\."), "server_paths"),
]
if os.environ.get("LINK_BAND"):
    RULES.append((re.compile(r"^g_link\[\d\]\."), "links"))

SITE_BOUND = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL"}

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = dict.fromkeys(REGIONS, 0)
for cell_name, cell in ctx.cells:
    if cell.bel is not None or cell.type in SITE_BOUND:
        continue
    if cell.type == "DP16KD" and cell_name.startswith("g_link"):
        continue
    for pattern, region in RULES:
        if pattern.match(cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print(f"regions: {count} cells constrained to {region}")

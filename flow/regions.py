# Placement regions shared by both variants, run by nextpnr after packing and before placement
import re

# The script runs before placement rather than before packing, because the packer splits LUT RAM
# and carry cells into new cells that do not inherit a region. Carry chains cannot cross the EBR
# rows (22, 46, 70 and 82), so every region keeps a run of logic rows taller than the longest
# chain of its units. I/O cells, IOLOGIC, clock buffers and PLLs keep the sites that the pin plan
# and the packer give them.

# Device grid of the LFE5U-85F: columns 0 to 126, rows 0 to 95
REGIONS = {
    "client_side": (2, 30, 44, 93),
    "server_side": (82, 30, 124, 93),
    "splice_controller": (2, 2, 30, 46),
    "hold_controller": (96, 2, 124, 46),
}

RULES = [
    (re.compile(r"^g_port\[[0-3]\]\.mac\."), "client_side"),
    (re.compile(r"^g_port\[[4-7]\]\.mac\."), "server_side"),
    (re.compile(r"^g_path\[[0-3]\]\."), "client_side"),
    (re.compile(r"^g_path\[[4-7]\]\."), "server_side"),
    (re.compile(r"^splice_memory\."), "splice_controller"),
    (re.compile(r"^hold_memory\."), "hold_controller"),
]

SITE_BOUND = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL"}


def region_of(name):
    for pattern, region in RULES:
        if pattern.match(name):
            return region
    return None


for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# Cells that the packer made (carry chains, LUT RAM) carry no hierarchical name. Each takes the
# region of the nearest named cell that shares a net with it, so a chain is never split between a
# region and the rest of the die.
names = {}
pending = []
for cell_name, cell in ctx.cells:
    if cell.bel is not None or cell.type in SITE_BOUND:
        continue
    region = region_of(cell_name)
    if region is None and cell_name.startswith("$nextpnr"):
        pending.append((cell_name, cell))
    names[cell_name] = region

def neighbour_region(cell):
    for _, port in cell.ports:
        net = port.net
        if net is None:
            continue
        region = region_of(net.name)
        if region is not None:
            return region
        if net.driver.cell is not None:
            region = names.get(net.driver.cell.name)
            if region is not None:
                return region
        for user in net.users:
            if user.cell is not None:
                region = names.get(user.cell.name)
                if region is not None:
                    return region
    return None

for _ in range(8):
    still = []
    for cell_name, cell in pending:
        region = neighbour_region(cell)
        if region is None:
            still.append((cell_name, cell))
        else:
            names[cell_name] = region
    pending = still

counts = dict.fromkeys(REGIONS, 0)
for cell_name, region in names.items():
    if region is not None:
        ctx.constrainCellToRegion(cell_name, region)
        counts[region] += 1

for region, count in counts.items():
    print(f"regions: {count} cells constrained to {region}")
print(f"regions: {len(pending)} packer cells left without a region")

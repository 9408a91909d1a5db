# Routing demand of a placed design, run by nextpnr before routing
#
# Each net spreads its half-perimeter wire length evenly over its bounding box (RUDY), so a tile's
# figure is the wire that must cross it if every net took a straight route. Global clocks are left
# out, since they use the clock network. The figures rank regions for the router; they are not a
# count of routing tracks. The report goes to PLACEMENT_CONGESTION and its picture to
# PLACEMENT_CONGESTION_PNG.
import collections
import os
import re
import struct
import zlib

SCALE = 4
WINDOW = 8
HOT_WINDOWS = 12

report_path = os.environ.get("PLACEMENT_CONGESTION", "placement_congestion.txt")
picture_path = os.environ.get("PLACEMENT_CONGESTION_PNG", "placement_congestion.png")


def unit(name):
    return re.sub(r"\[\d+\]", "[n]", ".".join(name.split(".")[:2]))


# Cell sites and owners
location_of = {}
width = height = 0
owners = collections.defaultdict(collections.Counter)
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    location_of[name] = (location.x, location.y)
    width, height = max(width, location.x + 1), max(height, location.y + 1)
    owners[(location.x // WINDOW, location.y // WINDOW)][unit(name)] += 1

# Demand on a difference grid, one rectangle a net
boxes = []
grid = [[0.0] * (width + 1) for _ in range(height + 1)]
skipped_clocks = 0
nets = 0
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or driver.name not in location_of:
        continue
    if driver.type in ("DCCA", "EHXPLLL", "DCSC", "CLKDIVF", "ECLKSYNCB"):
        skipped_clocks += 1
        continue
    xs = [location_of[driver.name][0]]
    ys = [location_of[driver.name][1]]
    for user in net.users:
        if user.cell is not None and user.cell.name in location_of:
            x, y = location_of[user.cell.name]
            xs.append(x)
            ys.append(y)
    if len(xs) < 2:
        continue
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    box_width, box_height = x1 - x0 + 1, y1 - y0 + 1
    density = (box_width + box_height) / (box_width * box_height)
    boxes.append((name, x0, x1, y0, y1, density))
    grid[y0][x0] += density
    grid[y0][x1 + 1] -= density
    grid[y1 + 1][x0] -= density
    grid[y1 + 1][x1 + 1] += density
    nets += 1

# Prefix sums give each tile's demand
demand = [[0.0] * width for _ in range(height)]
for y in range(height):
    running = 0.0
    for x in range(width):
        running += grid[y][x]
        demand[y][x] = running + (demand[y - 1][x] if y else 0.0)

values = sorted(v for row in demand for v in row)
peak = values[-1] if values else 1.0
median = values[len(values) // 2] if values else 0.0

windows = collections.Counter()
for y in range(height):
    for x in range(width):
        windows[(x // WINDOW, y // WINDOW)] += demand[y][x] / (WINDOW * WINDOW)

# Nets through the hottest tile, grouped by the unit and register that name them
hot_y, hot_x = max(((y, x) for y in range(height) for x in range(width)), key=lambda t: demand[t[0]][t[1]])
through = collections.Counter()
through_count = collections.Counter()
for name, x0, x1, y0, y1, density in boxes:
    if x0 <= hot_x <= x1 and y0 <= hot_y <= y1:
        group = re.sub(r"\[\d+\]", "[n]", re.split(r"_TRELLIS|_LUT4|_CCU2C|_DP16KD|\$", name)[0])
        through[group] += density
        through_count[group] += 1

with open(report_path, "w") as report:
    report.write("Routing demand of the placed design (RUDY estimate, wire tiles a tile)\n")
    report.write(f"nets {nets}, clock nets left out {skipped_clocks}\n")
    report.write(f"tile demand: median {median:.1f}, 90th percentile {values[int(len(values) * 0.9)]:.1f}, "
                 f"99th percentile {values[int(len(values) * 0.99)]:.1f}, peak {peak:.1f}\n")
    report.write(f"\nnets through the hottest tile ({hot_x},{hot_y}), by name, demand and count:\n")
    for group, total in through.most_common(15):
        report.write(f"  {total:6.1f}  {through_count[group]:5d}  {group}\n")
    report.write(f"\nhottest {WINDOW}x{WINDOW} windows (mean demand, columns, rows, largest owners):\n")
    for (wx, wy), total in windows.most_common(HOT_WINDOWS):
        top = ", ".join(f"{name} {count}" for name, count in owners[(wx, wy)].most_common(3))
        report.write(f"  {total:6.1f}  x {wx * WINDOW}-{wx * WINDOW + WINDOW - 1}  "
                     f"y {wy * WINDOW}-{wy * WINDOW + WINDOW - 1}  {top}\n")


# Picture: white at no demand, red at the peak
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = []
for y in range(height):
    row = bytearray()
    for x in range(width):
        level = min(1.0, demand[y][x] / peak) if peak else 0.0
        fade = int(255 * (1.0 - level))
        row += bytes((255, fade, fade)) * SCALE
    rows += [b"\x00" + bytes(row)] * SCALE

image = (b"\x89PNG\r\n\x1a\n"
         + chunk(b"IHDR", struct.pack(">IIBBBBB", width * SCALE, height * SCALE, 8, 2, 0, 0, 0))
         + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b""))
with open(picture_path, "wb") as f:
    f.write(image)
# Cell sites for later study
dump_path = os.environ.get("PLACEMENT_DUMP")
if dump_path:
    with open(dump_path, "w") as dump:
        for name, (x, y) in sorted(location_of.items()):
            dump.write(f"{x} {y} {name}\n")

print(f"placement_congestion: peak {peak:.1f}, median {median:.1f}, report in {report_path}")

# Block RAM anchors, run by nextpnr after the regions and before placement
#
# Every block RAM is bound to a site chosen for its unit, and the placer keeps bound cells where
# they are, so each unit's logic is drawn toward its own block RAMs without a region of its own.
# Regions on the core units' logic kept the static placer's strict legaliser busy for an hour or
# more (run records pnr-06 and pnr-11), while fixed block RAMs cost it nothing.
import re

# Port rows: client port p has its pins on the left edge and server port p + 4 on the right edge,
# both between rows 47 + 9p and 56 + 9p of the pin plan.
def port_row(port):
    return 51 + 9 * (port % 4)


def port_side(port):
    return 4 if port < 4 else 120


# Unit targets in placement order: pattern, target (x, y) from the match, allowed box or None.
# The MACs' block RAMs stay inside their MAC regions, the boxes of flow/regions.py.
TARGETS = [
    (re.compile(r"^g_port\[([0-7])\]\.mac\."),
     lambda m: (port_side(int(m[1])), port_row(int(m[1]))),
     lambda m: (2, 44, 40, 93) if int(m[1]) < 4 else (86, 44, 124, 93)),
    (re.compile(r"^g_path\[([0-7])\]\."),
     lambda m: (14 if int(m[1]) < 4 else 112, port_row(int(m[1]))), None),
    (re.compile(r"^g_link\[([0-3])\]\.control\.builder\.g_port\[0\]\."),
     lambda m: (24, port_row(int(m[1]))), None),
    (re.compile(r"^g_link\[([0-3])\]\.control\.builder\.g_port\[1\]\."),
     lambda m: (102, port_row(int(m[1]))), None),
    (re.compile(r"^g_link\[([0-3])\]\.control\.table_pipeline\.context_memory"),
     lambda m: (63, port_row(int(m[1]))), None),
    (re.compile(r"^g_link\[([0-3])\]\."),
     lambda m: (63, port_row(int(m[1]))), None),
    (re.compile(r"^lookup\."), lambda m: (20, 22), None),
    (re.compile(r"^hold\.g_sender\["), lambda m: (112, 22), None),
    (re.compile(r"^hold\."), lambda m: (92, 22), None),
    (re.compile(r"^host\."), lambda m: (63, 22), None),
]

# A row of block RAM costs four columns, so a unit fills its nearest row before the next one.
ROW_WEIGHT = 4

sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD" and ctx.checkBelAvail(bel):
        location = ctx.getBelLocation(bel)
        sites.append((location.x, location.y, bel))

# The cell map's iterator works in a plain loop only.
memories = []
for name, cell in ctx.cells:
    if cell.type == "DP16KD" and cell.bel is None:
        memories.append(name)
memories.sort()

# Sites are taken in the order of TARGETS, and by name within a unit.
ordered, taken = [], set()
for pattern, target, box in TARGETS:
    for name in memories:
        match = None if name in taken else pattern.match(name)
        if match:
            taken.add(name)
            ordered.append((name, target(match), box(match) if box else None))
unmatched = [name for name in memories if name not in taken]

free = set(range(len(sites)))
for name, (tx, ty), box in ordered:
    candidates = [i for i in free if box is None or
                  (box[0] <= sites[i][0] <= box[2] and box[1] <= sites[i][1] <= box[3])]
    if not candidates:
        raise RuntimeError(f"anchors: no free block RAM site for {name}")
    best = min(candidates, key=lambda i: (abs(sites[i][0] - tx) + ROW_WEIGHT * abs(sites[i][1] - ty),
                                          sites[i][1], sites[i][0]))
    free.remove(best)
    ctx.bindBel(sites[best][2], ctx.cells[name], STRENGTH_USER)

print(f"anchors: {len(ordered)} block RAMs bound, {len(unmatched)} left to the placer")
for name in unmatched:
    print(f"anchors: unmatched {name}")

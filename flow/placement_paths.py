# Worst register-to-register paths of a placed design, run by nextpnr before routing
#
# nextpnr reports paths only after routing, so this script times the placement itself: net delays
# are nextpnr's own estimates for the placed pins, and cell delays are fixed figures of the right
# size for speed grade 8 (below). The figures rank paths and name their units; they are not a
# timing sign-off. The report goes to PLACEMENT_PATHS (default placement_paths.txt).
import collections
import os
import re

LUT_NS = 0.18
CARRY_IN_NS = 0.30
CARRY_THROUGH_NS = 0.05
CLOCK_TO_Q_NS = 0.40
SETUP_NS = 0.10
RAM_CLOCK_TO_OUT_NS = 4.26
PATHS_PER_CLOCK = 25

CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK", "CLKI", "CLKFB"}
REGISTER_TYPES = {"TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC", "TRELLIS_RAMW", "EHXPLLL"}

report_path = os.environ.get("PLACEMENT_PATHS", "placement_paths.txt")


def ports_of(cell):
    result = []
    for name, port in cell.ports:
        result.append((name, port))
    return result


def clock_of(cell):
    for name, port in ports_of(cell):
        if name in CLOCK_PINS and port.net is not None:
            return port.net.name
    return None


def arc_delay(cell, input_pin, output_pin):
    if input_pin == "FCI" and output_pin == "FCO":
        return CARRY_THROUGH_NS
    if output_pin == "FCO" or input_pin == "FCI":
        return CARRY_IN_NS
    return LUT_NS


# Graph of the placed netlist: each net's driver pin to each user pin, with the estimated delay
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

net_users = {}
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    users = []
    for user in net.users:
        if user.cell is None:
            continue
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        users.append((user.cell.name, user.port, delay))
    net_users[name] = (net.driver.cell.name, net.driver.port, users)

# Arrival times, launched at register outputs and propagated through combinational cells in
# topological order
arrival = {}          # (cell, output pin) -> (time, launch clock, previous (cell, pin, net))
pending_inputs = collections.Counter()
combinational = {}
for name, cell in cells.items():
    if cell.type in REGISTER_TYPES or cell.type.startswith("$nextpnr") or cell.type == "TRELLIS_IO":
        continue
    inputs = [pin for pin, port in ports_of(cell)
              if port.net is not None and str(port.type).endswith("PORT_IN") and pin not in CLOCK_PINS]
    outputs = [pin for pin, port in ports_of(cell) if port.net is not None and str(port.type).endswith("PORT_OUT")]
    if cell.type == "TRELLIS_COMB" and clock_of(cell) is not None:
        # LUT RAM: the read is combinational from the read address, the write is clocked.
        inputs = [pin for pin in inputs if pin.startswith(("A", "B", "C", "D"))]
    combinational[name] = (inputs, outputs)

input_arrival = collections.defaultdict(dict)   # cell -> pin -> (time, clock, previous)
ready = collections.deque()
endpoints = []


def deliver(source_cell, source_pin, time, clock, net_name):
    driver, driver_pin, users = net_users[net_name]
    for user_cell, user_pin, delay in users:
        total = time + delay
        previous = (source_cell, source_pin, net_name, delay)
        user = cells[user_cell]
        if user_cell in combinational:
            inputs = combinational[user_cell][0]
            if user_pin not in inputs:
                continue
            best = input_arrival[user_cell].get(user_pin)
            if best is None:
                pending_inputs[user_cell] += 1
            if best is None or total > best[0]:
                input_arrival[user_cell][user_pin] = (total, clock, previous)
            if pending_inputs[user_cell] == len(inputs) and best is None:
                ready.append(user_cell)
        elif user.type in REGISTER_TYPES and user_pin not in CLOCK_PINS:
            endpoints.append((total + SETUP_NS, clock, clock_of(user), user_cell, user_pin, previous))


# Nets whose driver is a register or a pin start at time zero; inputs of a combinational cell that
# no register reaches (constants, pins) are counted as arrived at zero.
for net_name, (driver, driver_pin, users) in net_users.items():
    cell = cells[driver]
    if driver in combinational:
        continue
    if cell.type in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
        start = CLOCK_TO_Q_NS
    elif cell.type == "DP16KD":
        start = RAM_CLOCK_TO_OUT_NS
    else:
        start = 0.0
    deliver(driver, driver_pin, start, clock_of(cell) if start else None, net_name)

for name, (inputs, outputs) in combinational.items():
    if pending_inputs[name] == 0 and name not in ready:
        ready.append(name)

cell_net_of = {}
for name, cell in cells.items():
    for pin, port in ports_of(cell):
        if port.net is not None:
            cell_net_of[(name, pin)] = port.net.name

visited = set()
while ready:
    name = ready.popleft()
    if name in visited:
        continue
    visited.add(name)
    inputs, outputs = combinational[name]
    for output_pin in outputs:
        best = None
        for input_pin in inputs:
            entry = input_arrival[name].get(input_pin, (0.0, None, None))
            time = entry[0] + arc_delay(cells[name], input_pin, output_pin)
            if best is None or time > best[0]:
                best = (time, entry[1], (name, input_pin, entry))
        if best is None:
            best = (0.0, None, None)
        arrival[(name, output_pin)] = best
        net_name = cell_net_of.get((name, output_pin))
        if net_name in net_users:
            deliver(name, output_pin, best[0], best[1], net_name)

unvisited = len(combinational) - len(visited)


def trace(previous):
    # Walk back from an endpoint to its launching register
    steps = []
    while previous is not None:
        source_cell, source_pin, net_name, delay = previous
        steps.append((source_cell, net_name, delay))
        if source_cell not in combinational:
            break
        entry = arrival.get((source_cell, source_pin))
        if entry is None or entry[2] is None:
            break
        _, input_pin, input_entry = entry[2]
        previous = input_entry[2] if input_entry else None
    return list(reversed(steps))


def unit(name):
    return re.sub(r"\[\d+\]", "[n]", ".".join(name.split(".")[:2]))


with open(report_path, "w") as report:
    report.write("Estimated paths of the placed design (placement estimates, not routed delays)\n")
    if unvisited:
        report.write(f"warning: {unvisited} combinational cells not reached, a loop or an unparsed cell type\n")
    by_clock = collections.defaultdict(list)
    for endpoint in endpoints:
        time, launch, capture = endpoint[0], endpoint[1], endpoint[2]
        if launch is not None and launch == capture:
            by_clock[capture].append(endpoint)
    for clock, paths in sorted(by_clock.items()):
        paths.sort(key=lambda e: -e[0])
        worst = paths[0][0]
        report.write(f"\nclock {clock}: worst {worst:.2f} ns ({1000.0 / worst:.1f} MHz), {len(paths)} endpoints\n")
        units = collections.Counter()
        for endpoint in paths[:200]:
            steps = trace(endpoint[5])
            units[(unit(steps[0][0]) if steps else "?", unit(endpoint[3]))] += 1
        report.write("  units of the 200 worst endpoints, launch -> capture:\n")
        for (source, sink), count in units.most_common(8):
            report.write(f"    {count:4d}  {source} -> {sink}\n")
        # The worst path of each capture group, so that one wide bus does not fill the list
        shown = []
        groups = set()
        for endpoint in paths:
            group = (unit(endpoint[3]), re.split(r"_TRELLIS|_LUT4|\$", endpoint[3].split(".")[-1])[0])
            if group in groups:
                continue
            groups.add(group)
            shown.append(endpoint)
            if len(shown) == PATHS_PER_CLOCK:
                break
        for endpoint in shown:
            time, _, _, sink, sink_pin, previous = endpoint
            steps = trace(previous)
            report.write(f"  {time:6.2f} ns  {len(steps)} nets  to {sink}.{sink_pin}\n")
            for source_cell, net_name, delay in steps:
                location = ctx.getBelLocation(cells[source_cell].bel) if cells[source_cell].bel else None
                where = f"({location.x},{location.y})" if location else ""
                report.write(f"      {delay:5.2f}  {source_cell} {where}\n")
print(f"placement_paths: report written to {report_path}")

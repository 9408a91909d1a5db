#!/usr/bin/env python3
"""RGMII pin timing from routed delays, run after routing in nextpnr and then as a check."""
import json
import os
import re
import sys

RXC_HALF_PERIOD_PS = 4000
TX_PHASE_PS = 2000

# RGMII v2.0 timing for a link whose clock is delayed by its transmitter. Assumed figures: the
# requirements give none.
RECEIVER_SETUP_PS = 1000
RECEIVER_HOLD_PS = 1000
TRANSMITTER_SETUP_PS = 1200
TRANSMITTER_HOLD_PS = 1200

# Step of a user-defined DELAYG, an assumed figure. The intrinsic delay of the element at zero
# steps is not known and not counted.
DELAY_STEP_PS = 25


class TimingError(Exception):
    pass


def fail(message):
    raise TimingError(f"io_timing: {message}")


# Routed design, inside nextpnr

def net_of(cell, port_name):
    for name, port in cell.ports:
        if name == port_name:
            return port.net
    fail(f"cell {cell.name} has no port {port_name}")


def users_of(net):
    users = []
    for user in net.users:
        users.append(user)
    return users


def timer_delay(net, user):
    return ctx.getNetinfoRouteDelay(net, user)


WIRE_NAME = re.compile(r"^X(\d+)/Y(\d+)/(\w+)$")


def global_feed(tree, wire):
    """Routed wire of the same global that feeds a quadrant, column or row wire. nextpnr binds
    these joins without a pip: row wires hang from their tap, column wires from the spine row,
    and the spine row from its quadrant's clock wire."""
    match = WIRE_NAME.match(wire)
    if not match:
        return None
    x, y, base = int(match.group(1)), int(match.group(2)), match.group(3)
    candidates = []
    for other, pip in tree.items():
        other_match = WIRE_NAME.match(other)
        if pip is None or not other_match:
            continue
        other_x, other_y, other_base = int(other_match.group(1)), int(other_match.group(2)), other_match.group(3)
        if base.startswith("G_HPBX") and other_base in ("L" + base[1:], "R" + base[1:]) and other_y == y:
            candidates.append((abs(other_x - x), other))
        elif base.startswith("G_VPTX") and other_base == base:
            candidates.append((abs(other_x - x) * 1000 + abs(other_y - y), other))
        elif base.startswith("G_HPRX") and re.fullmatch(rf"G_[UL][LR]PCLK{int(base[6:8])}", other_base):
            pip_match = re.match(r"X(\d+)/Y(\d+)/", str(pip))
            if pip_match:
                pip_x, pip_y = int(pip_match.group(1)), int(pip_match.group(2))
                candidates.append((abs(pip_x - x) + abs(pip_y - y), other))
    return min(candidates)[1] if candidates else None


def pip_delay(net, user):
    # Sum of the pip delays on the routed branch to one sink. nextpnr's timer counts global
    # nets as zero, so the clock branches are walked here to see what the routing itself adds.
    tree = {}
    for wire, pip_map in net.wires:
        tree[str(wire)] = pip_map.pip
    source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
    cursor = ctx.getBelPinWire(user.cell.bel, user.port)
    total = 0
    steps = 0
    while cursor != source:
        steps += 1
        pip = tree.get(cursor)
        if pip is None:
            feed = global_feed(tree, cursor) if net.driver.cell.type == "DCCA" else None
            if feed is None or steps > 1000:
                fail(f"net {net.name} is not routed from {source} to {cursor}")
            cursor = feed
            continue
        total += ctx.getPipDelay(pip).maxDelay()
        cursor = ctx.getPipSrcWire(pip)
    return total


def only_user(net, cell_type, port):
    users = [u for u in users_of(net) if u.cell.type == cell_type and u.port == port]
    if len(users) != 1:
        fail(f"net {net.name} reaches {len(users)} {cell_type}.{port} pins, expected one")
    return users[0]


def user_on(net, cell):
    for user in users_of(net):
        if user.cell.name == cell.name:
            return user
    fail(f"net {net.name} does not reach {cell.name}")


def clock_branch(net, sink):
    """Follow a clock net from its sink back through global buffers to its source."""
    hops = []
    user = sink
    while True:
        if net is None or net.driver.cell is None:
            fail(f"clock of {sink.cell.name} has no driver")
        timer = timer_delay(net, user)
        pips = pip_delay(net, user)
        hops.append({"net": net.name, "timer_ps": timer, "pips_ps": pips})
        driver = net.driver.cell
        if driver.type != "DCCA":
            return {"source": driver.name, "source_type": driver.type, "source_port": net.driver.port,
                    "hops": hops, "buffers": len(hops) - 1,
                    "timer_ps": sum(h["timer_ps"] for h in hops),
                    "pips_ps": sum(h["pips_ps"] for h in hops)}
        net = net_of(driver, "CLKI")
        user = user_on(net, driver)


def pad_cells():
    pads = {}
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_IO":
            pad_net = net_of(cell, "B")
            if pad_net is not None:
                pads[pad_net.name] = cell
    return pads


def input_delay_steps(cell):
    for key, value in cell.params:
        if key == "DELAY.DEL_VALUE":
            return int(str(value).strip(), 2)
    return 0


def receive_pin(pads, signal, rxc_pad):
    pad = pads.get(signal)
    if pad is None:
        fail(f"no pad for {signal}")
    data_net = net_of(pad, "O")
    if data_net is None:
        fail(f"pad {signal} drives nothing")
    data_user = only_user(data_net, "IOLOGIC", "PADDI")
    iologic = data_user.cell
    if net_of(iologic, "RXDATA0") is None or net_of(iologic, "RXDATA1") is None:
        fail(f"{iologic.name} on {signal} is not a DDR input register")
    clock = clock_branch(net_of(iologic, "CLK"), user_on(net_of(iologic, "CLK"), iologic))
    if clock["source"] != rxc_pad.name:
        fail(f"{signal} is clocked from {clock['source']}, not from its RXC pad {rxc_pad.name}")
    if timer_delay(data_net, data_user) != pip_delay(data_net, data_user):
        fail(f"timer and pip sum disagree on {data_net.name}")
    return {"signal": signal, "pad_bel": str(pad.bel), "iologic_bel": str(iologic.bel),
            "data_ps": timer_delay(data_net, data_user), "input_delay_steps": input_delay_steps(iologic),
            "clock": clock}


def transmit_pin(pads, signal):
    pad = pads.get(signal)
    if pad is None:
        fail(f"no pad for {signal}")
    out_net = net_of(pad, "IOLDO")
    if out_net is None or out_net.driver.cell is None or out_net.driver.cell.type != "IOLOGIC":
        fail(f"pad {signal} is not driven by an output register in its IOLOGIC")
    iologic = out_net.driver.cell
    pad_user = user_on(out_net, pad)
    clock = clock_branch(net_of(iologic, "CLK"), user_on(net_of(iologic, "CLK"), iologic))
    if clock["source_type"] != "EHXPLLL":
        fail(f"{signal} is clocked from {clock['source']}, not from a PLL")
    return {"signal": signal, "pad_bel": str(pad.bel), "iologic_bel": str(iologic.bel),
            "out_ps": timer_delay(out_net, pad_user), "clock": clock}


def routed_arcs():
    arcs = []
    for name, net in ctx.nets:
        if net.driver.cell is None or net.driver.cell.type == "DCCA":
            continue
        for user in users_of(net):
            arcs.append([name, user.cell.name, user.port, timer_delay(net, user)])
    return arcs


def measure(ports):
    if ctx.getDelayNS(1000) != 1.0:
        fail("nextpnr delays are not in picoseconds")
    pads = pad_cells()
    result = {"ports": {}}
    for port in ports:
        rxc_pad = pads.get(f"rgmii_rxc[{port}]")
        if rxc_pad is None:
            fail(f"no pad for rgmii_rxc[{port}]")
        receive = [receive_pin(pads, f"rgmii_rx_ctl[{port}]", rxc_pad)]
        receive += [receive_pin(pads, f"rgmii_rxd[{4 * port + bit}]", rxc_pad) for bit in range(4)]
        transmit = [transmit_pin(pads, f"rgmii_tx_ctl[{port}]")]
        transmit += [transmit_pin(pads, f"rgmii_txd[{4 * port + bit}]") for bit in range(4)]
        txc = transmit_pin(pads, f"rgmii_txc[{port}]")
        plls = {(t["clock"]["source"], t["clock"]["source_port"]) for t in transmit}
        if len(plls) != 1 or txc["clock"]["source"] != transmit[0]["clock"]["source"]:
            fail(f"port {port}: TXD, TX_CTL and TXC do not share one PLL")
        if next(iter(plls))[1] != "CLKOP" or txc["clock"]["source_port"] != "CLKOS":
            fail(f"port {port}: TXD and TX_CTL must leave on CLKOP and TXC on CLKOS")
        result["ports"][str(port)] = {"receive": receive, "transmit": transmit, "txc": txc}
    result["arcs"] = routed_arcs()
    return result


def post_route():
    ports = [int(p) for p in os.environ.get("IO_TIMING_PORTS", "0 4").split()]
    output = os.environ.get("IO_TIMING_OUT")
    if not output:
        fail("IO_TIMING_OUT is not set")
    result = measure(ports)
    with open(output, "w") as f:
        json.dump(result, f, indent=1)
    print(f"io_timing: routed delays of ports {ports} written to {output}")


# Check and budget, after nextpnr

PATH_NET = re.compile(r"Info:\s+routing\s+(-?\d+\.\d+)\s+-?\d+\.\d+ Net (\S+)")
PATH_SINK = re.compile(r"Info:\s+Sink (\S+)\.(\w+)$")


def check_units(log_path, arcs):
    """Every routed hop of nextpnr's critical path reports must match the script's own delay."""
    delays = {(net, cell, port): ps for net, cell, port, ps in arcs}
    checked = 0
    pending = None
    with open(log_path) as f:
        for line in f:
            line = line.rstrip()
            match = PATH_NET.match(line)
            if match:
                pending = (float(match.group(1)), match.group(2))
                continue
            match = PATH_SINK.match(line)
            if match and pending:
                log_ns, net = pending
                key = (net, match.group(1), match.group(2))
                if key not in delays:
                    fail(f"log hop {net} -> {key[1]}.{key[2]} not among the routed arcs")
                if abs(delays[key] / 1000 - log_ns) > 0.006:
                    fail(f"log gives {log_ns} ns on {net}, the script {delays[key]} ps")
                checked += 1
                pending = None
    if checked == 0:
        fail(f"no routed hop found in the critical paths of {log_path}")
    return checked


def database_figures(path):
    with open(path) as f:
        cells = json.load(f)

    def entry(cell, **keys):
        for item in cells[cell]:
            if all(item.get(k) == v for k, v in keys.items()):
                return item
        fail(f"{cell} has no entry {keys} in {path}")

    iddr = entry("IOLOGIC:MODE=IDDRX1F", type="SetupHold", pin="DI")
    oddr = entry("IOLOGIC:MODE=ODDRX1F", type="IOPath", from_pin="CLK", to_pin="IOLDO")
    buffer_in = entry("PIO:IOTYPE=LVCMOS25", type="IOPath", from_pin="PAD", to_pin="PADDI")
    buffer_out = entry("PIO:IOTYPE=LVCMOS25", type="IOPath", from_pin="PADDO", to_pin="PAD")
    return {"iddr_setup_ps": max(iddr["setup"]), "iddr_hold_ps": max(iddr["hold"]),
            "oddr_clock_to_out_ps": [min(oddr["rising"] + oddr["falling"]), max(oddr["rising"] + oddr["falling"])],
            "input_buffer_ps": [min(buffer_in["rising"] + buffer_in["falling"]),
                                max(buffer_in["rising"] + buffer_in["falling"])],
            "output_buffer_ps": [min(buffer_out["rising"] + buffer_out["falling"]),
                                 max(buffer_out["rising"] + buffer_out["falling"])]}


def budget(result, cells):
    lines = []
    worst = {}

    def keep(name, value):
        worst[name] = min(worst.get(name, value), value)

    for port, sides in sorted(result["ports"].items(), key=lambda item: int(item[0])):
        lines.append(f"port {port}")
        lines.append(f"  {'receive pin':18} {'data':>6} {'DELAYG':>6} {'RXC pad':>8} {'global':>7} {'global':>7} "
                     f"{'skew':>6} {'setup':>6} {'hold':>6}   ps")
        lines.append(f"  {'':18} {'':>6} {'':>6} {'to DCC':>8} {'timer':>7} {'pips':>7} {'':>6} {'slack':>6} "
                     f"{'slack':>6}")
        for pin in sides["receive"]:
            hops = pin["clock"]["hops"]
            if pin["clock"]["buffers"] != 1:
                fail(f"{pin['signal']}: RXC reaches the IDDR through {pin['clock']['buffers']} global buffers, "
                     "expected one")
            pad_to_buffer = hops[1]["timer_ps"]
            global_timer, global_pips = hops[0]["timer_ps"], hops[0]["pips_ps"]
            delay = pin["input_delay_steps"] * DELAY_STEP_PS
            skew = pad_to_buffer + global_pips - pin["data_ps"] - delay
            setup = RECEIVER_SETUP_PS + skew - cells["iddr_setup_ps"]
            hold = RECEIVER_HOLD_PS - skew - cells["iddr_hold_ps"]
            keep("rx_setup", setup)
            keep("rx_hold", hold)
            lines.append(f"  {pin['signal']:18} {pin['data_ps']:6} {delay:6} {pad_to_buffer:8} {global_timer:7} "
                         f"{global_pips:7} {skew:6} {setup:6} {hold:6}")
        txc = sides["txc"]
        txc_arrival = txc["clock"]["pips_ps"] + txc["out_ps"]
        lines.append(f"  {'transmit pin':18} {'clock':>6} {'clock':>6} {'ODDR':>6} {'TXC':>6} {'setup':>6} "
                     f"{'hold':>6}   ps")
        lines.append(f"  {'':18} {'timer':>6} {'pips':>6} {'to pad':>6} {'later':>6} {'slack':>6} {'slack':>6}")
        lines.append(f"  {txc['signal']:18} {txc['clock']['timer_ps']:6} {txc['clock']['pips_ps']:6} "
                     f"{txc['out_ps']:6}")
        for pin in sides["transmit"]:
            arrival = pin["clock"]["pips_ps"] + pin["out_ps"]
            later = TX_PHASE_PS + txc_arrival - arrival
            setup = later - TRANSMITTER_SETUP_PS
            hold = RXC_HALF_PERIOD_PS - later - TRANSMITTER_HOLD_PS
            keep("tx_setup", setup)
            keep("tx_hold", hold)
            lines.append(f"  {pin['signal']:18} {pin['clock']['timer_ps']:6} {pin['clock']['pips_ps']:6} "
                         f"{pin['out_ps']:6} {later:6} {setup:6} {hold:6}")
    return lines, worst


def check(arguments):
    import argparse
    parser = argparse.ArgumentParser(prog="io_timing.py check")
    parser.add_argument("results")
    parser.add_argument("--log", required=True)
    parser.add_argument("--cells", required=True, help="Trellis timing database cells.json of the speed grade")
    parser.add_argument("--ports", default="0 4")
    options = parser.parse_args(arguments)

    with open(options.results) as f:
        result = json.load(f)
    expected = sorted(options.ports.split())
    if sorted(result["ports"]) != expected:
        fail(f"results hold ports {sorted(result['ports'])}, expected {expected}")
    hops = check_units(options.log, result["arcs"])
    cells = database_figures(options.cells)
    lines, worst = budget(result, cells)

    print(f"io_timing: {hops} critical-path hops of the log match the script's routed delays (ps)")
    print("io_timing: device database figures, not applied by nextpnr: "
          f"IDDRX1F setup {cells['iddr_setup_ps']} hold {cells['iddr_hold_ps']}, "
          f"ODDRX1F clock to out {cells['oddr_clock_to_out_ps']}, LVCMOS25 input buffer {cells['input_buffer_ps']}, "
          f"output buffer {cells['output_buffer_ps']} ps")
    for line in lines:
        print(line)
    print("io_timing: receive skew is RXC pad to DCC plus the global branch's pips, less the data route "
          f"and any DELAYG at an assumed {DELAY_STEP_PS} ps a step. "
          "Both input buffers are LVCMOS25 and cancel. Not included: the DCC cell, the real insertion "
          "delay of the primary clock tree, package and board.")
    print("io_timing: transmit TXC lag is the 90 degree phase plus the TXC branch less the TXD branch, "
          "pips and ODDR to pad. ODDR and output buffer cancel. Not included: PLL phase error, jitter, "
          "duty cycle, package and board.")
    summary = ", ".join(f"{name} {value} ps" for name, value in worst.items())
    print(f"io_timing: worst slack from modelled delays: {summary}")
    print(f"io_timing: the receive hold slack of {worst['rx_hold']} ps is the most that the unmodelled DCC "
          "and clock-tree delay may add; this run passes on modelled delays only")
    negative = [name for name, value in worst.items() if value < 0]
    if negative:
        fail(f"negative slack in {', '.join(negative)}")


def main():
    try:
        if len(sys.argv) > 1 and sys.argv[1] == "check":
            check(sys.argv[2:])
        else:
            sys.exit("usage: nextpnr-ecp5 ... --post-route flow/io_timing.py, or io_timing.py check RESULTS "
                     "--log LOG --cells CELLS")
    except TimingError as error:
        sys.exit(str(error))


# nextpnr runs this file with its context in the globals
if "ctx" in globals():
    post_route()
elif __name__ == "__main__":
    main()

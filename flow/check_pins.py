#!/usr/bin/env python3
"""Check an LPF against the pin and bank plan, the Trellis I/O database and the top level's ports."""
import argparse
import json
import re
import sys

from pinplan import BANK_STANDARD, CLOCK_FREQUENCY

PACKAGE = "CABGA756"

# Allowed banks of each interface, from the pin and bank plan
INTERFACE_BANKS = [
    (r"^clk25_left$", {6}), (r"^clk25_right$", {3}), (r"^clk25_top$", {1, 2}),
    (r"^(rgmii_\w+|phy_\w+)\[(\d+)\]$", None),
    (r"^splice_sram_", {7, 0}), (r"^hold_sram_", {1, 2}),
    (r"^(spi_|host_irq_n|system_reset_n|led_n)", {4}),
]
CLOCK_FUNCTIONS = re.compile(r"^(PCLKT\d_\d|GR_PCLK\d_\d|[UL][LR]C_GPLL\dT_IN)$")
CLOCK_PORTS = re.compile(r"^(clk25_\w+|rgmii_rxc\[\d+\])$")


def phy_bank(name):
    # Client PHYs 0 to 3 and MDIO bus 0 on the left, the rest on the right
    base, index = re.match(r"^(\w+)\[(\d+)\]$", name).groups()
    index = int(index)
    if base == "rgmii_rxd" or base == "rgmii_txd":
        index //= 4
    left = index < 1 if base in ("phy_mdc", "phy_mdio") else index < 4
    return {6} if left else {3}


def expected_banks(name):
    for pattern, banks in INTERFACE_BANKS:
        if re.match(pattern, name):
            return banks if banks is not None else phy_bank(name)
    return None


def top_ports(ports_json):
    with open(ports_json) as f:
        netlist = json.load(f)
    names = []
    for module in netlist["modules"].values():
        if module.get("attributes", {}).get("top"):
            for name, port in module["ports"].items():
                width = len(port["bits"])
                names += [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
    if not names:
        sys.exit("check_pins: no top module in the ports file")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    parser.add_argument("--iodb", required=True)
    parser.add_argument("--ports", required=True, help="yosys JSON of the top level")
    arguments = parser.parse_args()

    with open(arguments.iodb) as f:
        database = json.load(f)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    package = database["packages"][PACKAGE]

    sites, standards, frequencies, errors = {}, {}, {}, []
    with open(arguments.lpf) as f:
        for number, line in enumerate(f, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            located = re.match(r'^LOCATE COMP "([^"]+)" SITE "([^"]+)";$', text)
            buffered = re.match(r'^IOBUF PORT "([^"]+)" IO_TYPE=(\w+);$', text)
            frequency = re.match(r'^FREQUENCY PORT "([^"]+)" ([\d.]+) MHz;$', text)
            if located:
                sites[located.group(1)] = located.group(2)
            elif buffered:
                standards[buffered.group(1)] = buffered.group(2)
            elif frequency:
                frequencies[frequency.group(1)] = float(frequency.group(2))
            else:
                errors.append(f"line {number}: not understood: {text}")

    used = {}
    for name, site in sites.items():
        if site not in package:
            errors.append(f"{name}: site {site} is not a pin of {PACKAGE}")
            continue
        location = package[site]
        pin = metadata[(location["row"], location["col"], location["pio"])]
        bank, function = pin["bank"], pin.get("function", "")
        if site in used:
            errors.append(f"{name}: site {site} already used by {used[site]}")
        used[site] = name
        banks = expected_banks(name)
        if banks is None:
            errors.append(f"{name}: no interface rule for this port")
        elif bank not in banks:
            errors.append(f"{name}: site {site} is in bank {bank}, expected {sorted(banks)}")
        if CLOCK_PORTS.match(name) and not CLOCK_FUNCTIONS.match(function):
            errors.append(f"{name}: clock input on {site}, which is not a PCLK, GR_PCLK or PLL input pin")
        standard = standards.get(name)
        if bank not in BANK_STANDARD:
            errors.append(f"{name}: bank {bank} has no I/O standard in the plan")
        elif standard is not None and standard != BANK_STANDARD[bank]:
            errors.append(f"{name}: {standard} in bank {bank}, which the plan sets to {BANK_STANDARD[bank]}")

    ports = top_ports(arguments.ports)
    for name in ports:
        if name not in sites:
            errors.append(f"{name}: top-level port has no LOCATE")
        if name not in standards:
            errors.append(f"{name}: top-level port has no IO_TYPE")
    for name in sites:
        if name not in ports:
            errors.append(f"{name}: LOCATE for a port the top level does not have")

    # Clock inputs at their required frequencies
    for name in ports:
        if not CLOCK_PORTS.match(name) and name not in CLOCK_FREQUENCY:
            continue
        required, given = CLOCK_FREQUENCY.get(name), frequencies.get(name)
        if required is None:
            errors.append(f"{name}: clock input without a frequency in the plan")
        elif given is None:
            errors.append(f"{name}: clock input has no FREQUENCY")
        elif given != required:
            errors.append(f"{name}: FREQUENCY {given} MHz, the plan requires {required} MHz")
    for name in frequencies:
        if name not in CLOCK_FREQUENCY:
            errors.append(f"{name}: FREQUENCY for a port that is not a clock input of the plan")

    for error in errors:
        print(f"check_pins: {error}")
    print(f"check_pins: {len(ports)} ports, {len(sites)} sites, {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()

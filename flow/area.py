#!/usr/bin/env python3
"""Per-unit area of a synthesized netlist against the requirements' estimate rows.

Reads the JSON netlists that synthesis writes for both variants, gives every cell to the unit that
its own name or the name of a net it drives places it in, and prints one table a variant with the
requirements' estimate beside each unit, then the dual-stack variant's growth over the IPv4 one
against the requirements' estimate of that growth. Fails on a netlist that is missing, holds no
cells, or leaves cells that no rule places."""
import argparse
import json
import re
import sys

# Requirements' estimate rows: unit, count, LUTs, block RAMs, and the hierarchy that carries the
# unit as built. The splice engine is built as the rewrite stage of every port, inside the
# parser.
ROWS = [
    ("RGMII MAC with FIFOs and counters", 8, 16000, 32, [r"g_port\[\d\]\.mac\."]),
    ("Header parser, checksum and rewrite", 8, 7200, 8,
     [r"g_path\[\d\]\.(?!parser\.egress\.rewrite\.)"]),
    ("Cookie engine", 4, 6000, 4, [r"g_link\[\d\]\.control\.cookies\."]),
    ("Pending-flow table and server handshake", 4, 4800, 64, [r"g_link\[\d\]\."]),
    ("Splice-table lookup, insert and aging", 1, 2600, 8,
     [r"lookup\.", r"g_lookup_channel\[\d+\]\.", r"lookup_"]),
    ("Splice engine", 4, 3200, 4, [r"g_path\[\d\]\.parser\.egress\.rewrite\."]),
    ("Hold-buffer manager", 1, 2400, 16, [r"hold\."]),
    ("Synchronous SRAM controller", 2, 2600, 8, [r"splice_memory\.", r"hold_memory\."]),
    ("Host register bus and key rotation", 1, 1400, 2, [r"host\."]),
    # Units that the requirements give no row
    ("Link monitor and MDIO", 1, None, None, [r"monitor\."]),
    ("Timebase, clocks and top-level reset bridges", 1, None, None,
     [r"time_source\.", r"clocks\.", r"\w+_reset_bridge\."]),
]

# Built instances of each row, for the count column
BUILT = {
    "RGMII MAC with FIFOs and counters": r"g_port\[(\d)\]",
    "Header parser, checksum and rewrite": r"g_path\[(\d)\]",
    "Cookie engine": r"g_link\[(\d)\]\.control\.cookies",
    "Pending-flow table and server handshake": r"g_link\[(\d)\]",
    "Splice engine": r"g_path\[(\d)\]\.parser\.egress\.rewrite",
    "Synchronous SRAM controller": r"(splice|hold)_memory",
}

KINDS = {
    "LUT4": "LUT4",
    "CCU2C": "carry",
    "TRELLIS_DPR16X4": "LUT RAM",
    "TRELLIS_FF": "FF",
    "DP16KD": "EBR",
}

# Cells that carry no logic of a unit (I/O primitives, PLLs, clock buffers)
# and the tristate drivers of bidirectional pins, which nextpnr folds into the I/O cells.
UNCOUNTED = {"EHXPLLL", "ODDRX1F", "IDDRX1F", "DELAYG", "DCCA", "TRELLIS_IO", "BB", "$scopeinfo", "$_TBUF_"}

OUTPUT_PORTS = {"Q", "Z", "F", "S0", "S1", "COUT", "DO0", "DO1", "DO2", "DO3"}

# Requirements' totals: the IPv4 rows' sum, and the LUTs that the dual-stack variant adds. The
# requirements give no split of that growth by unit.
IPV4_ESTIMATE = 46200
DUAL_GROWTH_ESTIMATE = 8800
ESTIMATE = {"ipv4": IPV4_ESTIMATE, "dual": IPV4_ESTIMATE + DUAL_GROWTH_ESTIMATE}


def unit_of(names, rules):
    for name in names:
        for index, (_, _, _, _, patterns) in enumerate(rules):
            if any(re.match(pattern, name) for pattern in patterns):
                return index
    return None


def place_cells(netlist_path):
    try:
        design = json.load(open(netlist_path))
    except (OSError, ValueError) as error:
        return f"cannot read {netlist_path} ({error.__class__.__name__}), so its synthesis failed or did not run"
    top = next((m for m in design["modules"].values() if m.get("attributes", {}).get("top")), None)
    if top is None or not top.get("cells"):
        return f"{netlist_path} holds no top module with cells"

    net_names = {}
    for name, net in top["netnames"].items():
        if name.startswith("$"):
            continue
        for bit in net["bits"]:
            net_names.setdefault(bit, []).append(name)

    totals = [dict.fromkeys(KINDS.values(), 0) for _ in ROWS]
    instances = [set() for _ in ROWS]
    unplaced = {}
    other_types = {}
    for cell_name, cell in top["cells"].items():
        kind = KINDS.get(cell["type"])
        if kind is None:
            if cell["type"] not in UNCOUNTED:
                other_types[cell["type"]] = other_types.get(cell["type"], 0) + 1
            continue
        names = [cell_name]
        for port, bits in cell["connections"].items():
            if port in OUTPUT_PORTS:
                for bit in bits:
                    names.extend(sorted(net_names.get(bit, []), key=len, reverse=True))
        index = unit_of(names, ROWS)
        if index is None:
            # Glue between units: a cell driven only by top-level nets goes with its inputs.
            inputs = []
            for port, bits in cell["connections"].items():
                if port not in OUTPUT_PORTS:
                    for bit in bits:
                        inputs.extend(net_names.get(bit, []))
            index = unit_of(inputs, ROWS)
        if index is None:
            unplaced[kind] = unplaced.get(kind, 0) + 1
            continue
        totals[index][kind] += 1
        label = ROWS[index][0]
        if label in BUILT:
            for name in names:
                match = re.match(BUILT[label], name)
                if match:
                    instances[index].add(match.group(1))
                    break
    return totals, instances, unplaced, other_types


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="variant=path of a synthesized JSON netlist")
    arguments = parser.parse_args()

    failed = False
    results = {}
    for item in arguments.netlists:
        variant, _, path = item.partition("=")
        placed = place_cells(path)
        print(f"Variant {variant} ({path})")
        print()
        if isinstance(placed, str):
            failed = True
            print(f"area: FAIL variant {variant}: {placed}")
            print()
            continue
        totals, instances, unplaced, other_types = placed
        results[variant] = totals
        # Unit rows of the requirements are IPv4 figures, so the dual-stack table compares its total only.
        unit_estimates = variant != "dual"
        # The estimate is compared with LUT4 alone, as the requirements count LUTs; a carry cell
        # holds two more LUT4 and is given in its own column.
        header = ("| Unit | Count | Estimate LUTs | LUT4 | Over estimate | Carry cells | LUT RAM | "
                  "Flip-flops | EBR | Estimate EBR |")
        print(header)
        print("|---" * (header.count("|") - 1) + "|")
        sums = dict.fromkeys(KINDS.values(), 0)
        for (label, count, luts, ebr, _), figures, built in zip(ROWS, totals, instances):
            logic = figures["LUT4"]
            for kind in sums:
                sums[kind] += figures[kind]
            shown_count = str(len(built)) if label in BUILT else str(count)
            over = ""
            if not unit_estimates:
                luts = ebr = None
            if luts:
                over = f"{100.0 * (logic - luts) / luts:+.0f} %" if logic else "not built"
            print(f"| {label} | {shown_count} | {luts if luts is not None else ''} | {figures['LUT4']} | {over} | "
                  f"{figures['carry']} | {figures['LUT RAM']} | {figures['FF']} | {figures['EBR']} | "
                  f"{ebr if ebr is not None else ''} |")
        logic = sums["LUT4"]
        estimate = ESTIMATE.get(variant, IPV4_ESTIMATE)
        print(f"| Total | | {estimate} | {logic} | {100.0 * (logic - estimate) / estimate:+.0f} % | {sums['carry']} | "
              f"{sums['LUT RAM']} | {sums['FF']} | {sums['EBR']} | {146 if unit_estimates else ''} |")
        print()
        if unplaced:
            failed = True
            print(f"area: cells that no rule places: {unplaced}")
        if other_types:
            failed = True
            print(f"area: cell types the table does not count: {other_types}")
        print()
    if "ipv4" in results and "dual" in results:
        print("Dual-stack against IPv4")
        print()
        header = "| Unit | IPv4 LUT4 | Dual-stack LUT4 | Added LUT4 | Added carry cells | Added flip-flops | Added EBR |"
        print(header)
        print("|---" * (header.count("|") - 1) + "|")
        added = dict.fromkeys(KINDS.values(), 0)
        for (label, *_), ipv4, dual in zip(ROWS, results["ipv4"], results["dual"]):
            for kind in added:
                added[kind] += dual[kind] - ipv4[kind]
            print(f"| {label} | {ipv4['LUT4']} | {dual['LUT4']} | {dual['LUT4'] - ipv4['LUT4']:+d} | "
                  f"{dual['carry'] - ipv4['carry']:+d} | {dual['FF'] - ipv4['FF']:+d} | {dual['EBR'] - ipv4['EBR']:+d} |")
        ipv4_logic = sum(figures["LUT4"] for figures in results["ipv4"])
        dual_logic = sum(figures["LUT4"] for figures in results["dual"])
        print(f"| Total | {ipv4_logic} | {dual_logic} | {added['LUT4']:+d} | {added['carry']:+d} | {added['FF']:+d} | "
              f"{added['EBR']:+d} |")
        print()
        print(f"The dual-stack variant adds {added['LUT4']} LUT4 against the requirements' estimate of about "
              f"{DUAL_GROWTH_ESTIMATE}.")
        print()
    print(f"area: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

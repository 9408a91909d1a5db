#!/usr/bin/env python3
"""Count the flip-flops of a synthesized netlist by control set (clock, LSR, clock enable).

Usage: control_sets.py NETLIST.json [TOP]
"""
import collections
import json
import sys

BINS = (1, 2, 4, 8, 16, 64, None)


def size_bin(count):
    for limit in BINS:
        if limit is None or count <= limit:
            return limit


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    netlist = json.load(open(sys.argv[1]))
    top = sys.argv[2] if len(sys.argv) > 2 else "synproxy_top"
    if top not in netlist["modules"]:
        sys.exit(f"control_sets: no module {top} in {sys.argv[1]}")

    groups = {"LSR": collections.Counter(), "CE": collections.Counter(), "control set": collections.Counter()}
    for cell in netlist["modules"][top]["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        pins = cell["connections"]
        lsr = tuple(pins.get("LSR", ["0"]))
        enable = tuple(pins.get("CE", ["1"]))
        groups["LSR"][lsr] += 1
        groups["CE"][enable] += 1
        groups["control set"][(tuple(pins["CLK"]), lsr, enable)] += 1
    if not groups["control set"]:
        sys.exit("control_sets: no TRELLIS_FF cells")

    print("| Group | Nets | Flip-flops | " + " | ".join(f"Of at most {b}" if b else "Larger" for b in BINS) + " |")
    print("|---" * (3 + len(BINS)) + "|")
    for name, counter in groups.items():
        by_bin = collections.Counter(size_bin(count) for count in counter.values())
        print(f"| {name} | {len(counter)} | {sum(counter.values())} | "
              + " | ".join(str(by_bin[b]) for b in BINS) + " |")


if __name__ == "__main__":
    main()

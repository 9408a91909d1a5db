#!/usr/bin/env python3
"""Check that synthesis kept every register copy apart: each bit of a reset bridge's copies and of a
*_select_copies register must be a net of its own.

Usage: check_copies.py NETLIST.json [TOP]
"""
import json
import re
import sys

COPY_NAME = re.compile(r"(reset[^.]*\.(g_copy\[\d+\]\.)?copies|_select_copies)$")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    netlist = json.load(open(sys.argv[1]))
    top = sys.argv[2] if len(sys.argv) > 2 else "synproxy_top"
    if top not in netlist["modules"]:
        sys.exit(f"check_copies: FAIL, no module {top} in {sys.argv[1]}")

    checked, merged = 0, []
    for name, net in netlist["modules"][top]["netnames"].items():
        if not COPY_NAME.search(name):
            continue
        bits = [str(bit) for bit in net["bits"]]
        checked += 1
        if len(bits) > 1 and len(set(bits)) < len(bits):
            merged.append(f"{name}: {len(bits)} copies on {len(set(bits))} nets")
    if checked == 0:
        sys.exit("check_copies: FAIL, no register copies found")
    for line in merged:
        print(f"check_copies: merged {line}")
    if merged:
        sys.exit(f"check_copies: FAIL, {len(merged)} of {checked} copy registers merged")
    print(f"check_copies: PASS, {checked} copy registers kept apart")


if __name__ == "__main__":
    main()

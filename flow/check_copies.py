#!/usr/bin/env python3
"""Check that synthesis kept every register copy apart: each bit of a reset bridge's copies and of a
*_select_copies register must be a net of its own. A copy register whose bits are all constant is
no register in that variant and is listed apart.

Usage: check_copies.py NETLIST.json [TOP] [--known NAME REASON]...

A register named with --known that is merged is reported as a known miss; one that is no longer
merged fails the check, so that the entry is removed.
"""
import json
import re
import sys

COPY_NAME = re.compile(r"(reset[^.]*\.copies|_select_copies)$")


def main():
    arguments, known = sys.argv[1:], {}
    while "--known" in arguments:
        index = arguments.index("--known")
        if index + 2 >= len(arguments):
            sys.exit(__doc__)
        known[arguments[index + 1]] = arguments[index + 2]
        del arguments[index:index + 3]
    if not arguments:
        sys.exit(__doc__)
    netlist = json.load(open(arguments[0]))
    top = arguments[1] if len(arguments) > 1 else "synproxy_top"
    if top not in netlist["modules"]:
        sys.exit(f"check_copies: FAIL, no module {top} in {arguments[0]}")

    checked, merged, known_seen, constant = 0, [], set(), []
    for name, net in netlist["modules"][top]["netnames"].items():
        if not COPY_NAME.search(name):
            continue
        bits = [str(bit) for bit in net["bits"]]
        if all(bit in ("0", "1", "x", "z") for bit in bits):
            constant.append(f"{name}: {len(bits)} constant bits {''.join(bits)}")
            continue
        checked += 1
        if len(bits) > 1 and len(set(bits)) < len(bits):
            line = f"{name}: {len(bits)} copies on {len(set(bits))} nets"
            waiver = next((key for key in known if key in name), None)
            if waiver is None:
                merged.append(line)
            else:
                known_seen.add(waiver)
                print(f"check_copies: MISS (known, {known[waiver]}): {line}")
    for line in constant:
        print(f"check_copies: constant, no register: {line}")
    if checked == 0:
        sys.exit("check_copies: FAIL, no register copies found")
    for line in merged:
        print(f"check_copies: merged {line}")
    stale = sorted(set(known) - known_seen)
    for name in stale:
        print(f"check_copies: {name} is no longer merged; remove its --known entry")
    if merged or stale:
        sys.exit(f"check_copies: FAIL, {len(merged)} of {checked} copy registers merged, {len(stale)} stale known misses")
    print(f"check_copies: PASS, {checked - len(known_seen)} of {checked} copy registers kept apart, "
          f"{len(known_seen)} known misses, {len(constant)} constant")


if __name__ == "__main__":
    main()

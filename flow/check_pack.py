#!/usr/bin/env python3
"""Read a nextpnr-ecp5 packing log and fail unless packing finished with every I/O placed."""
import re
import sys

EXPECTED_IO = 297
RESOURCES = ("TRELLIS_IO", "TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "DCCA",
             "IOLOGIC", "SIOLOGIC")


def main():
    text = open(sys.argv[1]).read()
    errors = []
    if "Program finished normally" not in text:
        errors.append("nextpnr did not finish normally")
    for line in text.splitlines():
        if line.startswith("ERROR"):
            errors.append(line)
    section = text.split("Info: Device utilisation:")
    if len(section) < 2:
        errors.append("no device utilisation section")
        used = {}
    else:
        used = {}
        for match in re.finditer(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)", section[1]):
            used[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        for resource in RESOURCES:
            if resource not in used:
                errors.append(f"no utilisation line for {resource}")
        if used.get("TRELLIS_IO", (0, 0))[0] != EXPECTED_IO:
            errors.append(f"TRELLIS_IO is {used.get('TRELLIS_IO')}, expected {EXPECTED_IO} top-level ports")
    for resource in RESOURCES:
        if resource in used:
            print(f"check_pack: {resource:13s} {used[resource][0]:6d} of {used[resource][1]}")
    for error in errors:
        print(f"check_pack: {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()

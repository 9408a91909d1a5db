#!/usr/bin/env python3
"""Read a nextpnr-ecp5 packing log and fail unless packing finished with every I/O placed and every
resource within the device's count. --over-capacity REASON reports a resource over its count as a
known miss with that reason instead of failing."""
import re
import sys

EXPECTED_IO = 297
RESOURCES = ("TRELLIS_IO", "TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "DCCA",
             "IOLOGIC", "SIOLOGIC")


def main():
    arguments = sys.argv[1:]
    over_reason = None
    if "--over-capacity" in arguments:
        at = arguments.index("--over-capacity")
        over_reason = arguments[at + 1]
        del arguments[at:at + 2]
    text = open(arguments[0]).read()
    errors = []
    misses = []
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
        for resource, (count, available) in used.items():
            if count > available:
                message = f"{resource} {count} of {available}, over the device's count"
                (misses if over_reason else errors).append(message)
        if used.get("TRELLIS_IO", (0, 0))[0] != EXPECTED_IO:
            errors.append(f"TRELLIS_IO is {used.get('TRELLIS_IO')}, expected {EXPECTED_IO} top-level ports")
    for resource in RESOURCES:
        if resource in used:
            print(f"check_pack: {resource:13s} {used[resource][0]:6d} of {used[resource][1]}")
    for miss in misses:
        print(f"check_pack: MISS (known, {over_reason}): {miss}")
    for error in errors:
        print(f"check_pack: {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Judge a nextpnr-ecp5 timing report: every clock meets its constraint, and every clock-domain
crossing in the report is listed in the clock plan and within its routed-delay bound."""
import argparse
import json
import re
import sys


def crossing_bounds(path):
    # Rows of the crossing table: | source clock | destination clock | mechanism | bound ns |
    bounds = {}
    with open(path) as f:
        for line in f:
            match = re.match(r"^\s*(\S+)\s+(\S+)\s+.*?\s([\d.]+)\s*$", line)
            if match and line.lstrip().startswith(("rx", "tx", "core", "sram", "*")):
                bounds[(match.group(1), match.group(2))] = float(match.group(3))
    if not bounds:
        sys.exit(f"timing_report: no crossing bounds found in {path}")
    return bounds


def domain(clock_net):
    # Map a nextpnr clock net name to the clock plan's domain name
    name = clock_net.replace("posedge ", "").replace("negedge ", "")
    for pattern, label in ((r"rgmii_rxc\[(\d)\]|rxc.*?(\d)", "rx"), (r"tx_clk_90", "tx90"),
                           (r"tx_clk", "tx"), (r"core_clk", "core"), (r"sram_capture", "sram_capture"),
                           (r"sram_clk", "sram")):
        match = re.search(pattern, name)
        if match:
            digits = [g for g in match.groups() if g] if match.groups() else []
            return label + (digits[0] if digits else "")
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--target", type=float, help="one target in MHz for every clock (out of context)")
    parser.add_argument("--crossings", help="clock plan with the crossing bound table")
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    log = open(arguments.log).read()
    errors = []
    if "Program finished normally" not in log:
        errors.append("nextpnr did not finish normally")
    if not report.get("fmax"):
        errors.append("the report has no clocks")

    print(f"{'clock':40s} {'achieved MHz':>12s} {'target MHz':>10s}")
    for clock, figures in sorted(report.get("fmax", {}).items()):
        target = arguments.target or figures["constraint"]
        achieved = figures["achieved"]
        verdict = "met" if achieved >= target else "MISSED"
        print(f"{clock:40s} {achieved:12.2f} {target:10.2f} {verdict}")
        if achieved < target:
            errors.append(f"clock {clock} reaches {achieved:.2f} MHz against {target:.2f}")

    hold = re.findall(r"^(?:Warning|ERROR): .*hold.*$", log, flags=re.MULTILINE | re.IGNORECASE)
    for line in hold:
        errors.append(f"hold: {line}")

    if arguments.crossings:
        bounds = crossing_bounds(arguments.crossings)
        for path in report.get("critical_paths", []):
            source, destination = domain(path["from"]), domain(path["to"])
            if source == destination:
                continue
            # Paths from or to a pin or an asynchronous reset are not crossings.
            if "<async>" in (source, destination):
                print(f"asynchronous path {source} -> {destination}, not a clock crossing")
                continue
            delay = sum(step["delay"] for step in path["path"])
            key = next((k for k in bounds if re.fullmatch(k[0].replace("*", r"\d"), source)
                        and re.fullmatch(k[1].replace("*", r"\d"), destination)), None)
            if key is None:
                errors.append(f"crossing {source} -> {destination} ({delay:.2f} ns) is not in the clock plan")
                continue
            verdict = "met" if delay <= bounds[key] else "MISSED"
            print(f"crossing {source:14s} -> {destination:14s} {delay:7.2f} ns, bound {bounds[key]:.2f} ns {verdict}")
            if delay > bounds[key]:
                errors.append(f"crossing {source} -> {destination} is {delay:.2f} ns against {bounds[key]:.2f}")

    for error in errors:
        print(f"timing_report: {error}")
    print(f"timing_report: {'PASS' if not errors else 'FAIL'} ({len(errors)} errors)")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()

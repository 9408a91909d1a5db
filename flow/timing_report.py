#!/usr/bin/env python3
"""Judge a nextpnr-ecp5 timing report: every clock meets its required frequency, and every
clock-domain crossing in the report is listed in the clock plan and within its routed-delay bound."""
import argparse
import json
import re
import sys

# The quarter-cycle copies clock I/O registers only, so nextpnr finds no path inside them and
# names them only in its log.
IO_ONLY = {"tx90", "sram_capture"}


def section(path, title):
    # Lines of one section of the clock plan, up to the next section
    lines = open(path).read().split("\n")
    start = next((i + 2 for i in range(len(lines) - 1)
                  if lines[i] == title and re.fullmatch(r"-+", lines[i + 1])), None)
    if start is None:
        sys.exit(f"timing_report: no section {title} in {path}")
    end = next((i - 1 for i in range(start, len(lines)) if re.fullmatch(r"-+", lines[i])), len(lines))
    return lines[start:end]


def clock_targets(path):
    # Rows of the domain table: ``domain`` or ``first`` to ``last``, then the frequency
    targets = {}
    for line in section(path, "Domains"):
        match = re.match(r"^``([a-z_]+)(\d*)``(?: to ``[a-z_]+(\d+)``)?\s+([\d.]+) MHz\s", line)
        if not match:
            continue
        base, first, last, mhz = match.groups()
        names = [f"{base}{n}" for n in range(int(first), int(last) + 1)] if last else [base + first]
        for name in names:
            targets[name] = float(mhz)
    if not targets:
        sys.exit(f"timing_report: no domain frequencies found in {path}")
    return targets


def crossing_bounds(path):
    # Rows of the crossing table: | source clock | destination clock | mechanism | bound ns |
    bounds = {}
    for line in section(path, "Clock-domain crossings"):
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


def logged_constraints(log):
    # Clock constraints as nextpnr logs them: derived at a PLL output, or set by a pre-pack script
    constraints = {}
    for mhz, net in re.findall(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", log):
        constraints[domain(net)] = float(mhz)
    for net, mhz in re.findall(r"constraining clock net '([^']+)' to ([\d.]+) MHz", log):
        constraints[domain(net)] = float(mhz)
    return constraints


def constrained_below(constraint, target):
    # nextpnr logs derived constraints to 0.1 MHz, and 133.33 MHz appears as 133.3.
    return round(constraint, 1) < round(target, 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True)
    targets = parser.add_mutually_exclusive_group(required=True)
    targets.add_argument("--plan", help="clock and reset plan: required frequency of each domain and the crossing bounds")
    targets.add_argument("--clock", action="append", metavar="NET=MHZ", help="out of context: the target of one clock")
    targets.add_argument("--target", type=float, help="out of context: one target in MHz for every clock")
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    log = open(arguments.log).read()
    errors = []
    if "Program finished normally" not in log:
        errors.append("nextpnr did not finish normally")
    if not report.get("fmax"):
        errors.append("the report has no clocks")

    # Required frequency of each domain
    required = None
    if arguments.plan:
        required = clock_targets(arguments.plan)
    elif arguments.clock:
        required = {}
        for item in arguments.clock:
            net, _, mhz = item.partition("=")
            required[domain(net)] = float(mhz)

    # A clock must reach its required frequency and also the constraint that nextpnr placed it against.
    print(f"{'domain':14s} {'clock':40s} {'achieved MHz':>12s} {'target MHz':>10s}")
    timed = set()
    for clock, figures in sorted(report.get("fmax", {}).items()):
        name = domain(clock)
        if required is not None and name not in required:
            errors.append(f"clock {clock} is not a domain of the required frequencies")
            continue
        timed.add(name)
        minimum = arguments.target if required is None else required[name]
        achieved, constraint = figures["achieved"], figures["constraint"]
        target = max(minimum, constraint)
        verdict = "met" if achieved >= target else "MISSED"
        print(f"{name:14s} {clock:40s} {achieved:12.2f} {target:10.2f} {verdict}")
        if achieved < target:
            errors.append(f"clock {clock} reaches {achieved:.2f} MHz against {target:.2f}")
        if constrained_below(constraint, minimum):
            errors.append(f"clock {clock} was constrained at {constraint:.2f} MHz, below its {minimum:.2f}")

    # Required clocks that the report does not time
    constraints = logged_constraints(log)
    for name, target in sorted((required or {}).items()):
        if name in timed:
            continue
        if name not in IO_ONLY or name not in constraints:
            errors.append(f"clock {name} ({target:.2f} MHz) is not timed in the report")
            continue
        print(f"{name:14s} {'(no path inside the clock)':40s} {'':12s} {target:10.2f} "
              f"constrained at {constraints[name]:.2f}")
        if constrained_below(constraints[name], target):
            errors.append(f"clock {name} was constrained at {constraints[name]:.2f} MHz, below its {target:.2f}")

    hold = re.findall(r"^(?:Warning|ERROR): .*hold.*$", log, flags=re.MULTILINE | re.IGNORECASE)
    for line in hold:
        errors.append(f"hold: {line}")

    if arguments.plan:
        bounds = crossing_bounds(arguments.plan)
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

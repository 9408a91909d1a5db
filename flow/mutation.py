#!/usr/bin/env python3
"""Planted-bug check. `draw` adds rows to the fault table, `run` plants each active row's fault in a
copy of the tree and fails unless one of the project's checks catches it."""
import argparse
import collections
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "flow/mutations.tsv"
FIELDS = ["id", "file", "operator", "occurrence", "anchor", "status", "note"]

# Fixed list of fault operators: name, pattern, replacement
OPERATORS = {
    "eq-to-ne": (r"==", "!="),
    "ne-to-eq": (r"!=", "=="),
    "and-to-or": (r"&&", "||"),
    "or-to-and": (r"\|\|", "&&"),
    "plus-to-minus": (r"(?<=\w|\)|\]) \+ (?=\w|\(|\d)", " - "),
    "minus-to-plus": (r"(?<=\w|\)|\]) - (?=\w|\(|\d)", " + "),
    "bit-one-to-zero": (r"1'b1", "1'b0"),
    "bit-zero-to-one": (r"1'b0", "1'b1"),
    "drop-not": (r"(?<![!=<>])!(?!=)", ""),
    "drop-invert": (r"~(?=[\w(])", ""),
    "ge-to-gt": (r">=", ">"),
    "increment-literal": (r"(?<![\w'.])(\d+)(?![\w'.])", None),
    "site-to-neighbour": (r'SITE "([A-Z]+)(\d+)"', None),
    "iotype-to-33": (r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33"),
    "frequency-halved": (r"(FREQUENCY PORT \"[^\"]+\" )([\d.]+)", None),
    "package-to-554": (r"CABGA756", "CABGA554"),
}

RTL_GLOBS = ("rtl/common", "rtl/shell", "rtl/core", "rtl/top")
FLOW_FILES = ("constraints/synproxy_pins.lpf", "flow/synth.tcl", "Makefile")

# Checks in the order they run on a mutant: name, command, whether a failure means "does not build"
CHECKS = [
    ("lint", ["make", "lint"], True),
    ("pins", ["make", "pins-test"], False),
    ("unit", ["make", "unit-test"], False),
    ("testbench", ["make", "testbench"], False),
    ("synth-pack", ["make", "synth", "pack"], False),
]


def apply(operator, line, occurrence):
    pattern, replacement = OPERATORS[operator]
    matches = list(re.finditer(pattern, line))
    if occurrence >= len(matches):
        return None
    match = matches[occurrence]
    if operator == "increment-literal":
        new = str(int(match.group(1)) + 1)
    elif operator == "site-to-neighbour":
        new = f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'
    elif operator == "frequency-halved":
        new = f"{match.group(1)}{float(match.group(2)) / 2:.1f}"
    else:
        new = replacement
    return line[:match.start()] + new + line[match.end():]


def candidate_lines(path, flow):
    result = []
    lines = [line.strip() for line in open(path)]
    occurrences = collections.Counter(lines)
    for text in lines:
        # The anchor must name one line of its file.
        if not text or text.startswith(("//", "#")) or occurrences[text] != 1:
            continue
        # A literal in a declaration only changes a width, which lint rejects as not building.
        if not flow and re.match(r"^(logic|wire|reg|input|output|inout|function|typedef|parameter|"
                                 r"localparam|import|module|genvar|int|bit|\w+_t\b)", text):
            continue
        for operator, (pattern, _) in OPERATORS.items():
            count = len(re.findall(pattern, text))
            for occurrence in range(count):
                result.append((path, operator, occurrence, text))
    return result


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as f:
        return list(csv.DictReader(f, delimiter="\t"))


def write_table(rows):
    with open(TABLE, "w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(arguments):
    rows = read_table()
    generator = random.Random(arguments.seed)
    rtl = sorted(os.path.join(d, f) for d in RTL_GLOBS for f in os.listdir(d) if f.endswith(".sv")
                 and f != "synproxy_pkg.sv")
    pools = [("rtl", [c for p in rtl for c in candidate_lines(p, False)
                      if not c[1].startswith(("site", "iotype", "frequency", "package"))], arguments.rtl),
             ("flow", [c for p in FLOW_FILES for c in candidate_lines(p, True)
                       if c[1].startswith(("site", "iotype", "frequency", "package"))], arguments.flow)]
    next_id = max((int(r["id"]) for r in rows), default=0) + 1
    for label, pool, count in pools:
        for path, operator, occurrence, text in generator.sample(pool, count):
            rows.append({"id": str(next_id), "file": path, "operator": operator, "occurrence": str(occurrence),
                         "anchor": text, "status": "active", "note": f"drawn with seed {arguments.seed}"})
            print(f"draw: row {next_id}: {path}: {operator} #{occurrence}: {text}")
            next_id += 1
    write_table(rows)


def plant(row, tree):
    path = os.path.join(tree, row["file"])
    lines = open(path).read().split("\n")
    matches = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(matches) != 1:
        return f"anchor found {len(matches)} times in {row['file']}; the row must follow its line"
    index = matches[0]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    mutated = apply(row["operator"], row["anchor"], int(row["occurrence"]))
    if mutated is None:
        return "operator no longer applies to the anchor"
    lines[index] = indent + mutated
    open(path, "w").write("\n".join(lines))
    return None


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True,
                           text=True, check=True).stdout.split()
    for name in files:
        if name.startswith("build") or not os.path.isfile(name):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)


def run_row(row, build):
    work = os.path.abspath(os.path.join(build, f"row{row['id']}"))
    tree = os.path.join(work, "tree")
    copy_tree(tree)
    problem = plant(row, tree)
    if problem:
        return row, "error", problem
    environment = dict(os.environ, BUILD=os.path.join(work, "build"))
    for name, command, build_failure in CHECKS:
        log = os.path.join(work, f"{name}.log")
        with open(log, "w") as f:
            result = subprocess.run(command, cwd=tree, env=environment, stdout=f, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            if build_failure and not row["file"].endswith((".lpf", ".tcl", "Makefile")):
                return row, "does not build", f"{name} failed; replace the row"
            return row, "caught", f"by {name}"
    return row, "missed", "every check passed"


def run(arguments):
    rows = [r for r in read_table() if r["status"] == "active"]
    if len(rows) < 3:
        print(f"mutation: only {len(rows)} active rows, at least three are needed")
        sys.exit(1)
    if not any(r["file"] in FLOW_FILES for r in rows):
        print("mutation: no active row in the constraints or flow settings")
        sys.exit(1)
    os.makedirs(arguments.build, exist_ok=True)
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for row, verdict, detail in pool.map(lambda r: run_row(r, arguments.build), rows):
            print(f"mutation: row {row['id']} {row['file']} {row['operator']}: {verdict} ({detail})")
            failures += verdict != "caught"
    print(f"mutation: {len(rows) - failures} of {len(rows)} planted faults caught")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", type=int, default=3)
    drawing.add_argument("--flow", type=int, default=1)
    running = commands.add_parser("run")
    running.add_argument("--build", default="build/mutation")
    running.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    {"draw": draw, "run": run}[arguments.command](arguments)


if __name__ == "__main__":
    main()

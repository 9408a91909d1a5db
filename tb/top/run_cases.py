#!/usr/bin/env python3
"""Runs the top-level cases, each in its own process, and prints one line a case and a summary."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time


def run_case(binary, name, log_dir, seed, timeout, plant, extra):
    log = os.path.join(log_dir, f"{name}.log")
    command = [binary, "--case", name, "--seed", str(seed)] + (["--plant"] if plant else []) + extra
    start = time.monotonic()
    with open(log, "w") as f:
        try:
            result = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    wall = time.monotonic() - start
    text = open(log).read()
    match = re.search(rf"^RESULT {re.escape(name)} (PASS|FAIL) simulated ([\d.]+) us", text, re.M)
    skipped = re.search(rf"^RESULT {re.escape(name)} SKIP (not run: .+)$", text, re.M)
    if skipped and code == 0:
        return name, "SKIP", skipped.group(1), wall, 0.0
    if code is None:
        verdict, reason = "FAIL", f"no result within {timeout} s"
    elif match is None:
        verdict, reason = "FAIL", f"ended with status {code} and no result line"
    elif match.group(1) == "PASS" and code == 0:
        verdict, reason = "PASS", ""
    else:
        failures = re.findall(r"^\[.*?\] FAIL (.*)$", text, re.M)
        verdict, reason = "FAIL", failures[0] if failures else f"status {code}"
    simulated = float(match.group(2)) if match else 0.0
    return name, verdict, reason, wall, simulated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--case", action="append")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--plant", action="store_true")
    parser.add_argument("--selftest", help="the harness's pin-model checks, run first and counted as a case")
    parser.add_argument("--traces", help="directory of protocol-model traces, each trace of level top a case")
    parser.add_argument("--run-skipped", action="store_true", help="run the cases that are marked as not run")
    parser.add_argument("--all-rules", action="store_true",
                        help="the flow model follows every rule of the specification, built or not")
    arguments = parser.parse_args()
    extra = (["--traces", arguments.traces] if arguments.traces else []) + \
            (["--run-skipped"] if arguments.run_skipped else []) + \
            (["--all-rules"] if arguments.all_rules else [])

    listing = subprocess.run([arguments.binary, "--list"] + extra, capture_output=True, text=True,
                             check=True).stdout
    names = [line.split("\t")[0] for line in listing.splitlines() if line.strip()]
    known_misses = {line.split("\t")[0]: line.split("\t")[2] for line in listing.splitlines()
                    if len(line.split("\t")) > 2 and line.split("\t")[2]}
    if arguments.case:
        unknown = [c for c in arguments.case if c not in names]
        if unknown:
            print(f"unknown case: {', '.join(unknown)}")
            sys.exit(2)
        names = arguments.case
    if not names:
        print("no cases")
        sys.exit(1)
    os.makedirs(arguments.log_dir, exist_ok=True)

    start = time.monotonic()
    results = []
    if arguments.selftest and not arguments.case:
        log = os.path.join(arguments.log_dir, "harness_selftest.log")
        with open(log, "w") as f:
            code = subprocess.run([arguments.selftest], stdout=f, stderr=subprocess.STDOUT).returncode
        verdict = "PASS" if code == 0 else "FAIL"
        results.append(("harness_selftest", verdict))
        print(f"{verdict} {'harness_selftest':32s}" + ("" if code == 0 else f"  see {log}"), flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_case, arguments.binary, n, arguments.log_dir, arguments.seed, arguments.timeout,
                               arguments.plant, extra) for n in names]
        for future in futures:
            name, verdict, reason, wall, simulated = future.result()
            if name in known_misses:
                # A listed miss that fails is reported with its reason; one that passes fails the
                # run until its mark is removed.
                if verdict == "FAIL":
                    verdict, reason = "MISS", f"known miss ({known_misses[name]}): {reason}"
                elif verdict == "PASS":
                    verdict, reason = "FAIL", "listed as a known miss but passed; remove the mark"
            results.append((name, verdict))
            if verdict == "SKIP":
                print(f"{verdict} {name:32s} {reason}", flush=True)
                continue
            print(f"{verdict} {name:32s} {simulated:9.1f} us simulated {wall:7.1f} s" +
                  (f"  {reason}" if reason else ""), flush=True)
    passed = sum(1 for _, v in results if v == "PASS")
    skipped = sum(1 for _, v in results if v == "SKIP")
    missed = sum(1 for _, v in results if v == "MISS")
    failed = len(results) - passed - skipped - missed
    print(f"{passed} passed, {failed} failed, {skipped} skipped, {missed} known misses "
          f"({time.monotonic() - start:.0f} s; logs in {arguments.log_dir})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

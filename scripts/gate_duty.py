#!/usr/bin/env python3
# ============================================================================
# gate_duty.py  Runs the workload with a counter in every clock gate and
#               judges each gate's duty against its bound
# ============================================================================
# A gate that opens in more cycles than its registers load changes no
# port output and no register value, so neither the testbench nor the
# comparisons with release 1.0 can see it. Its power can: this check
# holds the share of core cycles in which each gate is open on the
# workload to the bound that the gating plan allows it.
#
# The bounds file has one row per gate: a pattern of instance paths below
# the design's instance (fnmatch, with [[] for a literal bracket), how many
# gates it must match, and the largest and smallest duty in percent.
import argparse
import csv
import fnmatch
import re
import subprocess
import sys
import time
from pathlib import Path

GATE = re.compile(r"^GATE DUTY (\S+) open=(\d+)\s*$", re.M)
CORE = re.compile(r"^GATE DUTY CORE cycles=(\d+)\s*$", re.M)
PROBE_SUFFIX = ".u_gate_duty_probe"


def fail(message):
    print(f"gate duty: FAIL, {message}")
    sys.exit(1)


def read_bounds(path):
    rows = []
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read the bounds: {error}")
    for number, row in enumerate(csv.DictReader(lines), start=1):
        try:
            rows.append({"gate": row["gate"], "pattern": row["pattern"], "count": int(row["count"]),
                         "min": float(row["min_pct"]), "max": float(row["max_pct"])})
        except (KeyError, TypeError, ValueError):
            fail(f"row {number} of {path} is not gate,pattern,count,min_pct,max_pct: {row}")
    if not rows:
        fail(f"{path} holds no bound")
    return rows


def run_bench(bench, plusargs, log, timeout):
    command = [bench] + plusargs.split()
    start = time.time()
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"no simulation binary {bench}")
    except subprocess.TimeoutExpired:
        fail(f"time-out after {timeout} s")
    output = done.stdout + done.stderr
    Path(log).write_text(" ".join(command) + "\n" + output)
    if done.returncode != 0:
        fail(f"simulation exit {done.returncode}, see {log}")
    if "BENCH PASS" not in output:
        fail(f"the testbench did not print BENCH PASS, see {log}")
    return output, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--bounds", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    bounds = read_bounds(args.bounds)
    output, seconds = run_bench(args.bench, args.plusargs, args.log, args.timeout)

    cores = CORE.findall(output)
    if len(cores) != 1:
        fail(f"{len(cores)} core cycle counts in the log, not one")
    core_cycles = int(cores[0])
    if core_cycles == 0:
        fail("no core clock edge counted")

    gates = {}
    for path, count in GATE.findall(output):
        if not path.endswith(PROBE_SUFFIX):
            fail(f"unexpected probe path {path}")
        parts = path[:-len(PROBE_SUFFIX)].split(".", 2)
        if len(parts) < 3:
            fail(f"probe path {path} lies outside the design")
        gates[parts[2]] = int(count)
    unparsed = [line for line in output.splitlines()
                if line.startswith("GATE DUTY") and not GATE.match(line) and not CORE.match(line)]
    if unparsed:
        fail(f"unparsed line: {unparsed[0]}")
    if not gates:
        fail("no clock gate counted")

    failures = []
    matched = set()
    print(f"{'gate':<26} {'instances':>9} {'duty min':>9} {'duty max':>9} {'bound':>14}  result")
    for row in bounds:
        names = sorted(name for name in gates if fnmatch.fnmatchcase(name, row["pattern"]))
        twice = matched.intersection(names)
        if twice:
            failures.append(f"{row['gate']}: {sorted(twice)[0]} matches two rows")
        matched.update(names)
        duties = [100.0 * gates[name] / core_cycles for name in names]
        low = min(duties) if duties else float("nan")
        high = max(duties) if duties else float("nan")
        problems = []
        if len(names) != row["count"]:
            problems.append(f"{len(names)} gates, not {row['count']}")
        over = [(name, duty) for name, duty in zip(names, duties) if duty > row["max"]]
        under = [(name, duty) for name, duty in zip(names, duties) if duty < row["min"]]
        if over:
            problems.append(f"{over[0][0]} open in {over[0][1]:.2f} % of cycles, above {row['max']:g}")
        if under:
            problems.append(f"{under[0][0]} open in {under[0][1]:.2f} % of cycles, below {row['min']:g}")
        result = "pass" if not problems else "FAIL"
        print(f"{row['gate']:<26} {len(names):>9} {low:>9.2f} {high:>9.2f} {row['min']:>6g} to {row['max']:<5g}  {result}")
        failures.extend(f"{row['gate']}: {problem}" for problem in problems)
    left = sorted(set(gates) - matched)
    if left:
        failures.append(f"{len(left)} gates have no bound, such as {left[0]}")

    if failures:
        for failure in failures:
            print(f"  {failure}")
        fail(f"{len(failures)} of {len(bounds)} bounds broken or incomplete, {len(gates)} gates, "
             f"{core_cycles} core cycles")
    print(f"gate duty: PASS, {len(gates)} gates within their bounds over {core_cycles} core cycles "
          f"of {args.plusargs}, {seconds:.0f} s")


if __name__ == "__main__":
    main()

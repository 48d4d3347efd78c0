#!/usr/bin/env python3
# ============================================================================
# run_bench.py  Runs every bench run of a design in the simulator
# ============================================================================
import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"bench: FAIL, {message}")
    sys.exit(1)


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command that ends where the top goes")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models read ahead of the RTL")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of the design's own")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--only", nargs="*", default=[], help="run names to run, by default all")
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.design).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")
    bench = design.get("bench")
    if not bench or not bench.get("plusargs"):
        fail(f"{args.design} has no bench runs")
    rtl = args.rtl if args.rtl else design["files"]
    sources = args.models + rtl + bench["files"]
    missing = [name for name in sources if not Path(name).is_file()]
    if missing:
        fail(f"missing source {missing[0]}")
    limit = float(bench.get("seconds", 40))

    runs = [plusargs for plusargs in bench["plusargs"] if not args.only or run_name(plusargs) in args.only]
    if not runs:
        fail(f"no run of {args.design} is named {' or '.join(args.only)}")

    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    failures = []
    print(f"{'run':<28} {'seconds':>8}  result")
    for plusargs in runs:
        name = run_name(plusargs)
        command = (shlex.split(args.simulate) + [bench["top"]] + sources + plusargs.split()
                   + [f"+period_ns={args.period_ns:g}"])
        start = time.time()
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=10 * limit)
            output = done.stdout + done.stderr
            code = done.returncode
        except subprocess.TimeoutExpired:
            output = ""
            code = "time-out"
        seconds = time.time() - start
        log = logs / f"{name}.log"
        log.write_text(" ".join(command) + "\n" + output)
        lines = [line for line in output.splitlines() if line.strip()]
        problems = []
        if code != 0:
            problems.append(f"exit {code}")
        if not lines or lines[-1].strip() != "BENCH PASS":
            problems.append("last line is not BENCH PASS")
        if "BENCH FAIL" in output:
            problems.append("BENCH FAIL printed")
        if seconds > limit:
            problems.append(f"{seconds:.0f} s, above {limit:g}")
        print(f"{name:<28} {seconds:>8.1f}  {'pass' if not problems else 'FAIL, ' + ', '.join(problems)}")
        if problems:
            failures.append(f"{name}: {', '.join(problems)}, see {log}")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        fail(f"{len(failures)} of {len(runs)} runs")
    print(f"bench: PASS, {len(runs)} runs of {args.design}")


if __name__ == "__main__":
    main()

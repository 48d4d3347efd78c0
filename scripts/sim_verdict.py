#!/usr/bin/env python3
# ============================================================================
# sim_verdict.py  One simulation run and its verdict line
# ============================================================================
import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--pass-line", required=True, help="start of the line that a passing run prints")
    parser.add_argument("--tag", required=True, help="prefix of every line the testbench prints")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print(f"{args.name}: FAIL, no simulator command")
        sys.exit(1)
    for path in command[1:]:
        if path.endswith((".sv", ".v")) and not Path(path).exists():
            print(f"{args.name}: FAIL, missing file {path}")
            sys.exit(1)

    start = time.time()
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"{args.name}: FAIL, time-out after {args.timeout} s")
        sys.exit(1)
    except FileNotFoundError:
        print(f"{args.name}: FAIL, simulator not found: {command[0]}")
        sys.exit(1)
    seconds = time.time() - start
    output = run.stdout + run.stderr
    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    Path(args.log).write_text(shlex.join(command) + "\n" + output)

    tagged = [line for line in output.splitlines() if args.tag in line]
    passed = [line for line in tagged if line.startswith(args.pass_line)]
    errors = [line for line in tagged if line not in passed]
    for line in tagged:
        print(line)
    if run.returncode != 0 or errors or len(passed) != 1:
        reason = f"simulator exit {run.returncode}" if run.returncode else "no pass line"
        if errors:
            reason = f"{len(errors)} failed checks, first: {errors[0].strip()}"
        print(f"{args.name}: FAIL, {reason}, log in {args.log}")
        sys.exit(1)
    print(f"{args.name}: PASS, {passed[0][len(args.pass_line):].strip(' :')} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()

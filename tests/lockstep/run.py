#!/usr/bin/env python3
# ============================================================================
# run.py  Runs the lockstep simulations and judges their logs
# ============================================================================
import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SUMMARY = re.compile(r"^LOCKSTEP SUMMARY (.*)$", re.M)
MISMATCH = re.compile(r"^LOCKSTEP MISMATCH .*$", re.M)
ERROR = re.compile(r"^%Error.*$", re.M)

# What every random run must have exercised at least once
RANDOM_NEEDS = ["core_cycles", "bus_cycles", "ring_cycles", "ring_reads", "entry_reads", "entry_data", "swap_reads",
                "ring_writes", "ring_errors", "lane_disables", "lane_enables", "freq_writes", "shift_writes",
                "status_clears", "rx_samples", "above_contract", "fifo_flags", "queue_flags", "frame_starts",
                "bin_strobes", "core_resets", "ring_resets", "both_resets", "core_resets_in_transfer",
                "ring_resets_in_transfer"]
BENCH_NEEDS = ["core_cycles", "bus_cycles", "ring_cycles", "ring_reads"]
TOTALS = ["core_cycles", "bus_cycles", "ring_cycles", "edges", "ring_reads", "entry_reads", "swap_reads", "lane_disables",
          "lane_enables", "core_resets", "ring_resets", "both_resets"]


def run_one(run, logs, timeout):
    log = logs / f"{run['name']}.log"
    start = time.time()
    try:
        done = subprocess.run(run["command"], capture_output=True, text=True, timeout=timeout)
        output = done.stdout + done.stderr
        code = done.returncode
    except subprocess.TimeoutExpired as expired:
        partial = expired.stdout or ""
        output = partial.decode(errors="replace") if isinstance(partial, bytes) else partial
        output += f"\ntime-out after {timeout} s\n"
        code = None
    except FileNotFoundError:
        output = f"no simulation binary {run['command'][0]}\n"
        code = None
    log.write_text(" ".join(run["command"]) + "\n" + output)
    return judge(run, output, code, time.time() - start, log)


def judge(run, output, code, seconds, log):
    counts = {}
    summaries = SUMMARY.findall(output)
    if summaries:
        counts = {key: int(value) for key, value in re.findall(r"(\w+)=(\d+)", summaries[-1])}
    problems = []
    mismatch = MISMATCH.search(output)
    if mismatch:
        problems.append(mismatch.group(0))
    if code is None:
        problems.append(output.strip().splitlines()[-1])
    elif code != 0:
        problems.append(f"simulation exit {code}")
    errors = ERROR.findall(output)
    if errors and not mismatch:
        problems.append(errors[0])
    if not summaries:
        problems.append("no summary line")
    if run["kind"] == "bench" and "BENCH PASS" not in output and not mismatch:
        problems.append("the testbench did not print BENCH PASS")
    # A run cut short by a mismatch is judged by the mismatch alone
    needs = RANDOM_NEEDS + run["needs"] if run["kind"] == "random" else BENCH_NEEDS
    if summaries and not mismatch:
        zero = [key for key in needs if counts.get(key, 0) == 0]
        if zero:
            problems.append(f"nothing exercised for {', '.join(zero)}")
        if run["kind"] == "random":
            if counts.get("core_reset_min") != run["core_reset_min"] or counts.get("core_reset_max", 0) <= run["core_reset_min"]:
                problems.append(f"core resets of {counts.get('core_reset_min')} to {counts.get('core_reset_max')} "
                                f"cycles, not at and above {run['core_reset_min']}")
            if counts.get("ring_reset_min") != run["ring_reset_min"] or counts.get("ring_reset_max", 0) <= run["ring_reset_min"]:
                problems.append(f"ring resets of {counts.get('ring_reset_min')} to {counts.get('ring_reset_max')} "
                                f"cycles, not at and above {run['ring_reset_min']}")
    return {"run": run, "counts": counts, "problems": problems, "seconds": seconds, "log": log}


def describe(counts):
    return (f"cycles compared core {counts.get('core_cycles', 0)} bus {counts.get('bus_cycles', 0)} "
            f"ring {counts.get('ring_cycles', 0)}, {counts.get('ring_reads', 0)} ring reads "
            f"({counts.get('entry_reads', 0)} entries, {counts.get('swap_reads', 0)} across a frame start), "
            f"{counts.get('lane_disables', 0) + counts.get('lane_enables', 0)} lane toggles, resets "
            f"{counts.get('core_resets', 0)} core {counts.get('ring_resets', 0)} ring {counts.get('both_resets', 0)} both")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", required=True, help="testbench binary over the lockstep pair")
    parser.add_argument("--random", required=True, help="random stimulus binary")
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--time-us", type=float, required=True)
    parser.add_argument("--core-reset-min", type=int, required=True)
    parser.add_argument("--ring-reset-min", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--label", default="lockstep")
    parser.add_argument("--unmapped", nargs="*", default=[],
                        help="more unmapped addresses for the random runs to read and write")
    parser.add_argument("--needs", nargs="*", default=[],
                        help="more counts that every random run must have above zero")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design.get("bench") or {}
    period = next((clock["period_ns"] for clock in design.get("clocks", []) if clock.get("port") == "core_clk"), None)
    plusargs = bench.get("plusargs") or []
    if not plusargs or period is None:
        print(f"{args.label}: FAIL, design.json lists no bench runs or no core_clk period")
        sys.exit(1)

    runs = []
    for words in plusargs:
        name = "bench_" + re.sub(r"[^A-Za-z0-9]+", "_", words).strip("_")
        seed = re.search(r"\+seed=(\d+)", words)
        command = [args.bench, f"+verilator+seed+{seed.group(1) if seed else 1}", *words.split(),
                   f"+period_ns={period}"]
        runs.append({"name": name, "kind": "bench", "title": f"bench {words}", "command": command})
    for seed in args.seeds:
        runs.append({"name": f"random_seed{seed}", "kind": "random", "title": f"random seed {seed}",
                     "command": [args.random, "--seed", str(seed), "--time-us", str(args.time_us),
                                 "--core-reset-min", str(args.core_reset_min),
                                 "--ring-reset-min", str(args.ring_reset_min),
                                 *(["--unmapped", ",".join(args.unmapped)] if args.unmapped else [])],
                     "core_reset_min": args.core_reset_min, "ring_reset_min": args.ring_reset_min,
                     "needs": args.needs})

    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: run_one(run, logs, args.timeout), runs))

    totals = {key: 0 for key in TOTALS + args.needs}
    failed = 0
    for result in results:
        for key in totals:
            totals[key] += result["counts"].get(key, 0)
        title = result["run"]["title"]
        if result["problems"]:
            failed += 1
            print(f"{args.label} {title}: FAIL, {'; '.join(result['problems'])}, log in {result['log']}")
        else:
            print(f"{args.label} {title}: PASS, {describe(result['counts'])} ({result['seconds']:.0f} s)")
        for line in SUMMARY.finditer(Path(result["log"]).read_text()):
            print(f"  {line.group(0)}")

    seconds = time.time() - start
    passed = len(results) - failed
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"{args.label}: {verdict}, {len(results)} runs in {seconds:.0f} s, {describe(totals)}, "
          f"{totals['edges']} clock edges compared")
    if args.needs:
        print(f"{args.label}: {', '.join(f'{key} {totals[key]}' for key in args.needs)}")
    print(f"{args.label}: {passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()

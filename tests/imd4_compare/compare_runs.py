#!/usr/bin/env python3
# ============================================================================
# compare_runs.py  Runs and judges the derivative's comparison with release 1.5
# ============================================================================
import argparse
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "lockstep"))
from run import describe, run_one  # noqa: E402

LABEL = "compare-imd4"

# Counts that each lane 3 setting must show above zero, beside the released
# random runs' own. A run with lane 3 off must also show no write that
# turns it on, and a run with it on none that turns it off.
NEEDS = {
    "on": ["id_reads", "lane_en_reads", "status_reads", "revision_reads", "revision_writes", "masked_edges",
           "masked_differences", "lane3_on_writes", "lane3_samples"],
    "off": ["id_reads", "lane_en_reads", "status_reads", "revision_reads", "revision_writes", "masked_edges",
            "lane3_off_writes"],
    "toggle": ["id_reads", "lane_en_reads", "status_reads", "revision_reads", "revision_writes", "masked_edges",
               "masked_differences", "lane3_on_writes", "lane3_off_writes", "lane3_samples"],
}
NONE = {"on": ["lane3_off_writes"], "off": ["lane3_on_writes", "lane3_samples"], "toggle": []}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--random", required=True, help="random driver over the pair")
    parser.add_argument("--modes", nargs="+", choices=sorted(NEEDS), required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--time-us", type=float, required=True)
    parser.add_argument("--core-reset-min", type=int, required=True)
    parser.add_argument("--ring-reset-min", type=int, required=True)
    parser.add_argument("--unmapped", nargs="*", default=[])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()

    runs = []
    for mode in args.modes:
        for seed in args.seeds:
            command = [args.random, "--seed", str(seed), "--time-us", str(args.time_us),
                       "--core-reset-min", str(args.core_reset_min), "--ring-reset-min", str(args.ring_reset_min),
                       "--lane3", mode]
            if args.unmapped:
                command += ["--unmapped", ",".join(args.unmapped)]
            runs.append({"name": f"lane3_{mode}_seed{seed}", "kind": "random", "mode": mode,
                         "title": f"lane 3 {mode}, seed {seed}", "command": command,
                         "core_reset_min": args.core_reset_min, "ring_reset_min": args.ring_reset_min,
                         "needs": NEEDS[mode]})

    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: run_one(run, logs, args.timeout), runs))

    failed = 0
    for result in results:
        run = result["run"]
        counts = result["counts"]
        problems = list(result["problems"])
        if counts and not problems:
            problems += [f"{key} is {counts[key]}, not 0" for key in NONE[run["mode"]] if counts.get(key, 0)]
        if problems:
            failed += 1
            print(f"{LABEL} {run['title']}: FAIL, {'; '.join(problems)}, log in {result['log']}")
        else:
            masks = ", ".join(f"{key} {counts.get(key, 0)}" for key in ["saturate_flags"] + NEEDS["toggle"])
            print(f"{LABEL} {run['title']}: PASS, {describe(counts)}, {masks} ({result['seconds']:.0f} s)")

    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"{LABEL}: {verdict}, {len(results) - failed} of {len(results)} runs in {time.time() - start:.0f} s")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()

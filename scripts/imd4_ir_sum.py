#!/usr/bin/env python3
# ============================================================================
# imd4_ir_sum.py  Static drop of each lane with the top's
# ============================================================================
# Each level's sign-off run solves its own grid with ideal supplies at its
# supply pins, so the drops add: the top's drop where it feeds a lane, and
# the lane's own worst drop behind its pins. Both come from the runs'
# voltage files, and each level's worst is held to the figure of its own
# report, so that a file read wrongly cannot pass.
import argparse
import csv
import json
import re
import sys
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}
ITEM = re.compile(r"^(-?[\d.]+) % \(at most ([\d.]+)\), (-?[\d.]+) mV at ")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(text):
    print(f"ir sum: FAIL, {text}")
    sys.exit(1)


def read_report(run):
    """Supply voltage and the worst drop of each rail, from a run's report."""
    path = Path(run) / "report.json"
    if not path.exists():
        fail(f"missing sign-off report {path}")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["ir"]
        items = {item["name"]: item for item in check["items"]}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"unread ir check in {path}: {error}")
    if check.get("status") is None:
        fail(f"the ir check of {path} has no status")
    try:
        millivolts = float(report["figures"]["ir_drop_mv"])
        percent = float(report["figures"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"no drop figures in {path}: {error}")
    if percent <= 0:
        fail(f"no drop in {path} to take the supply voltage from")
    supply = millivolts / percent / 10.0
    worst = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            fail(f"{path} has no drop/{rail} item")
        match = ITEM.match(item.get("text", ""))
        if not match:
            fail(f"unparsed drop/{rail} item of {path}: {item.get('text', '')[:80]}")
        pct, limit, _ = (float(value) for value in match.groups())
        worst[rail] = (pct, limit, check["status"])
    return worst, supply


def read_voltages(run, rail):
    path = Path(run) / "ir" / f"{rail}.voltage.csv"
    if not path.exists():
        fail(f"missing voltage file {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path} has columns {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row[0].replace("\\", ""), float(row[5])))
            except (IndexError, ValueError):
                fail(f"unparsed line {number} of {path}")
    if not rows:
        fail(f"{path} holds no node")
    return rows


def drop_pct(rail, voltage, supply):
    return 100.0 * ((supply - voltage) if rail == "VDD" else voltage) / supply


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-run", required=True, help="sign-off run folder of the top")
    parser.add_argument("--lane-run", required=True, help="sign-off run folder of the lane")
    parser.add_argument("--lane-pattern", default=r"^g_lane\[(\d+)\]\.u_lane$")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--agree-pct", type=float, default=0.001,
                        help="largest difference between a level's worst here and in its report")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    top_worst, top_supply = read_report(args.top_run)
    lane_worst, lane_supply = read_report(args.lane_run)
    if abs(top_supply - lane_supply) > 0.001:
        fail(f"the runs solved different supplies, {top_supply} V at the top and {lane_supply} V in the lane")
    supply = top_supply
    pattern = re.compile(args.lane_pattern)

    failures = []
    table = {}
    checks = []
    for rail in RAILS:
        # The lane's own worst drop, held to its report
        lane_rows = read_voltages(args.lane_run, rail)
        lane_drop = max(drop_pct(rail, voltage, supply) for _, voltage in lane_rows)
        if abs(lane_drop - lane_worst[rail][0]) > args.agree_pct:
            fail(f"lane {rail}: worst of its voltage file {lane_drop:.4f}% against {lane_worst[rail][0]:.4f}% "
                 f"in its report")

        # The top's drop at each lane, and its own worst held to its report
        top_rows = read_voltages(args.top_run, rail)
        top_drop = max(drop_pct(rail, voltage, supply) for _, voltage in top_rows)
        if abs(top_drop - top_worst[rail][0]) > args.agree_pct:
            fail(f"top {rail}: worst of its voltage file {top_drop:.4f}% against {top_worst[rail][0]:.4f}% "
                 f"in its report")
        at_lanes = {}
        for instance, voltage in top_rows:
            match = pattern.match(instance)
            if match:
                lane = int(match.group(1))
                at_lanes[lane] = max(at_lanes.get(lane, 0.0), drop_pct(rail, voltage, supply))
        if sorted(at_lanes) != list(range(args.lanes)):
            fail(f"top {rail} voltage file has nodes of lanes {sorted(at_lanes)}, expected 0 to {args.lanes - 1}")
        checks.append(f"{rail}: lane worst {lane_drop:.4f}% and top worst {top_drop:.4f}% agree with their reports")
        for lane, drop in sorted(at_lanes.items()):
            total = drop + lane_drop
            table[(rail, lane)] = (drop, lane_drop, total)
            if total > args.limit_pct:
                failures.append(f"{rail} lane {lane}: {drop:.3f}% at its pins and {lane_drop:.3f}% inside, "
                                f"{total:.3f}% in all")

    lines = ["Static IR drop of each lane with the top's drop at its supply pins",
             f"top run:  {args.top_run}", f"lane run: {args.lane_run}",
             f"Supply {supply:.3f} V, drop in percent of it, each SRAM at its sign-off power.",
             f"Limit {args.limit_pct:.1f}% per rail in all. The levels' own limits, judged by their runs:",
             f"lane {lane_worst['VDD'][1]:.1f}% ({lane_worst['VDD'][2]}), top {top_worst['VDD'][1]:.1f}% "
             f"({top_worst['VDD'][2]}).", "",
             f"{'rail':<5} {'lane':>4} {'top_at_pins':>11} {'lane_inside':>11} {'total':>7}  result"]
    for (rail, lane), (drop, inside, total) in sorted(table.items()):
        lines.append(f"{rail:<5} {lane:>4} {drop:>11.3f} {inside:>11.3f} {total:>7.3f}  "
                     f"{'FAIL' if total > args.limit_pct else 'pass'}")
    lines += ["", "Top's own worst drop: " + ", ".join(f"{rail} {top_worst[rail][0]:.3f}%" for rail in RAILS)]
    lines += [""] + checks
    worst = max(table.values(), key=lambda entry: entry[2])
    if failures:
        verdict = f"ir sum: FAIL, {len(failures)} faults: " + "; ".join(failures[:4])
    else:
        verdict = (f"ir sum: PASS, at most {worst[2]:.3f}% in all ({worst[0]:.3f}% at the lane pins and "
                   f"{worst[1]:.3f}% inside) against {args.limit_pct:.1f}% on {args.lanes} lanes and both rails")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines + ["", verdict]) + "\n")
    print("\n".join(lines[7:]))
    print(verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# imd4_vt_mix.py  Threshold voltage mix of the whole four-lane block
# ============================================================================
# The top's own cells and every lane copy's cells, counted from the two
# final layouts. The lane's layout counts once for each of its instances
# in the top.
import argparse
import fnmatch
import sys
from pathlib import Path

from vt_mix import FLAVORS, MASTER, components


def fail(text):
    print(f"vt mix: FAIL, {text}")
    sys.exit(1)


def count(path, skipped, physical):
    counts = {}
    left_out = {"macros": 0, "physical": 0}
    for _, master in components(path):
        if master in skipped:
            left_out["macros"] += 1
            continue
        match = MASTER.match(master)
        if not match:
            fail(f"master {master} of {path} has no known threshold voltage")
        if any(fnmatch.fnmatch(master, pattern) for pattern in physical):
            left_out["physical"] += 1
            continue
        flavor = FLAVORS[match.group(1)]
        counts[flavor] = counts.get(flavor, 0) + 1
    return counts, left_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-master", default="imd4_lane")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--macros", nargs="+", default=["fakeram_256x64"])
    parser.add_argument("--physical", nargs="+", default=["TAPCELL*", "FILLER*", "DECAP*"])
    parser.add_argument("--flavor", default="SLVT")
    parser.add_argument("--limit-pct", type=float, default=25.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    placed = sum(1 for _, master in components(args.top_def) if master == args.lane_master)
    if placed != args.lanes:
        fail(f"{args.top_def} holds {placed} {args.lane_master} instances, expected {args.lanes}")
    top, top_left = count(args.top_def, set(args.macros) | {args.lane_master}, args.physical)
    lane, lane_left = count(args.lane_def, set(args.macros), args.physical)
    flavors = ("LVT", "RVT", "SLVT", "SRAM")
    whole = {flavor: top.get(flavor, 0) + args.lanes * lane.get(flavor, 0) for flavor in flavors}
    totals = {"top": sum(top.values()), "lane": sum(lane.values()), "whole": sum(whole.values())}
    if not totals["top"] or not totals["lane"]:
        fail("no standard cells in one of the layouts")

    def share(counts, total, flavor):
        return 100.0 * counts.get(flavor, 0) / total

    lines = ["Threshold voltage mix of the whole four-lane block",
             f"top:  {args.top_def}", f"lane: {args.lane_def}, counted {args.lanes} times",
             "Share of standard-cell instances. Macros and taps, fill and decap cells",
             f"({', '.join(args.physical)}) are left out.", "",
             f"{'flavor':<6} {'top':>8} {'lane':>8} {'whole':>8} {'top_pct':>8} {'lane_pct':>8} {'whole_pct':>9}"]
    for flavor in flavors:
        lines.append(f"{flavor:<6} {top.get(flavor, 0):>8} {lane.get(flavor, 0):>8} {whole[flavor]:>8} "
                     f"{share(top, totals['top'], flavor):>8.2f} {share(lane, totals['lane'], flavor):>8.2f} "
                     f"{share(whole, totals['whole'], flavor):>9.2f}")
    lines += [f"{'total':<6} {totals['top']:>8} {totals['lane']:>8} {totals['whole']:>8}",
              f"left out: top {top_left['macros']} macros and {top_left['physical']} physical cells, "
              f"lane {lane_left['macros']} macros and {lane_left['physical']} physical cells"]
    whole_share = share(whole, totals["whole"], args.flavor)
    good = whole_share <= args.limit_pct
    verdict = (f"vt mix: {'PASS' if good else 'FAIL'}, {args.flavor} {whole_share:.2f}% of {totals['whole']} "
               f"instances of the whole block (limit {args.limit_pct:.0f}%), top "
               f"{share(top, totals['top'], args.flavor):.2f}%, lane {share(lane, totals['lane'], args.flavor):.2f}%")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines + ["", verdict]) + "\n")
    print("\n".join(lines[6:]))
    print(verdict)
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()

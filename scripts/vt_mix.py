#!/usr/bin/env python3
# ============================================================================
# vt_mix.py  Threshold voltage mix of the final layout
# ============================================================================
import argparse
import fnmatch
import re
import sys
from pathlib import Path

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
MASTER = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")


def fail(text):
    print(f"vt mix: FAIL, {text}")
    sys.exit(1)


def components(path):
    if not Path(path).exists():
        fail(f"missing layout {path}")
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    found = []
    for entry in match.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        parsed = COMPONENT.match(entry)
        if not parsed:
            fail(f"unparsed component entry: {entry[:80]}")
        found.append((parsed.group(1), parsed.group(2)))
    if len(found) != declared:
        fail(f"{path} declares {declared} components and holds {len(found)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macros", nargs="+", default=["fakeram_256x64"])
    parser.add_argument("--physical", nargs="+", default=["TAPCELL*", "FILLER*", "DECAP*"])
    parser.add_argument("--flavor", default="SLVT")
    parser.add_argument("--limit-pct", type=float, default=25.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    counts = {}
    macros = 0
    physical = 0
    for _, master in components(args.def_file):
        if master in args.macros:
            macros += 1
            continue
        match = MASTER.match(master)
        if not match:
            fail(f"master {master} has no known threshold voltage")
        if any(fnmatch.fnmatch(master, pattern) for pattern in args.physical):
            physical += 1
            continue
        flavor = FLAVORS[match.group(1)]
        counts[flavor] = counts.get(flavor, 0) + 1
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells in {args.def_file}")
    share = 100.0 * counts.get(args.flavor, 0) / total

    lines = [f"Threshold voltage mix of {args.def_file}",
             "Share of standard-cell instances. Macros and taps, fill and decap cells",
             f"({', '.join(args.physical)}) are left out.", "",
             f"{'flavor':<6} {'cells':>8} {'share_pct':>10}"]
    for flavor in ("LVT", "RVT", "SLVT", "SRAM"):
        lines.append(f"{flavor:<6} {counts.get(flavor, 0):>8} {100.0 * counts.get(flavor, 0) / total:>10.2f}")
    lines += [f"{'total':<6} {total:>8}", f"left out: {macros} macros, {physical} physical cells"]
    good = share <= args.limit_pct
    verdict = (f"vt mix: {'PASS' if good else 'FAIL'}, {args.flavor} {share:.2f}% of {total} instances "
               f"(limit {args.limit_pct:.0f}%)")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines + ["", verdict]) + "\n")
    print("\n".join(lines[4:]))
    print(verdict)
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()

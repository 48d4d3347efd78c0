#!/usr/bin/env python3
# ============================================================================
# layout_figures.py  Starting utilization, clock skew and insertion delay
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

UTILIZATION = re.compile(r"^cells (\d+) flops (\d+) cell_area_um2 ([\d.]+) macros (\d+) "
                         r"macro_area_um2 ([\d.]+) core_area_um2 ([\d.]+)$")
CLOCK = re.compile(r"^clock (\S+) pins (\d+) min_ps (-?[\d.]+) max_ps (-?[\d.]+) "
                   r"mean_ps (-?[\d.]+) setup_skew_ps (-?[\d.]+|none) hold_skew_ps (-?[\d.]+|none)$")
EMPTY_CLOCK = re.compile(r"^clock (\S+) pins 0$")
TREE = re.compile(r"^tree (\S+) repeaters (\d+)$")
HELD = re.compile(r"^held (\S+) pins (\d+)$")


def fail(text):
    print(f"layout figures: FAIL, {text}")
    sys.exit(1)


def lines_of(path):
    if not Path(path).exists():
        fail(f"missing session output {path}")
    return [line for line in Path(path).read_text().splitlines() if line.strip()]


def read_utilization(path):
    found = None
    source = None
    for line in lines_of(path):
        if line.startswith("# def "):
            source = line[6:].strip()
            continue
        match = UTILIZATION.match(line)
        if not match:
            fail(f"unparsed line of {path}: {line[:80]}")
        found = match.groups()
    if found is None or source is None:
        fail(f"{path} holds no utilization line or no source")
    cells, flops, cell_area, macros, macro_area, core_area = found
    return source, int(cells), int(flops), float(cell_area), int(macros), float(macro_area), float(core_area)


def read_corner(path):
    clocks = {}
    trees = {}
    held = {}
    closing = None
    body = 0
    for line in lines_of(path):
        if line.startswith("# def ") or line.startswith("# sdc "):
            continue
        if line.startswith("# lines "):
            closing = int(line.split()[2])
            continue
        body += 1
        match = CLOCK.match(line)
        if match:
            name, pins, low, high, mean, setup, hold = match.groups()
            setup = setup if setup == "none" else f"{float(setup):.1f}"
            hold = hold if hold == "none" else f"{float(hold):.1f}"
            clocks[name] = (int(pins), float(low), float(high), float(mean), setup, hold)
            continue
        match = EMPTY_CLOCK.match(line)
        if match:
            clocks[match.group(1)] = None
            continue
        match = TREE.match(line)
        if match:
            trees[match.group(1)] = int(match.group(2))
            continue
        match = HELD.match(line)
        if match:
            held[match.group(1)] = int(match.group(2))
            continue
        fail(f"unparsed line of {path}: {line[:80]}")
    if closing is None or closing != body:
        fail(f"{path} lacks its closing line or is cut short")
    return clocks, trees, held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--utilization", required=True)
    parser.add_argument("--target-pct", type=float, default=50.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--clocks", nargs="+", required=True, help="clocks of the functional mode")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    notes = []
    source, cells, flops, cell_area, macros, macro_area, core_area = read_utilization(args.utilization)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if abs(utilization - args.target_pct) > args.tolerance_pct:
        failures.append(f"starting utilization {utilization:.2f}% is not within {args.tolerance_pct:.0f} "
                        f"point of {args.target_pct:.0f}%")
    lines = ["Layout figures", "",
             "== starting utilization ==",
             f"floorplan database after the scan swap: {source}",
             "standard cells and macros over the core area",
             f"{'cells':>8} {'flops':>6} {'cell_um2':>10} {'macros':>6} {'macro_um2':>10} {'core_um2':>10} {'util_pct':>8}",
             f"{cells:>8} {flops:>6} {cell_area:>10.1f} {macros:>6} {macro_area:>10.1f} {core_area:>10.1f} "
             f"{utilization:>8.2f}",
             "", "== clock skew and insertion delay ==",
             "Latency at a register clock pin is the midway between its early and late arrival",
             "of the rising edge, macros and clock gates left out, and spread is its",
             "maximum less its minimum. Setup and hold skew are the timer's report_clock_skew,",
             "which adds the clock uncertainty and counts gates and macros. Times in ps.",
             f"{'corner':<7} {'clock':<9} {'pins':>6} {'min':>8} {'max':>8} {'mean':>8} {'spread':>8} "
             f"{'setup_skew':>10} {'hold_skew':>10} {'repeaters':>9}"]
    for corner, path in args.corner:
        if not Path(path).exists():
            failures.append(f"{corner}: missing session output {path}")
            lines.append(f"{corner:<7} no session output")
            continue
        clocks, trees, held = read_corner(path)
        for name, count in sorted(held.items()):
            notes.append(f"{corner}: {count} register clock pins of {name} behind a gate held closed, left out")
        for name in args.clocks:
            figures = clocks.get(name)
            port_repeaters = trees.get(name)
            if figures is None:
                failures.append(f"{corner}: clock {name} has no register clock pins")
                lines.append(f"{corner:<7} {name:<9} {'none':>6}")
                continue
            pins, low, high, mean, setup, hold = figures
            if setup == "none" or hold == "none":
                failures.append(f"{corner}: no skew reported for {name}")
            if not port_repeaters:
                failures.append(f"{corner}: {name} has no clock tree (no buffer or inverter)")
            lines.append(f"{corner:<7} {name:<9} {pins:>6} {low:>8.1f} {high:>8.1f} {mean:>8.1f} {high - low:>8.1f} {setup:>10} "
                         f"{hold:>10} {port_repeaters if port_repeaters is not None else 'none':>9}")
    if notes:
        lines += ["", "Left out:"] + [f"  {note}" for note in notes]
    if failures:
        verdict = f"layout figures: FAIL, {len(failures)} faults: " + "; ".join(failures[:5])
    else:
        verdict = (f"layout figures: PASS, utilization {utilization:.2f}%, skew and insertion delay of "
                   f"{len(args.clocks)} clocks at {len(args.corner)} corners")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines + ["", verdict]) + "\n")
    print("\n".join(lines[5:7] + lines[13:]))
    print(verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

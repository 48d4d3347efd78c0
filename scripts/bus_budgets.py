#!/usr/bin/env python3
# ============================================================================
# bus_budgets.py  Transmit bus budgets table from port timing
# ============================================================================
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

CLOCK_LINE = re.compile(r"^clock (\S+) period_ps (-?[0-9.]+) mean_ps (-?[0-9.]+)$")
PORT_LINE = re.compile(r"^(in_max|in_min|out_max|out_min) (\S+) (\S+) (-?[0-9.]+) (\S+)$")
COUNT_LINE = re.compile(r"^# lines (\d+)$")


def fail(text):
    print(f"bus budgets: FAIL, {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_limits(path, clock, in_ports, out_ports):
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    timing = limits.get("timing", {})
    found = {}
    for entry in timing.get("clock", []):
        if clock in entry.get("name", []) and "func" in entry.get("modes", []):
            found["period"] = entry["period_ns"] * 1000.0
            found["hold_uncertainty"], found["setup_uncertainty"] = (value * 1000.0 for value in entry["uncertainty_ns"])
    for entry in timing.get("port", []):
        if "func" not in entry.get("modes", []):
            continue
        if entry.get("name") == [in_ports] and "input_ns" in entry:
            found["in_min"], found["in_max"] = (value * 1000.0 for value in entry["input_ns"])
        if entry.get("name") == [out_ports] and "output_ns" in entry:
            found["out_min"], found["out_max"] = (value * 1000.0 for value in entry["output_ns"])
    missing = [key for key in ("period", "setup_uncertainty", "in_max", "out_max") if key not in found]
    if missing:
        fail(f"{path} gives no {', '.join(missing)} for {clock}, {in_ports} and {out_ports}")
    return found


def read_run(path, clock, kinds):
    if not Path(path).is_file():
        fail(f"missing file {path}, the session did not finish")
    mean = period = None
    figures = {kind: {} for kind in kinds}
    count = None
    body = 0
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        found = COUNT_LINE.match(line)
        if found:
            count = int(found.group(1))
            continue
        if line.startswith("#"):
            continue
        body += 1
        found = CLOCK_LINE.match(line)
        if found:
            if found.group(1) != clock:
                fail(f"{path}: arrival of {found.group(1)}, expected {clock}")
            period, mean = float(found.group(2)), float(found.group(3))
            continue
        found = PORT_LINE.match(line)
        if not found:
            fail(f"{path}: unread line '{line}'")
        kind, port, port_clock, value, far_end = found.groups()
        if port_clock != clock:
            fail(f"{path}: {kind} of {port} is timed on {port_clock}, expected {clock}")
        if kind in figures:
            figures[kind][port] = (float(value), far_end)
    if count is None or count != body:
        fail(f"{path} is cut short: {body} lines against a count of {count}")
    if mean is None:
        fail(f"{path} has no clock arrival")
    return period, mean, figures


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
def worst(figures, pick):
    port = pick(figures, key=lambda name: figures[name][0])
    return port, figures[port][0], figures[port][1]


def main():
    parser = argparse.ArgumentParser(description="Transmit bus budgets left to the neighbours")
    parser.add_argument("--limits", required=True, help="the level's limits, with periods and port budgets")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--pins", type=int, required=True, help="ports on each side")
    parser.add_argument("--in-ports", required=True, help="name of the entry ports in the limits")
    parser.add_argument("--out-ports", required=True, help="name of the exit ports in the limits")
    parser.add_argument("--setup", required=True, help="port timing at the slow corner")
    parser.add_argument("--hold", required=True, help="port timing at the fast corner")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    limits = read_limits(args.limits, args.clock, args.in_ports, args.out_ports)
    slow_period, slow_mean, slow = read_run(args.setup, args.clock, ("in_max", "out_max"))
    fast_period, fast_mean, fast = read_run(args.hold, args.clock, ("in_min", "out_min"))
    for period in (slow_period, fast_period):
        if abs(period - limits["period"]) > 0.01:
            fail(f"the session's period of {args.clock} is {period} ps, the limits' {limits['period']} ps")
    for kind, figures in list(slow.items()) + list(fast.items()):
        pattern = args.in_ports if kind.startswith("in") else args.out_ports
        ports = [port for port in figures if fnmatch.fnmatchcase(port, pattern)]
        if len(ports) != args.pins or len(figures) != args.pins:
            fail(f"{kind}: {len(figures)} ports timed, {len(ports)} of them {pattern}, expected {args.pins}")

    period = limits["period"]
    setup_uncertainty = limits["setup_uncertainty"]
    hold_uncertainty = limits.get("hold_uncertainty", 0.0)

    # Inputs: the latest (earliest) arrival that meets setup (hold) already
    # has the uncertainty taken off by the timer. Outputs: the neighbour
    # captures one period after the mean arrival, less the uncertainty.
    rows = []
    port, edge, far_end = worst(slow["in_max"], min)
    left = edge - slow_mean
    rows.append(("west", "setup", "slow", limits["in_max"], port, far_end, edge, slow_mean, left,
                 left >= limits["in_max"], "in_max - mean"))
    port, edge, far_end = worst(fast["in_min"], max)
    left = fast_mean - edge
    rows.append(("west", "hold", "fast", limits["in_min"], port, far_end, edge, fast_mean, left,
                 left >= -limits["in_min"], "mean - in_min"))
    port, edge, far_end = worst(slow["out_max"], max)
    left = period - setup_uncertainty - (edge - slow_mean)
    rows.append(("east", "setup", "slow", limits["out_max"], port, far_end, edge, slow_mean, left,
                 left >= limits["out_max"], "T - U_setup - (out_max - mean)"))
    port, edge, far_end = worst(fast["out_min"], min)
    left = edge - fast_mean - hold_uncertainty
    rows.append(("east", "hold", "fast", limits["out_min"], port, far_end, edge, fast_mean, left,
                 left >= -limits["out_min"], "out_min - mean - U_hold"))

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    header = ("side", "check", "corner", "budget_ps", "edge_ps", "mean_ps", "left_ps", "result", "formula", "worst port", "far end")
    table = [header] + [
        (side, check, corner, f"{budget:.1f}", f"{edge:.1f}", f"{mean:.1f}", f"{left:.1f}",
         "pass" if met else "FAIL", formula, port, far_end)
        for side, check, corner, budget, port, far_end, edge, mean, left, met, formula in rows
    ]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = [
        f"# {args.clock}: period {period:.2f} ps, uncertainty {setup_uncertainty:.1f} ps setup and "
        f"{hold_uncertainty:.1f} ps hold, {args.pins} ports a side",
        f"# mean arrival at the stages {slow_mean:.1f} ps slow, {fast_mean:.1f} ps fast",
        "# edge_ps counts from the clock edge at the clock port, left_ps from the mean arrival",
        f"# east hold without the hold uncertainty taken off: {rows[3][8] + hold_uncertainty:.1f} ps",
        "",
    ]
    lines += ["  ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in table]
    failed = [f"{row[0]} {row[1]}" for row in rows if not row[9]]
    figures = ", ".join(f"{row[0]} {row[1]} {row[8]:.1f} ps" for row in rows)
    verdict = f"bus budgets: {'FAIL, ' + ' and '.join(failed) + ' under budget' if failed else 'PASS'}, {figures}"
    lines += ["", verdict]

    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.with_suffix(".tmp").write_text("\n".join(lines) + "\n")
    report.with_suffix(".tmp").replace(report)
    print("\n".join(lines[5:]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

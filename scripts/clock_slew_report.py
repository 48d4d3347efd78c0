#!/usr/bin/env python3
# ============================================================================
# clock_slew_report.py  Clock transition limit over every corner and mode
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+) (port|buffer|inverter|gate|latch|register|macro|logic) (\S+) (\S+) "
                 r"(-?\d+\.\d+) (-?\d+\.\d+)$")
KNOWN_COMMENTS = re.compile(r"^# (def|sdc|pin kind) ")
SHOWN = 10
LISTED_MAX = 300


def fail(text):
    print(f"clock slew: FAIL, {text}")
    sys.exit(1)


def read_run(path, clocks):
    if not Path(path).exists():
        fail(f"missing session output {path}")
    rows = []
    repeaters = None
    unannotated = None
    count = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("# repeaters "):
            repeaters = int(line.split()[2])
        elif line.startswith("# unannotated "):
            unannotated = line.split(maxsplit=3)[2:]
        elif line.startswith("# pins "):
            count = int(line.split()[2])
        elif KNOWN_COMMENTS.match(line):
            continue
        else:
            match = ROW.match(line)
            if not match:
                fail(f"unparsed line {number} of {path}: {line[:80]}")
            pin, kind, net, port, rise, fall = match.groups()
            rows.append((pin, kind, net, port, float(rise), float(fall)))
    if count is None or repeaters is None or unannotated is None:
        fail(f"{path} lacks its closing lines")
    if count != len(rows):
        fail(f"{path} lists {len(rows)} pins, its closing line says {count}")
    faults = []
    if int(unannotated[0]) > 0:
        faults.append(f"{unannotated[0]} clock nets without parasitics ({unannotated[1] if len(unannotated) > 1 else ''})")
    for clock in clocks:
        tree = [row for row in rows if row[3] == clock]
        if not tree:
            faults.append(f"no clock network from {clock}")
        elif not any(row[1] in ("buffer", "inverter") for row in tree):
            faults.append(f"{clock} has no clock tree (no buffer or inverter)")
    unmeasured = [row[0] for row in rows if row[1] != "port" and max(row[4], row[5]) <= 0.0]
    if unmeasured:
        faults.append(f"{len(unmeasured)} pins without a slew, such as {unmeasured[0]}")
    return rows, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "FILE"))
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--limit-ps", type=float, default=50.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    summary = [f"{'mode':<6} {'corner':<8} {'pins':>6} {'worst_ps':>9} {'over':>6}  worst pin"]
    sections = []
    failures = []
    for mode, corner, path in args.run:
        rows, faults = read_run(path, args.clocks)
        failures += [f"{mode}/{corner}: {fault}" for fault in faults]
        ranked = sorted(rows, key=lambda row: -max(row[4], row[5]))
        over = [row for row in ranked if max(row[4], row[5]) > args.limit_ps]
        if over:
            failures.append(f"{mode}/{corner}: {len(over)} pins over {args.limit_ps:.0f} ps")
        worst = ranked[0] if ranked else ("-", "-", "-", "-", 0.0, 0.0)
        summary.append(f"{mode:<6} {corner:<8} {len(rows):>6} {max(worst[4], worst[5]):>9.1f} "
                       f"{len(over):>6}  {worst[0]}")
        sections += ["", f"== {mode} {corner} ==", f"session output: {path}"]
        for fault in faults:
            sections.append(f"fault: {fault}")
        by_kind = {}
        for row in rows:
            by_kind.setdefault(row[1], []).append(max(row[4], row[5]))
        sections.append(f"{'kind':<10} {'pins':>6} {'worst_ps':>9}")
        for kind in sorted(by_kind):
            sections.append(f"{kind:<10} {len(by_kind[kind]):>6} {max(by_kind[kind]):>9.1f}")
        listed = over if len(over) > SHOWN else ranked[:SHOWN]
        title = "pins over the limit" if len(over) > SHOWN else "worst pins"
        sections.append(f"{title}:")
        sections.append(f"  {'rise_ps':>8} {'fall_ps':>8}  {'kind':<9} {'clock':<9} pin")
        for pin, kind, net, port, rise, fall in listed[:LISTED_MAX]:
            sections.append(f"  {rise:>8.1f} {fall:>8.1f}  {kind:<9} {port:<9} {pin}")
        if len(listed) > LISTED_MAX:
            sections.append(f"  and {len(listed) - LISTED_MAX} more")

    if failures:
        verdict = f"clock slew: FAIL, {len(failures)} faults: " + "; ".join(failures[:6])
    else:
        verdict = (f"clock slew: PASS, every clock tree pin at or under {args.limit_ps:.0f} ps "
                   f"in {len(args.run)} corner and mode sessions")
    header = ["Clock transition at every clock tree pin",
              f"Limit {args.limit_ps:.0f} ps, worst of rise and fall, final layout with extracted parasitics.",
              "Pins are traced from each clock port through buffers, inverters and clock gates",
              "and include every driver and load on those nets.", "", "== summary =="]
    text = header + summary + sections + ["", verdict]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(text) + "\n")
    print("\n".join(summary))
    print(verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

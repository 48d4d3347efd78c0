#!/usr/bin/env python3
# ============================================================================
# stage_report.py  Figures of one layout stage from its log
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

# Lines that carry a stage's figures, as the stage scripts print them
PATTERNS = [
    ("setup", re.compile(r"^worst slack max (\S+)")),
    ("setup_tns", re.compile(r"^tns max (\S+)")),
    ("hold", re.compile(r"^worst slack min (\S+)")),
    ("hold_tns", re.compile(r"^tns min (\S+)")),
    ("area", re.compile(r"^Design area (\S+) um\^2 (\S+) utilization")),
    ("figure", re.compile(r"^figure (\S+) (.+)$")),
    ("overflow", re.compile(r"GRT-9038\] Overflow: (\d+) tracks")),
    ("adjusted", re.compile(r"GRT-9010\] (.*)")),
    ("violations", re.compile(r"Number of violations = (\d+)")),
    ("eco", re.compile(r"^(eco[ :].*)$")),
]
SETUP_FLOOR_PS = -20.0


def read_clocks(lines):
    # Blocks of report_clock_skew and report_clock_latency, per clock
    clocks = {}
    clock = None
    for line in lines:
        match = re.match(r"^Clock (\S+)$", line)
        if match:
            clock = match.group(1)
            clocks.setdefault(clock, {})
            continue
        if clock is None:
            continue
        match = re.match(r"^\s*(-?[\d.]+) (setup|hold) skew$", line)
        if match:
            clocks[clock][f"{match.group(2)} skew"] = match.group(1)
            continue
        match = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", line)
        if match and "latency" not in clocks[clock]:
            clocks[clock]["latency"] = f"{match.group(1)} to {match.group(2)}"
    return clocks


def read_figures(log):
    found = {}
    lines = Path(log).read_text(errors="replace").splitlines()
    found["clocks"] = read_clocks(lines)
    for line in lines:
        for name, pattern in PATTERNS:
            match = pattern.search(line)
            if not match:
                continue
            if name == "figure":
                found.setdefault("figures", []).append(f"{match.group(1)} {match.group(2)}")
            elif name == "eco":
                found.setdefault("eco", []).append(match.group(1))
            else:
                found[name] = match.groups()
    return found


def runtime(runtimes, stage):
    seconds = None
    if Path(runtimes).exists():
        for line in Path(runtimes).read_text().splitlines():
            words = line.split()
            if words and words[0] == stage:
                seconds = words[1]
    return seconds


def write_report(args):
    found = read_figures(args.log)
    if "hold" in args.stage or "eco" in args.stage:
        corner = "FF and SS in both modes"
    else:
        corner = "FF" if "fast" in args.stage else "SS"
    lines = [f"stage {args.stage}, timed at {corner}"]
    if "setup" in found:
        lines.append(f"setup WNS           {found['setup'][0]} ps")
    if "setup_tns" in found:
        lines.append(f"setup TNS           {found['setup_tns'][0]} ps")
    if "hold" in found:
        lines.append(f"hold WNS            {found['hold'][0]} ps")
    if "hold_tns" in found:
        lines.append(f"hold TNS            {found['hold_tns'][0]} ps")
    if "area" in found:
        lines.append(f"cell area           {found['area'][0]} um2 ({found['area'][1]} of the core)")
    if "overflow" in found:
        lines.append(f"overflow            {found['overflow'][0]} tracks")
    if "adjusted" in found:
        lines.append(f"capacity            {found['adjusted'][0]}")
    if "violations" in found:
        lines.append(f"router violations   {found['violations'][0]}")
    for clock, values in sorted(found["clocks"].items()):
        parts = [f"{key} {value} ps" for key, value in sorted(values.items())]
        if parts:
            lines.append(f"clock {clock:13s} " + ", ".join(parts))
    for line in found.get("eco", []):
        lines.append(line)
    for figure in found.get("figures", []):
        lines.append(f"{figure}")
    seconds = runtime(args.runtimes, args.stage)
    if seconds is not None:
        lines.append(f"runtime             {seconds} s")
    if len(lines) == 1:
        lines.append("no timing figures at this stage")
    Path(args.out).write_text("\n".join(lines) + "\n")


def judge_groute(report):
    text = Path(report).read_text()
    overflow = re.search(r"^overflow\s+(\d+)", text, re.M)
    capacity = re.search(r"^capacity\s+(.*)$", text, re.M)
    setup = re.search(r"^setup WNS\s+(\S+)", text, re.M)
    if setup is None:
        sys.exit(f"groute judge: no setup figure in {report}")
    if overflow and int(overflow.group(1)) > 0:
        if capacity is None or "all have free tracks" not in capacity.group(1):
            sys.exit(f"groute judge: {overflow.group(1)} tracks of overflow, detailed routing not started")
        print(f"groute judge: {overflow.group(1)} edges over the derated capacity, all with free tracks")
    if float(setup.group(1)) < SETUP_FLOOR_PS:
        sys.exit(f"groute judge: setup {setup.group(1)} ps at global route, detailed routing not started")
    print(f"groute judge: setup {setup.group(1)} ps, detailed routing may start")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage")
    parser.add_argument("--log")
    parser.add_argument("--runtimes")
    parser.add_argument("--out")
    parser.add_argument("--judge-groute")
    args = parser.parse_args()
    if args.judge_groute:
        judge_groute(args.judge_groute)
        return
    write_report(args)


if __name__ == "__main__":
    main()

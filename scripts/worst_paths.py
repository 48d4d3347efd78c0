#!/usr/bin/env python3
# ============================================================================
# worst_paths.py  Worst paths by unit with their delay split
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
GROUP = re.compile(r"^Path Group: (\S+)")
ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
REQUIRED_ROWS = {
    "library setup time": "check",
    "library hold time": "check",
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "crpr",
}

UNITS = [
    (r"^g_lane\[(\d+)\]\.u_lane\.u_(det|det_ram\d|mac_ram)\b", "lane {0} {1}"),
    (r"^g_lane\[(\d+)\]\.u_lane\.u_(\w+)", "lane {0} {1}"),
    (r"^g_lane\[(\d+)\]", "lane {0}"),
    (r"^u_(\w+)", "{0}"),
]


def unit_of(name):
    if "/" in name:
        name = name.split("/")[0]
    for pattern, text in UNITS:
        match = re.match(pattern, name)
        if match:
            return text.format(*match.groups())
    if re.match(r"^[a-z_]+(\[\d+\])?$", name):
        return "port"
    return "top logic"


def read_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = PATH_START.search(block)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            continue
        path = {"start": start.group(1), "end": end.group(1), "group": group.group(1) if group else "",
                "slack": float(slack.group(1)), "cell": 0.0, "net": 0.0, "cells": 0}
        lines = block.splitlines()
        arrival = [i for i, line in enumerate(lines) if "data arrival time" in line]
        if not arrival:
            sys.exit(f"worst_paths.py: no data arrival for {path['end']}")
        data_end = arrival[0]
        start_clock = None
        data_rows = []
        for line in lines[:data_end]:
            row = ROW.match(line)
            if row:
                data_rows.append((float(row.group(1)), float(row.group(2)), row.group(4)))
        # The data path starts at the startpoint's clock pin, or at the port
        begin = 0
        for index, (_, _, pin) in enumerate(data_rows):
            if pin.split("/")[0] == path["start"] or pin == path["start"]:
                begin = index
                start_clock = data_rows[index][1] - data_rows[index][0]
                break
        path["launch_ps"] = data_rows[begin][1] if data_rows else 0.0
        for delay, _, pin in data_rows[begin + 1:]:
            if re.search(r"/(Y|Q|QN|CON|SN|GCLK|rd_out\[\d+\])$", pin):
                path["cell"] += delay
                path["cells"] += 1
            else:
                path["net"] += delay
        capture = [ROW.match(line) for line in lines[data_end:]]
        capture = [(float(row.group(1)), float(row.group(2)), row.group(4)) for row in capture if row]
        path["capture_ps"] = capture[-1][1] if capture else 0.0
        for line in lines[data_end:]:
            for label, key in REQUIRED_ROWS.items():
                match = re.match(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+" + label, line)
                if match:
                    path[key] = float(match.group(1))
        paths.append(path)
    return paths


PERIODS_PS = {"core_clk": 909.0, "bus_clk": 1017.25, "ring_clk": 10000.0}


def limiter(path, kind):
    skew = path["capture_ps"] - path["launch_ps"]
    if kind == "max":
        if path["group"] not in PERIODS_PS:
            sys.exit(f"worst_paths.py: no period for group {path['group']}")
        skew -= PERIODS_PS[path["group"]]
    parts = {"logic": path["cell"], "wire": path["net"]}
    if kind == "max":
        main = max(parts, key=parts.get)
        return (f"{main} ({path['cell']:.0f} ps in {path['cells']} cells, wire {path['net']:.0f} ps), "
                f"clock {skew:+.0f} ps (skew and derate)")
    return f"data {path['cell'] + path['net']:.0f} ps against clock {skew:+.0f} ps (skew and derate)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, type=Path)
    parser.add_argument("--kind", choices=["max", "min"], required=True)
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    if not args.paths.exists():
        sys.exit(f"worst_paths.py: missing {args.paths}")
    paths = read_paths(args.paths.read_text())
    if not paths:
        sys.exit(f"worst_paths.py: no path read from {args.paths}")
    paths.sort(key=lambda path: path["slack"])
    print(f"{'slack':>7}  {'group':9}  {'start unit':18}  {'end unit':18}  limited by")
    for path in paths[:args.count]:
        print(f"{path['slack']:7.1f}  {path['group']:9}  {unit_of(path['start']):18}  "
              f"{unit_of(path['end']):18}  {limiter(path, args.kind)}")


if __name__ == "__main__":
    main()

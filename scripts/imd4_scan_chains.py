#!/usr/bin/env python3
# ============================================================================
# imd4_scan_chains.py  Top chains with the lane chains spliced in
# ============================================================================
# The top's chain list names each lane that a chain passes by one line:
#   chain position LANE MASTER CLOCK scan_in[J] scan_out[J]
# That line is replaced here by the lane's chain J without its tail cell,
# with the lane's instance path in front of each name, so that the list
# counts every flop and latch between a scan input and its output gate.
import argparse
import re
import sys
from pathlib import Path

LANE_PORTS = re.compile(r"^scan_in\[(\d+)\]$"), re.compile(r"^scan_out\[(\d+)\]$")


def fail(text):
    print(f"scan chains: FAIL, {text}")
    sys.exit(1)


def read(path, fields):
    if not Path(path).exists():
        fail(f"missing chain list {path}")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split()
        if len(parts) not in fields or not parts[0].isdigit() or not parts[1].isdigit():
            fail(f"unparsed line {number} of {path}: {line}")
        entries = chains.setdefault(int(parts[0]), [])
        if int(parts[1]) != len(entries):
            fail(f"chain {parts[0]} position {parts[1]} out of order at line {number} of {path}")
        entries.append(parts[2:])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="chain list of the top")
    parser.add_argument("--lane", required=True, help="chain list of the lane")
    parser.add_argument("--lane-master", default="imd4_lane")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--lane-chains", type=int, default=2)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    top = read(args.top, (5, 7))
    lane = read(args.lane, (5,))
    if sorted(top) != list(range(args.chains)):
        fail(f"{args.top} has chains {sorted(top)}, expected 0 to {args.chains - 1}")
    if sorted(lane) != list(range(args.lane_chains)):
        fail(f"{args.lane} has chains {sorted(lane)}, expected 0 to {args.lane_chains - 1}")
    for chain, entries in lane.items():
        if entries[-1][2] != "-" or any(entry[2] == "-" for entry in entries[:-1]):
            fail(f"lane chain {chain} does not end on exactly one tail cell")

    lines = ["# chain position instance master clock"]
    passes = set()
    for chain in range(args.chains):
        merged = []
        crossings = 0
        for entry in top[chain]:
            if len(entry) == 3:
                merged.append(entry)
                continue
            instance, master, _, into, out = entry
            ins, outs = LANE_PORTS[0].match(into), LANE_PORTS[1].match(out)
            if master != args.lane_master or not ins or not outs or ins.group(1) != outs.group(1):
                fail(f"chain {chain}: lane line {' '.join(entry)} is not {args.lane_master} scan_in[J] scan_out[J]")
            part = int(ins.group(1))
            if part not in lane:
                fail(f"chain {chain} passes lane chain {part}, which the lane does not have")
            if (instance, part) in passes:
                fail(f"lane chain {part} of {instance} is passed twice")
            passes.add((instance, part))
            crossings += 1
            merged += [[f"{instance}/{name}", cell, clock] for name, cell, clock in lane[part][:-1]]
        if crossings != 1:
            fail(f"chain {chain} passes {crossings} lane chains, not one")
        lines += [f"{chain} {position} {' '.join(entry)}" for position, entry in enumerate(merged)]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"scan chains: {args.chains} chains through {len(passes)} lane chains written to {args.output}")


if __name__ == "__main__":
    main()

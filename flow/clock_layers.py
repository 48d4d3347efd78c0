#!/usr/bin/env python3
# ============================================================================
# clock_layers.py  Clock wire by layer for every clock net
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TRUNK_LAYERS = {"M6", "M7"}
ACCESS_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
# A piece of wire below M6 counts as pin access when both its ends lie
# this close to the outline of a cell that the net enters, or to its port.
ACCESS_REACH_UM = 1.5
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", Path(lef).read_text(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def sections(text, name):
    start = text.index(f"\n{name} ")
    stop = text.index(f"\nEND {name}", start)
    return text[start:stop]


def statements(section):
    buffer = []
    for line in section.splitlines()[1:]:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def wire_pieces(statement):
    # Each ROUTED or NEW part names a layer and a path of points
    for part in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in POINT.findall(part):
            last = points[-1] if points else (0.0, 0.0)
            px = last[0] if x == "*" else float(x)
            py = last[1] if y == "*" else float(y)
            points.append((px, py))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            yield layer, (x0, y0), (x1, y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = read_sizes(args.lef)

    # Cell outlines, for pin access
    outlines = {}
    masters = {}
    for statement in statements(sections(text, "COMPONENTS")):
        match = COMPONENT.match(statement)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = float(x) / units, float(y) / units
        outlines[name] = (x0, y0, x0 + width, y0 + height)
        masters[name] = master

    # Block pins, whose own layer the wire leaves them on
    ports = {}
    for statement in statements(sections(text, "PINS")):
        match = re.search(r"^-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match:
            x, y = float(match.group(2)) / units, float(match.group(3)) / units
            ports[match.group(1)] = (x, y, x, y)

    rows = []
    trunks = 0
    off_layer = []
    for statement in statements(sections(text, "NETS")):
        if "+ USE CLOCK" not in statement:
            continue
        name = statement.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        # A leaf net enters a register, latch or SRAM clock pin
        leaf = False
        cells = []
        places = []
        for instance, pin in pins:
            if instance == "PIN":
                if pin in ports:
                    places.append(ports[pin])
                continue
            master = masters.get(instance, "")
            cells.append(instance)
            if instance in outlines:
                places.append(outlines[instance])
            if master.startswith("fakeram") or (pin == "CLK" and not master.startswith("ICG")):
                leaf = True
        kind = "leaf" if leaf else "trunk"
        lengths = defaultdict(float)
        access = 0.0
        for layer, start, stop in wire_pieces(statement):
            length = (abs(stop[0] - start[0]) + abs(stop[1] - start[1])) / units
            if kind == "trunk" and layer in ACCESS_LAYERS:
                ends_near = True
                for px, py in (start, stop):
                    px, py = px / units, py / units
                    if not any(x0 - ACCESS_REACH_UM <= px <= x1 + ACCESS_REACH_UM
                               and y0 - ACCESS_REACH_UM <= py <= y1 + ACCESS_REACH_UM
                               for x0, y0, x1, y1 in places):
                        ends_near = False
                if ends_near:
                    access += length
                    continue
            lengths[layer] += length
        if kind == "trunk":
            trunks += 1
            stray = {layer: value for layer, value in lengths.items() if layer not in TRUNK_LAYERS and value > 0}
            if stray:
                off_layer.append((name, stray))
        per_layer = ", ".join(f"{layer} {lengths[layer]:.1f}" for layer in sorted(lengths))
        rows.append(f"{name:48s} {kind:5s} {per_layer}" + (f"; access {access:.1f}" if kind == "trunk" else ""))

    if trunks == 0:
        sys.exit(f"clock_layers.py: no clock trunk net in {args.def_file}")
    lines = ["Clock wire by layer, in um, for every clock net of the routed block.",
             "Trunk nets drive no register or SRAM clock pin; access is wire below M6 next to a pin.",
             ""]
    lines += rows
    lines += ["", f"trunk nets                     {trunks}",
              f"trunk nets with wire off M6/M7 {len(off_layer)}"]
    for name, stray in off_layer:
        lines.append(f"  {name}: " + ", ".join(f"{layer} {value:.1f}" for layer, value in sorted(stray.items())))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"clock layers: {trunks} trunk nets, {len(off_layer)} with wire off M6 and M7")
    return 1 if off_layer else 0


if __name__ == "__main__":
    sys.exit(main())

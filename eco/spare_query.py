#!/usr/bin/env python3
# ============================================================================
# spare_query.py  Places of cells and nets, and the nearest free spares
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
SPARE = re.compile(r"^spare_r(\d+)_c(\d+)_([a-z0-9]+)_(\d+)$")


def fail(text):
    print(f"spare query: FAIL, {text}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = {}
    for match in COMPONENT.finditer(text, start, end):
        name, master, x, y, _ = match.groups()
        cells[unescape(name)] = (master, int(x) / units, int(y) / units)
    start = text.index("\nNETS")
    end = text.index("END NETS", start)
    nets = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        head = block.split("+", 1)[0]
        tokens = head.split()
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[unescape(tokens[0])] = [(unescape(inst), pin) for inst, pin in pins]
    if not cells or not nets:
        fail(f"no components or nets in {path}")
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cell", action="append", default=[], help="print the place of a cell")
    parser.add_argument("--net", action="append", default=[], help="print the pins and their places of a net")
    parser.add_argument("--near", help="X,Y in um, or a cell name")
    parser.add_argument("--function", action="append", default=[], help="spare function, e.g. nand2")
    parser.add_argument("--count", type=int, default=4)
    parser.add_argument("--used", help="list of used spares: rows of instance, pin, net")
    args = parser.parse_args()

    cells, nets = read_def(args.def_path)
    used = set()
    if args.used:
        for line in Path(args.used).read_text().splitlines():
            fields = line.split("#", 1)[0].split()
            if fields:
                used.add(fields[0])

    for name in args.cell:
        if name not in cells:
            fail(f"no cell {name}")
        master, x, y = cells[name]
        print(f"cell {name} {master} at {x:.3f} {y:.3f}")
    for name in args.net:
        if name not in nets:
            fail(f"no net {name}")
        print(f"net {name}: {len(nets[name])} pins")
        for inst, pin in nets[name]:
            if inst == "PIN":
                print(f"  port {pin}")
                continue
            master, x, y = cells[inst]
            print(f"  {inst}/{pin} {master} at {x:.3f} {y:.3f}")

    if args.near:
        if "," in args.near:
            x0, y0 = (float(value) for value in args.near.split(","))
        elif args.near in cells:
            _, x0, y0 = cells[args.near]
        else:
            fail(f"no cell {args.near}")
        for function in args.function:
            found = []
            for name, (master, x, y) in cells.items():
                match = SPARE.match(name)
                if match and match.group(3) == function and name not in used:
                    found.append((abs(x - x0) + abs(y - y0), name, master, x, y))
            if not found:
                fail(f"no free spare of function {function}")
            print(f"free {function} spares nearest to {x0:.2f} {y0:.2f}:")
            for distance, name, master, x, y in sorted(found)[:args.count]:
                print(f"  {name:28s} {master:22s} at {x:8.3f} {y:8.3f}  {distance:6.1f} um")


if __name__ == "__main__":
    main()

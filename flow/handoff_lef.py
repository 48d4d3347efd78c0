#!/usr/bin/env python3
# ============================================================================
# handoff_lef.py  Pin uses and obstructions of the abstract LEF
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

GRID = 1000


def fail(text):
    sys.exit(f"handoff lef: FAIL, {text}")


def to_grid(value):
    return int(round(float(value) * GRID))


def from_grid(value):
    return f"{value / GRID:g}"


def read_macro(lines):
    """Size, pins and the place of each section of the one macro."""
    macro = {"pins": {}, "obs": None}
    pin = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            if "name" in macro:
                fail("the LEF holds more than one macro")
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (to_grid(words[1]), to_grid(words[3]))
        elif words[0] == "PIN" and macro["obs"] is None:
            pin = {"name": words[1], "use": None, "use_line": None, "direction": None, "rects": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
            pin["use_line"] = index
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            pin["rects"].append((layer,) + tuple(to_grid(value) for value in words[1:5]))
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "OBS":
            macro["obs"] = index
        elif words[0] == "END" and macro["obs"] is not None and len(words) == 1 and "obs_end" not in macro:
            macro["obs_end"] = index
    for key in ("name", "size", "obs", "obs_end"):
        if key not in macro:
            fail(f"no {key} found in the macro")
    return macro


def subtract(box, holes):
    """Rectangles that cover box less the holes, in horizontal bands."""
    x0, y0, x1, y1 = box
    cuts = {y0, y1}
    for hx0, hy0, hx1, hy1 in holes:
        cuts.update(value for value in (hy0, hy1) if y0 < value < y1)
    cuts = sorted(cuts)
    rects = []
    for low, high in zip(cuts, cuts[1:]):
        spans = sorted((max(hx0, x0), min(hx1, x1)) for hx0, hy0, hx1, hy1 in holes
                       if hy0 < high and hy1 > low and hx0 < x1 and hx1 > x0)
        start = x0
        for span_start, span_end in spans:
            if span_start > start:
                rects.append([start, low, span_start, high])
            start = max(start, span_end)
        if start < x1:
            rects.append([start, low, x1, high])

    # Join a rectangle with the one just below it when their sides agree
    merged = []
    open_by_span = {}
    for rect in rects:
        key = (rect[0], rect[2])
        below = open_by_span.get(key)
        if below is not None and below[3] == rect[1]:
            below[3] = rect[3]
        else:
            merged.append(rect)
            open_by_span[key] = rect
    return merged


def pin_edge(rect, width, height):
    layer, x0, y0, x1, y1 = rect
    if x0 <= 0:
        return "west"
    if x1 >= width:
        return "east"
    if y0 <= 0:
        return "south"
    if y1 >= height:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description="Post-process the abstract LEF")
    parser.add_argument("--lef", required=True, help="abstract as written")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin-map", required=True, help="pins by edge and layer")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--ground", required=True)
    parser.add_argument("--obs-layers", nargs="+", required=True)
    parser.add_argument("--clearance", type=float, required=True, help="um kept free around a pin")
    args = parser.parse_args()

    lines = Path(args.lef).read_text().splitlines()
    macro = read_macro(lines)
    width, height = macro["size"]
    pins = macro["pins"]
    clearance = to_grid(args.clearance)

    # Pin uses
    for name in args.clocks:
        if name not in pins:
            fail(f"clock pin {name} is missing")
        if pins[name]["use_line"] is None:
            fail(f"pin {name} has no USE line")
        lines[pins[name]["use_line"]] = re.sub(r"USE \w+", "USE CLOCK", lines[pins[name]["use_line"]])
    for name, use in ((args.power, "POWER"), (args.ground, "GROUND")):
        if name not in pins:
            fail(f"supply pin {name} is missing")
        if pins[name]["use"] != use:
            fail(f"supply pin {name} has USE {pins[name]['use']}, expected {use}")
    for name, pin in pins.items():
        if not pin["rects"]:
            fail(f"pin {name} has no shape")

    # Obstructions: each routing layer of the block is closed over the whole
    # outline but for a clearance round each pin. Supply straps stay open
    # along their whole length, so that the chip's straps can lie on them.
    holes = defaultdict(list)
    supplies = {args.power, args.ground}
    for name, pin in pins.items():
        for layer, x0, y0, x1, y1 in pin["rects"]:
            hole = [x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance]
            if name in supplies:
                if y1 - y0 >= x1 - x0:
                    hole[1], hole[3] = 0, height
                else:
                    hole[0], hole[2] = 0, width
            holes[layer].append(tuple(hole))

    kept = []
    layer = None
    for line in lines[macro["obs"] + 1:macro["obs_end"]]:
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
        if layer not in args.obs_layers:
            kept.append(line)
    obs = ["  OBS"]
    obs_count = {}
    for layer in args.obs_layers:
        rects = subtract((0, 0, width, height), holes.get(layer, []))
        obs_count[layer] = len(rects)
        obs.append(f"    LAYER {layer} ;")
        obs.extend(f"     RECT  {' '.join(from_grid(value) for value in rect)} ;" for rect in rects)
    obs.extend(kept)
    obs.append("  END")
    result = lines[:macro["obs"]] + obs + lines[macro["obs_end"] + 1:]

    out = Path(args.out)
    temporary = out.with_suffix(out.suffix + ".tmp")
    temporary.write_text("\n".join(result) + "\n")
    temporary.replace(out)

    # Pin map by edge and layer
    groups = defaultdict(list)
    for name, pin in pins.items():
        if name in supplies:
            continue
        for rect in pin["rects"]:
            edge = pin_edge(rect, width, height)
            if edge == "inside":
                fail(f"signal pin {name} does not reach the outline")
            along = (rect[2] + rect[4]) / 2 if edge in ("west", "east") else (rect[1] + rect[3]) / 2
            groups[(edge, rect[0])].append((along, name))
    report = [f"Pins of {macro['name']}, {from_grid(width)} x {from_grid(height)} um, by edge and layer",
              f"{'edge':6} {'layer':5} {'pins':>5} {'from um':>9} {'to um':>9}  first and last"]
    for (edge, layer), found in sorted(groups.items()):
        found.sort()
        report.append(f"{edge:6} {layer:5} {len(found):5} {found[0][0] / GRID:9.3f} {found[-1][0] / GRID:9.3f}"
                      f"  {found[0][1]} .. {found[-1][1]}")
    for name in sorted(supplies):
        layers = sorted({rect[0] for rect in pins[name]["rects"]})
        report.append(f"supply {name}: {len(pins[name]['rects'])} straps on {' '.join(layers)}")
    report.append("obstructions: " + ", ".join(f"{layer} {count}" for layer, count in obs_count.items()))
    Path(args.pin_map).write_text("\n".join(report) + "\n")

    signal_count = len(pins) - len(supplies)
    print(f"handoff lef: {signal_count} signal pins, clocks {' '.join(args.clocks)} USE CLOCK, "
          f"{args.power} POWER, {args.ground} GROUND, obstructions on {' '.join(args.obs_layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

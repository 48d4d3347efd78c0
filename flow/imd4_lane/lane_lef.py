#!/usr/bin/env python3
# ============================================================================
# lane_lef.py  Lane abstract with the bus band left open
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from flow_settings import read_settings  # noqa: E402
from handoff_lef import fail, from_grid, pin_edge, read_macro, subtract, to_grid  # noqa: E402


def written_shapes(lines, start, end):
    """Obstruction rectangles of the abstract as written, by layer."""
    shapes = defaultdict(list)
    layer = None
    for line in lines[start + 1:end]:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer is not None:
            shapes[layer].append(tuple(to_grid(value) for value in words[1:5]))
    return shapes


VIA_RULE = re.compile(r"^\s*-\s+(\S+)\s+\+\s+VIARULE.*?CUTSIZE\s+(\d+)\s+(\d+).*?LAYERS\s+(\S+)\s+\S+\s+(\S+)"
                      r".*?CUTSPACING\s+(\d+)\s+(\d+).*?ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)"
                      r"(?:.*?ROWCOL\s+(\d+)\s+(\d+))?")
VIA_RECT = re.compile(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(\d+)\s+(\d+)\s*\)"
                  r"(?:\s+\(\s*(\d+|\*)\s+(\d+|\*)\s*\))?(?:\s+(\w+))?")


def supply_shapes(def_path, layer, nets):
    """Shapes of the supply nets on one layer, from the grid's DEF, in the
    LEF's grid (1 nm): the wires and the landings of every via."""
    text = Path(def_path).read_text()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    scale = 1000 / units
    vias = {}
    section = text[text.index("\nVIAS"):text.index("END VIAS")]
    for entry in section.split(";"):
        rule = VIA_RULE.search(entry)
        if rule:
            name, cut_x, cut_y, bottom, top, space_x, space_y = rule.groups()[:7]
            enclosures = [int(value) for value in rule.groups()[7:11]]
            rows, columns = (int(value) for value in (rule.group(12) or 1, rule.group(13) or 1))
            array_x = columns * int(cut_x) + (columns - 1) * int(space_x)
            array_y = rows * int(cut_y) + (rows - 1) * int(space_y)
            boxes = []
            for via_layer, (enclosure_x, enclosure_y) in ((bottom, enclosures[0:2]), (top, enclosures[2:4])):
                if via_layer == layer:
                    half_x = array_x / 2 + enclosure_x
                    half_y = array_y / 2 + enclosure_y
                    boxes.append((-half_x, -half_y, half_x, half_y))
            vias[name] = boxes
            continue
        named = re.search(r"^\s*-\s+(\S+)", entry, re.M)
        if named:
            vias[named.group(1)] = [tuple(int(value) for value in found[1:])
                                    for found in VIA_RECT.findall(entry) if found[0] == layer]
    shapes = []
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for entry in re.split(r"\n\s*- ", special)[1:]:
        if entry.split()[0] not in nets:
            continue
        for found in WIRE.finditer(entry):
            wire_layer, width, x0, y0, x1, y1, via = found.groups()
            x0, y0 = int(x0), int(y0)
            if via in vias:
                shapes += [(x0 + box[0], y0 + box[1], x0 + box[2], y0 + box[3]) for box in vias[via]]
            if wire_layer == layer and x1 is not None and int(width) > 0:
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                half = int(width) / 2
                shapes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return [tuple(int(round(value * scale)) for value in shape) for shape in shapes]


def clip(rect, box):
    x0, y0, x1, y1 = max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3])
    if x0 < x1 and y0 < y1:
        return [x0, y0, x1, y1]
    return None


def main():
    parser = argparse.ArgumentParser(description="Post-process the lane's abstract LEF")
    parser.add_argument("--lef", required=True, help="abstract as written")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin-map", required=True, help="pins by edge and layer")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--ground", required=True)
    parser.add_argument("--obs-layers", nargs="+", required=True)
    parser.add_argument("--clearance", type=float, required=True, help="um kept free around a pin")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout, for the supply's band shapes")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    band_low, band_high = (to_grid(value) for value in settings["bus_band"].split())
    band_layer = settings["bus_band_layer"]

    lines = Path(args.lef).read_text().splitlines()
    macro = read_macro(lines)
    width, height = macro["size"]
    pins = macro["pins"]
    clearance = to_grid(args.clearance)
    shapes = written_shapes(lines, macro["obs"], macro["obs_end"])

    # Pin uses
    for name in args.clocks:
        if name not in pins or pins[name]["use_line"] is None:
            fail(f"clock pin {name} is missing or has no USE line")
        lines[pins[name]["use_line"]] = re.sub(r"USE \w+", "USE CLOCK", lines[pins[name]["use_line"]])
    for name, use in ((args.power, "POWER"), (args.ground, "GROUND")):
        if name not in pins:
            fail(f"supply pin {name} is missing")
        if pins[name]["use"] != use:
            fail(f"supply pin {name} has USE {pins[name]['use']}, expected {use}")
    for name, pin in pins.items():
        if not pin["rects"]:
            fail(f"pin {name} has no shape")

    # Each routing layer is closed over the outline but for a clearance
    # round each pin. Supply straps stay open along their whole length, so
    # that the top's straps can lie on them.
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

    # The bus band is open on its layer, and only the lane's own shapes in
    # it (the supply stacks' landings) stay closed. The writer merges each
    # stack column into one bar, which would close every track of the band,
    # so the landings are taken from the layout itself. Nothing else of the
    # lane may lie there.
    band = (0, band_low, width, band_high)
    holes[band_layer].append(band)
    supply = supply_shapes(args.def_path, band_layer, {args.power, args.ground})
    band_shapes = [kept for kept in (clip(rect, band) for rect in supply) if kept]
    for rect in shapes.get(band_layer, []):
        if clip(rect, band) and not any(clip(rect, shape) for shape in band_shapes):
            fail(f"a shape on {band_layer} at {[from_grid(value) for value in rect]} lies in the bus band")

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
        if layer == band_layer:
            rects += band_shapes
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
        report.append(f"{edge:6} {layer:5} {len(found):5} {found[0][0] / 1000:9.3f} {found[-1][0] / 1000:9.3f}"
                      f"  {found[0][1]} .. {found[-1][1]}")
    for name in sorted(supplies):
        layers = sorted({rect[0] for rect in pins[name]["rects"]})
        top = layers[-1]
        straps = sorted((rect[1] + rect[3]) // 2 for rect in pins[name]["rects"]
                        if rect[0] == top and rect[4] - rect[2] > height // 2)
        report.append(f"supply {name}: {len(pins[name]['rects'])} shapes on {' '.join(layers)}, "
                      f"{len(straps)} {top} straps centred from x {from_grid(straps[0]) if straps else '-'} um")
    report.append(f"bus band {band_layer} {from_grid(band_low)} to {from_grid(band_high)} um: "
                  f"{len(band_shapes)} lane shapes kept closed")
    report.append("obstructions: " + ", ".join(f"{layer} {count}" for layer, count in obs_count.items()))
    Path(args.pin_map).write_text("\n".join(report) + "\n")
    print(f"lane lef: {len(pins) - len(supplies)} signal pins, {band_layer} band open with "
          f"{len(band_shapes)} lane shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())

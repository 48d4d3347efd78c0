#!/usr/bin/env python3
# ============================================================================
# imd4_lane_floorplan.py  Placed lane against its floorplan and scan targets
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
NORTH_PORTS = ("core_clk", "rd_entry", "rd_req", "rd_ack", "rd_data", "ev_saturate",
               "ev_queue_overflow", "discard_count", "lane_en", "shift", "freq")
SUPPLY = ("VDD", "VSS")


class Report:
    def __init__(self):
        self.faults = []

    def check(self, good, text):
        if not good:
            self.faults.append(text)


def stop(text):
    print(f"lane floorplan: FAIL, {text}")
    sys.exit(1)


def read_settings(path):
    settings = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").strip()
    return settings


def number(settings, key):
    if key not in settings:
        stop(f"the settings hold no {key}")
    try:
        return float(settings[key])
    except ValueError:
        stop(f"setting {key} is not a number: {settings[key]}")


def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).exists():
            stop(f"missing LEF {path}")
        name = None
        for line in open(path):
            tokens = line.split()
            if tokens[:1] == ["MACRO"]:
                name = tokens[1]
                masters[name] = [0.0, 0.0, ""]
            elif name and tokens[:1] == ["CLASS"] and not masters[name][2]:
                masters[name][2] = tokens[1]
            elif name and tokens[:1] == ["SIZE"]:
                masters[name][0], masters[name][1] = float(tokens[1]), float(tokens[3])
            elif name and tokens[:2] == ["END", name]:
                name = None
    return masters


def read_def(path):
    if not Path(path).exists():
        stop(f"missing layout {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and components):
        stop(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    dbu = int(units.group(1))
    layout = {"dbu": dbu, "die": [int(value) / dbu for value in die.groups()], "text": text}
    placed = []
    for entry in components.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", entry)
        if not match:
            stop(f"unparsed component entry of {path}: {entry[:80]}")
        name, master, x, y, orient = match.groups()
        placed.append((name, master, None if x is None else int(x) / dbu,
                       None if y is None else int(y) / dbu, orient))
    if len(placed) != int(components.group(1)):
        stop(f"{path} declares {components.group(1)} components and holds {len(placed)}")
    layout["components"] = placed
    layout["rows"] = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                text, re.M)
    if not layout["rows"]:
        stop(f"{path} has no rows")
    return layout


def read_pins(layout):
    match = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", layout["text"], re.M | re.S)
    if not match:
        stop("the placed layout has no PINS section")
    pins = []
    for entry in match.group(2).split(";\n"):
        entry = " ".join(entry.split())
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        if name in SUPPLY:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not (layer and place):
            stop(f"pin {name} has no layer or place")
        pins.append((name, layer.group(1), int(place.group(1)) / layout["dbu"], int(place.group(2)) / layout["dbu"]))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed lane")
    parser.add_argument("--floorplan-def", required=True, help="lane right after the scan swap")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--limits", required=True, help="the lane's locked limits")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", help="the project's list of open items")
    parser.add_argument("--pending-key", default="imd4_lane-utilization",
                        help="row that may hold a starting utilization over the ceiling open")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef(args.lef)
    placed = read_def(args.def_file)
    floorplan = read_def(args.floorplan_def)
    report = Report()

    # Outline
    width, height = number(settings, "die_width"), number(settings, "die_height")
    x0, y0, x1, y1 = placed["die"]
    report.check(abs(x1 - x0 - width) < 1e-3 and abs(y1 - y0 - height) < 1e-3,
                 f"die {x1 - x0:.3f} x {y1 - y0:.3f} is not the planned {width:.3f} x {height:.3f}")
    row_height = number(settings, "row_height")
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in floorplan["rows"]:
        row_x, row_y = int(x) / floorplan["dbu"], int(y) / floorplan["dbu"]
        boxes.append((row_x, row_y, row_x + int(count_x) * int(step_x) / floorplan["dbu"], row_y + row_height))
    core_width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
    core_height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
    core_planned = number(settings, "core_width") * number(settings, "core_height")
    report.check(abs(core_width * core_height - core_planned) / core_planned < 1e-3,
                 f"rows span {core_width:.3f} x {core_height:.3f}, not the planned core")

    # Starting utilization of the scan netlist
    start_area = 0.0
    for name, master, *_ in floorplan["components"]:
        if master not in masters:
            stop(f"no LEF for {master}")
        if master.startswith(PHYSICAL):
            continue
        start_area += masters[master][0] * masters[master][1]
    ceiling = number(settings, "start_utilization")
    utilization = start_area / core_planned
    over_ceiling = utilization > ceiling + 0.005

    # SRAMs: pins west, the detector pair at the north edge, the MAC SRAM at the south
    macros = [entry for entry in placed["components"] if masters.get(entry[1], [0, 0, ""])[2] == "BLOCK"]
    report.check(len(macros) == 3, f"{len(macros)} SRAMs placed, 3 expected")
    for name, master, x, y, orient in macros:
        report.check(orient in ("N", "FS"), f"SRAM {name} orientation {orient} is not R0 or MX")
        top = y + masters[master][1]
        if "det_ram" in name:
            report.check(height - row_height < top <= height + 1e-3,
                         f"detector SRAM {name} ends at {top:.3f}, not at the north edge")
        elif "mac_ram" in name:
            report.check(-1e-3 <= y < row_height, f"MAC SRAM {name} starts at {y:.3f}, not at the south edge")
        else:
            report.check(False, f"unexpected SRAM {name}")

    # Pins on their edges and layers
    pins = read_pins(placed)
    report.check(len(pins) > 0, "no signal pins")
    for name, layer, x, y in pins:
        base = name.split("[")[0]
        edge = "north" if base in NORTH_PORTS else "south"
        # A pin's place is its centre, half a pin inside the edge
        on_edge = abs(y - height) < 0.1 if edge == "north" else abs(y) < 0.1
        report.check(on_edge, f"pin {name} at y {y:.3f} is not on the {edge} edge")
        layers = settings["clock_pin_layer"].split() if base == "core_clk" else settings[f"pin_layers_{edge}"].split()
        report.check(layer in layers, f"pin {name} on {layer}, not on {' or '.join(layers)}")

    # Keep-outs: the bus band on M6 across the whole lane
    band_low, band_high = (float(value) for value in settings["bus_band"].split())
    band_layer = settings["bus_band_layer"]
    dbu = placed["dbu"]
    blocked = False
    for match in re.finditer(r"-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             placed["text"]):
        layer, bx0, by0, bx1, by1 = match.group(1), *(int(value) / dbu for value in match.groups()[1:])
        if layer == band_layer and bx0 <= x0 + 1e-3 and bx1 >= x1 - 1e-3 and by0 <= band_low + 1e-3 \
                and by1 >= band_high - 1e-3:
            blocked = True
    report.check(blocked, f"no {band_layer} blockage over the bus band {band_low} to {band_high} across the lane")

    # Routing layers against the limits
    limits = Path(args.limits).read_text()
    top_layer = re.search(r'^top_layer\s*=\s*"(\S+)"', limits, re.M)
    top_supply = re.search(r'^top_supply_layer\s*=\s*"(\S+)"', limits, re.M)
    if not (top_layer and top_supply):
        stop(f"{args.limits} holds no routing layers")
    report.check(settings.get("top_signal_layer") == top_layer.group(1),
                 f"top signal layer {settings.get('top_signal_layer')} is not the limit's {top_layer.group(1)}")
    report.check(settings.get("signal_layers", "").endswith(top_layer.group(1)),
                 f"signal layers {settings.get('signal_layers')} do not end at {top_layer.group(1)}")
    report.check(settings.get("clock_layers") == "M6-M7", f"clock layers {settings.get('clock_layers')} are not M6-M7")
    report.check(top_supply.group(1) in settings.get("supply_layers", "").split(),
                 f"supply layers {settings.get('supply_layers')} lack {top_supply.group(1)}")

    # Scan: two chains holding every scan flop
    chains = {}
    for line in Path(args.chains).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 4 or not fields[0].isdigit():
            stop(f"unparsed chain line: {line[:80]}")
        chains.setdefault(int(fields[0]), set()).add(fields[2].replace("\\", ""))
    report.check(sorted(chains) == [0, 1], f"chains {sorted(chains)}, expected 0 and 1")
    scan_flops = {name.replace("\\", "") for name, master, *_ in placed["components"] if master.startswith("SDF")}
    on_chains = set().union(*chains.values()) if chains else set()
    missing = scan_flops - on_chains
    report.check(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:2]}")
    lengths = [len(chains[index]) for index in sorted(chains)]

    print(f"lane floorplan: die {x1 - x0:.2f} x {y1 - y0:.2f} um, start utilization {100 * utilization:.2f}% "
          f"(ceiling {100 * ceiling:.0f}%), {len(macros)} SRAMs, {len(pins)} signal pins, chains {lengths}")
    # A starting utilization over the ceiling may stand open as a row of the
    # pending list, as sign-off's own open items do, and the row must go
    # once the figure is met. Every other fault fails.
    listed = False
    if args.pending:
        if not Path(args.pending).exists():
            stop(f"missing pending list {args.pending}")
        listed = any(line.split()[:1] == [args.pending_key] for line in Path(args.pending).read_text().splitlines())
    if over_ceiling and not listed:
        report.check(False, f"start utilization {100 * utilization:.2f}% is over the {100 * ceiling:.0f}% ceiling")
    if listed and not over_ceiling:
        report.check(False, f"{args.pending} holds {args.pending_key}, but the utilization is met: remove the row")
    if report.faults:
        for fault in report.faults:
            print(f"  {fault}")
        print(f"lane floorplan: FAIL, {len(report.faults)} faults")
        sys.exit(1)
    if over_ceiling:
        print(f"lane floorplan: OPEN, start utilization {100 * utilization:.2f}% over the ceiling is listed in "
              f"{args.pending} as {args.pending_key}; every other target met")
        return
    print("lane floorplan: PASS")


if __name__ == "__main__":
    main()

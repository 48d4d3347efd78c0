#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from flow_settings import number, read_settings  # noqa: E402

EDGES = [
    ("rx_", "west"), ("frm_", "west"), ("txb_in_", "west"), ("bus_clk", "west"),
    ("core_clk", "west"), ("core_rst_n", "west"), ("txb_out_", "east"),
    ("ring_", "north"), ("scan_", "south"),
]
ORIENT_OK = {"N": "R0", "FS": "MX"}


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.failures.append(text)
        return condition


PIN_TRACK_PITCH = 0.048

def section(text, name, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        if required:
            sys.exit(f"check_floorplan.py: DEF has no {name} section")
        return ""
    return match.group(1)


def read_def(path, full=True):
    text = Path(path).read_text().replace("\\", "")
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        sys.exit("check_floorplan.py: DEF has no UNITS or DIEAREA")
    dbu = int(units.group(1))
    design["dbu"] = dbu
    design["die"] = [int(value) / dbu for value in die.groups()]
    design["rows"] = [(int(x) / dbu, int(y) / dbu, int(count), int(step) / dbu)
                      for x, y, count, step in re.findall(
                          r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if place:
            components[match.group(1)] = (match.group(2), int(place.group(2)) / dbu,
                                          int(place.group(3)) / dbu, place.group(4))
        else:
            components[match.group(1)] = (match.group(2), None, None, None)
    design["components"] = components
    pins = {}
    for entry in section(text, "PINS", full).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name:
            pins[name.group(1)] = (layer.group(1) if layer else None,
                                   int(place.group(1)) / dbu if place else None,
                                   int(place.group(2)) / dbu if place else None)
    design["pins"] = pins
    blockages = []
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if match:
        for entry in match.group(1).split(";"):
            if "PLACEMENT" in entry:
                rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                if rect:
                    blockages.append([int(value) / dbu for value in rect.groups()])
    design["blockages"] = blockages
    special_layers = defaultdict(set)
    for entry in section(text, "SPECIALNETS", full).split(";"):
        net = re.match(r"\s*-\s+(\S+)", entry)
        if not net:
            continue
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)", entry):
            if int(width) > 0:
                special_layers[shape].add(layer)
    design["special_layers"] = special_layers
    connections = {}
    for entry in section(text, "NETS", full).split(";"):
        net = re.match(r"\s*-\s+(\S+)", entry)
        if not net:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            connections[(inst, pin)] = net.group(1)
    design["connections"] = connections
    return design


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            kind = re.search(r"CLASS\s+(\S+)", macro.group(2))
            pin_x = []
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", macro.group(2), re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.findall(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", pin.group(2)):
                    pin_x.append((float(rect[0]), float(rect[1])))
            masters[macro.group(1)] = (float(size.group(1)), float(size.group(2)),
                                       kind.group(1) if kind else "", pin_x)
    return masters


def read_outline(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def overlaps(a, b, margin=1e-4):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def box_of(component, masters):
    master, x, y, orient = component
    width, height = masters[master][0], masters[master][1]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--floorplan-def", required=True, help="design right after the scan swap")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.floorplan_def, args.settings, args.outline, args.chains] + args.lef:
        if not Path(path).exists():
            sys.exit(f"check_floorplan.py: missing file {path}")
    report = Report()
    settings = read_settings(args.settings)
    outline = read_outline(args.outline)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    start = read_def(args.floorplan_def, full=False)
    components = design["components"]
    for name, component in components.items():
        if component[0] not in masters:
            sys.exit(f"check_floorplan.py: no LEF for {component[0]} ({name})")
        if component[1] is None:
            report.check(False, f"{name} is not placed")

    # ------------------------------------------------------------------------
    # Outline and start utilization
    # ------------------------------------------------------------------------
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core = [outline["core_llx"], outline["core_lly"],
            outline["core_llx"] + outline["core_width"], outline["core_lly"] + outline["core_height"]]
    core_area = outline["core_width"] * outline["core_height"]
    frozen = (number(settings, "die_width"), number(settings, "die_height"))
    report.check(abs(die_width - frozen[0]) < 1e-3 and abs(die_height - frozen[1]) < 1e-3,
                 f"die is {die_width} x {die_height}, not the frozen {frozen[0]} x {frozen[1]}")
    report.check(abs(die_width / die_height - 2.0) < 0.002, f"die is {die_width} x {die_height}, not 2:1")
    report.check(abs(outline["core_width"] / outline["core_height"] - 2.0) < 0.002, "core is not 2:1")
    row_x = min(row[0] for row in design["rows"])
    row_y = min(row[1] for row in design["rows"])
    report.check(row_x >= core[0] - 1e-6 and row_y >= core[1] - 1e-6, "rows start outside the core")
    target = number(settings, "start_utilization")
    tap_master = settings["tap_master"]
    start_area = 0.0
    for name, (master, *_rest) in start["components"].items():
        if master == tap_master:
            continue
        start_area += masters[master][0] * masters[master][1]
    utilization = start_area / core_area
    report.check(abs(utilization - target) <= 0.005,
                 f"start utilization {100 * utilization:.2f}% is not {100 * target:.0f}%")
    placed_area = sum(masters[master][0] * masters[master][1]
                      for master, *_rest in components.values())
    print(f"core {outline['core_width']:.3f} x {outline['core_height']:.3f} um, "
          f"start utilization {100 * utilization:.2f}%, placed with taps {100 * placed_area / core_area:.2f}%")

    # ------------------------------------------------------------------------
    # Macros, keep-outs and orientation
    # ------------------------------------------------------------------------
    channel = number(settings, "macro_pin_channel")
    halo = number(settings, "macro_halo")
    macro_master = settings["macro_master"]
    macros = {name: component for name, component in components.items() if component[0] == macro_master}
    report.check(len(macros) == 9, f"{len(macros)} SRAMs placed, expected 9")
    lane_pattern = re.compile(r"g_lane[^0-9]*([0-9]+)")
    lanes = 1 + max(int(lane_pattern.search(name).group(1)) for name in macros)
    lane_width = outline["core_width"] / lanes
    keepouts = []
    macro_boxes = []
    for name, component in macros.items():
        box = box_of(component, masters)
        macro_boxes.append(box)
        lane = int(lane_pattern.search(name).group(1))
        report.check(component[3] in ORIENT_OK, f"{name} orientation {component[3]} is not R0 or MX")
        pins_west = all(x1 <= 0.05 for x0, x1 in masters[component[0]][3])
        report.check(pins_west, f"{macro_master} has signal pins off its west edge")
        for value in box[:2]:
            report.check(abs(value * 1000 - round(value * 1000)) < 1e-6, f"{name} is off the manufacturing grid")
        report.check(core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6
                     and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6,
                     f"{name} lies outside the core")
        column = (core[0] + lane * lane_width, core[0] + (lane + 1) * lane_width)
        report.check(column[0] <= box[0] - channel and box[2] <= column[1],
                     f"{name} with its channel is not inside lane column {lane}")
        # The floorplan moves an SRAM off the edge by less than one M4 pitch
        # to put its pins on tracks.
        if "det_ram" in name:
            report.check(0 <= core[3] - box[3] < PIN_TRACK_PITCH, f"{name} is not on the north edge")
        else:
            report.check(0 <= box[1] - core[1] < PIN_TRACK_PITCH, f"{name} is not on the south edge")
        keepout = [max(core[0], box[0] - channel), max(core[1], box[1] - halo),
                   min(core[2], box[2] + halo), min(core[3], box[3] + halo)]
        keepouts.append(keepout)
        covered = any(all(abs(a - b) < 0.01 for a, b in zip(keepout, blockage))
                      for blockage in design["blockages"])
        report.check(covered, f"{name} has no placement blockage over its channel and halo")
    for index, box in enumerate(macro_boxes):
        for other in macro_boxes[index + 1:]:
            report.check(not overlaps(box, other), "two SRAMs overlap")
    intruders = []
    for name, component in components.items():
        if component[0] == macro_master or component[1] is None:
            continue
        box = box_of(component, masters)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    report.check(not intruders, f"{len(intruders)} cells lie in SRAM keep-outs, first {intruders[:3]}")
    for x, y, count, step in design["rows"]:
        row = [x, y, x + count * step, y + number(settings, "row_height")]
        if any(overlaps(row, keepout) for keepout in keepouts):
            report.check(False, f"row at ({x}, {y}) runs into an SRAM keep-out")
            break

    # ------------------------------------------------------------------------
    # Pins by interface
    # ------------------------------------------------------------------------
    layers = {edge: set(settings[f"pin_layers_{edge}"].split()) for edge in ("west", "east", "north", "south")}
    for pin, (layer, x, y) in design["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        edge = next((side for prefix, side in EDGES if pin.startswith(prefix)), None)
        if not report.check(edge is not None, f"pin {pin} belongs to no interface"):
            continue
        if not report.check(x is not None, f"pin {pin} is not placed"):
            continue
        found = {"west": abs(x - die[0]) < 0.1, "east": abs(x - die[2]) < 0.1,
                 "south": abs(y - die[1]) < 0.1, "north": abs(y - die[3]) < 0.1}
        report.check(found[edge], f"pin {pin} is not on the {edge} edge")
        report.check(layer in layers[edge], f"pin {pin} is on {layer}, not {sorted(layers[edge])}")

    # ------------------------------------------------------------------------
    # Layers
    # ------------------------------------------------------------------------
    report.check(settings["signal_layers"].split("-")[-1] == "M7" and settings["top_signal_layer"] == "M7",
                 "signal routing does not stop at M7")
    report.check(set(settings["supply_layers"].split()) == {"M8", "M9"}, "supply layers are not M8 and M9")
    stripes = design["special_layers"].get("STRIPE", set())
    rails = design["special_layers"].get("FOLLOWPIN", set())
    report.check(stripes and stripes <= {"M8", "M9"}, f"supply straps on {sorted(stripes)}")
    report.check(rails <= {"M1", "M2"}, f"rails on {sorted(rails)}")
    for pin, (layer, x, y) in design["pins"].items():
        if pin not in ("VDD", "VSS") and layer is not None:
            report.check(int(layer[1:]) <= 7, f"signal pin {pin} on {layer}")

    # ------------------------------------------------------------------------
    # Taps
    # ------------------------------------------------------------------------
    limit = number(settings, "tap_limit")
    taps_by_row = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        if master == tap_master:
            taps_by_row[round(y, 3)].append(x)
    far = 0
    for name, component in components.items():
        master, x, y, orient = component
        if master in (tap_master, macro_master) or x is None:
            continue
        taps = taps_by_row.get(round(y, 3), [])
        centre = x + masters[master][0] / 2
        if not taps or min(abs(centre - tap) for tap in taps) > limit:
            far += 1
    report.check(far == 0, f"{far} cells lie more than {limit} um from a tap in their row")

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    connections = design["connections"]
    net_pins = defaultdict(list)
    for (inst, pin), net in connections.items():
        net_pins[net].append((inst, pin))

    def source(inst, pin):
        """Net behind a pin, traced back through repair buffers and inverters."""
        net = connections.get((inst, pin))
        inverted = False
        for _ in range(64):
            if net is None:
                return None, inverted
            driver = next(((i, p) for i, p in net_pins[net] if p == "Y" and i in components
                           and components[i][0].startswith(("BUF", "HB", "INV", "CKINV"))), None)
            if driver is None:
                return net, inverted
            inverted ^= "INV" in components[driver[0]][0]
            net = connections.get((driver[0], "A"))
        return None, inverted

    def driven_by(inst, pin, driver, driver_pin):
        target = connections.get((driver, driver_pin))
        return target is not None and source(inst, pin) == (target, False)

    chains = defaultdict(list)
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.replace("\\", "").split()
        if len(fields) != 5:
            sys.exit(f"check_floorplan.py: unreadable chain line: {line}")
        chains[int(fields[0])].append(fields[2:])
    count = int(settings["scan_chain_count"])
    report.check(sorted(chains) == list(range(count)), f"chains {sorted(chains)}, expected {count}")
    lockup_master = settings["lockup_master"]
    # A gated group of a few flops, such as a spare pair, is left without a
    # lockup latch behind it: its gate puts its clock a cell later than the
    # trees around it, and sign-off's shift hold check covers the step.
    group_sizes = defaultdict(int)
    for elements in chains.values():
        for _, master, clock in elements:
            if master.startswith("SDF"):
                group_sizes[clock] += 1
    group_min = int(settings["scan_group_min"])
    lengths = []
    listed = set()
    for k, elements in sorted(chains.items()):
        flops = [element for element in elements if element[1].startswith("SDF")]
        lengths.append(len(flops))
        report.check(driven_by(elements[0][0], "SI", "PIN", f"scan_in[{k}]"),
                     f"chain {k} does not start at scan_in[{k}]")
        previous = None
        for name, master, clock in elements:
            # The electrical repair after the stitch may size a scan flop up
            resized = master.startswith("SDF") and name in components and components[name][0].startswith("SDF")
            report.check(name in components and (components[name][0] == master or resized),
                         f"chain {k}: {name} ({master}) is not in the design")
            if previous is not None:
                out_pin = "Q" if previous[1] == lockup_master else "QN"
                in_pin = "D" if master == lockup_master else "SI"
                if master.startswith("SDF") or master == lockup_master:
                    report.check(driven_by(name, in_pin, previous[0], out_pin),
                                 f"chain {k}: {previous[0]} does not feed {name}")
                if master.startswith("SDF") and previous[1].startswith("SDF") and group_sizes[previous[2]] >= group_min:
                    report.check(previous[2] == clock, f"chain {k}: clock changes at {name} without a lockup latch")
            if master.startswith("SDF"):
                report.check(name not in listed, f"{name} is on two chains")
                listed.add(name)
                report.check(driven_by(name, "SE", "PIN", settings["scan_enable_port"]),
                             f"{name} SE is not on {settings['scan_enable_port']}")
            previous = (name, master, clock)
        tail = elements[-1][0]
        report.check(re.search(settings["scan_tail_pattern"], tail) is not None,
                     f"chain {k} does not end at a scan output gate")
        last = [element for element in elements if element[1].startswith("SDF")][-1][0]
        report.check(driven_by(tail, settings["scan_tail_pin"], last, "QN"),
                     f"chain {k}: last flop does not drive {tail}/{settings['scan_tail_pin']}")
        last_net = connections.get((last, "QN"))
        feeds_sync = any(net == last_net and pin == "D" and "sync" in inst.lower()
                         for (inst, pin), net in connections.items())
        report.check(not ("sync" in last.lower() and feeds_sync),
                     f"chain {k} ends on a synchronizer first stage {last}")
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by more than one")
    exclude = [re.compile(pattern) for pattern in re.findall(r"\{([^{}]*)\}", settings["scan_exclude"])]
    report.check(len(exclude) > 0, "no scan exclusions read from the settings")
    for name, (master, *_rest) in components.items():
        if master.startswith("SDF"):
            report.check(name in listed, f"scan flop {name} is on no chain")
        elif master.startswith("DFF"):
            report.check(any(pattern.search(name) for pattern in exclude) and "ASR" in master,
                         f"flop {name} ({master}) has no scan")
    print(f"chains {lengths}, {sum(1 for e in chains.values() for x in e if x[1] == lockup_master)} lockup latches")

    for failure in report.failures[:50]:
        print(f"FAIL {failure}")
    print(f"{report.passes} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

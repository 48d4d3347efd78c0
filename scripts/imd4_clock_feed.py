# ============================================================================
# imd4_clock_feed.py  Top clock wire into the lane clock pins
# ============================================================================
# Runs inside the layout tool's Python: openroad -python imd4_clock_feed.py ARGS
#
# The released clock wire report ends a trace at a macro, so the top's net
# into a lane's clock pin counts there as a leaf net. For the whole block
# it is trunk: the lane's own tree starts behind the pin. Each such net
# must lie on the trunk layers apart from vias and pin access, by the
# released report's rule (a segment whose two ends lie within the access
# distance of one and the same pin of the net).
import argparse
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(text):
    print(f"clock feed: FAIL, {text}")
    sys.exit(1)


def pin_boxes(net, grow):
    boxes = []
    for term in list(net.getITerms()) + list(net.getBTerms()):
        box = term.getBBox()
        boxes.append((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))
    return boxes


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def wire_by_layer(net, grow, trunk_layers):
    wire = net.getWire()
    if wire is None:
        return None
    lengths = {}
    access = 0
    vias = 0
    boxes = pin_boxes(net, grow)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        previous = (path.point.getX(), path.point.getY())
        while paths.getNextShape(shape):
            point = (shape.point.getX(), shape.point.getY())
            if shape.shape.isVia():
                vias += 1
            elif shape.layer is not None:
                layer = shape.layer.getName()
                length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                lengths[layer] = lengths.get(layer, 0) + length
                if layer not in trunk_layers and any(inside(previous, box) and inside(point, box) for box in boxes):
                    access += length
            previous = point
    return lengths, access, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, the lane abstract among them")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lane-master", default="imd4_lane")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--clock-pins", nargs="+", default=["core_clk"])
    parser.add_argument("--trunk-layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--access-um", type=float, default=1.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = Path(args.report)
    report.unlink(missing_ok=True)
    for path in args.lef + [args.def_file]:
        if not Path(path).exists():
            fail(f"missing file {path}")
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    if block is None:
        fail(f"no design in {args.def_file}")
    dbu = block.getDbUnitsPerMicron()
    grow = int(round(args.access_um * dbu))
    trunk_layers = set(args.trunk_layers)

    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == args.lane_master),
                   key=lambda inst: inst.getName())
    if len(lanes) != args.lanes:
        fail(f"{len(lanes)} instances of {args.lane_master} in {args.def_file}, expected {args.lanes}")

    failures = []
    rows = []
    feeds = {}
    for lane in lanes:
        for pin in args.clock_pins:
            iterm = lane.findITerm(pin)
            if iterm is None or iterm.getNet() is None:
                failures.append(f"{lane.getName()} {pin} is on no net")
                continue
            feeds.setdefault(iterm.getNet().getName(), (iterm.getNet(), []))[1].append(f"{lane.getName()}/{pin}")
    for name, (net, pins) in sorted(feeds.items()):
        loads = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
        measured = wire_by_layer(net, grow, trunk_layers)
        if measured is None or not measured[0]:
            failures.append(f"feed net {name} has no routed wire")
            rows.append(f"{name:<44} {loads:>5} {'no wire':>8}  FAIL")
            continue
        lengths, access, vias = measured
        outside = sum(value for layer, value in lengths.items() if layer not in trunk_layers) - access
        result = "pass" if outside <= 0 else "FAIL"
        if outside > 0:
            failures.append(f"feed net {name} has {outside / dbu:.2f} um off {'/'.join(args.trunk_layers)}")
        rows.append(f"{name:<44} {loads:>5} " + " ".join(f"{lengths.get(layer, 0) / dbu:>8.2f}" for layer in LAYERS) +
                    f" {access / dbu:>8.2f} {outside / dbu:>8.2f} {vias:>5}  {result}  {' '.join(pins)}")

    lines = ["Top clock wire into the lanes' clock pins", f"Layout: {args.def_file}", "",
             f"Every net of the top on a lane clock pin ({', '.join(args.clock_pins)}) is trunk of the whole block",
             f"and must lie on {' and '.join(args.trunk_layers)} apart from vias and pin access (segments with both",
             f"ends within {args.access_um:.2f} um of one pin of the net). Lengths in um.", "",
             f"{'net':<44} {'loads':>5} " + " ".join(f"{layer:>8}" for layer in LAYERS) +
             f" {'access':>8} {'outside':>8} {'vias':>5}  result  lane pins"] + rows
    if failures:
        verdict = f"clock feed: FAIL, {len(failures)} faults: " + "; ".join(failures[:5])
    else:
        verdict = (f"clock feed: PASS, {len(feeds)} nets into {len(lanes)} lanes' clock pins on "
                   f"{' and '.join(args.trunk_layers)} apart from pin access")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines + ["", verdict]) + "\n")
    print("\n".join(lines[7:]))
    print(verdict)
    sys.exit(1 if failures else 0)


main()

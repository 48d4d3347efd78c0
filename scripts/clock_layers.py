# ============================================================================
# clock_layers.py  Clock wire by layer for every clock net
# ============================================================================
# Runs inside the layout tool's Python: openroad -python clock_layers.py ARGS
#
# Each clock is traced from its port through buffers, inverters and the
# clock pins of clock gates. A trunk net is a net of that trace whose loads
# are all buffer or inverter inputs or clock gate clock pins, so it runs
# from the clock root down to the input of the last buffer level. The
# port's own net is the first trunk net. A net with any other load (a
# register, latch or SRAM clock pin, or any other cell) is a leaf net. Leaf
# nets are measured and listed but not judged.
#
# Every trunk wire must lie on M6 or M7. Vias are not wire and are only
# counted. Pin access is a wire segment on another layer whose two ends
# both lie within 1.0 um of the bounding box of one and the same pin of
# the net (a cell pin or the clock port). Any other segment of a trunk net
# off M6 and M7 fails the net.
import argparse
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)[A-Za-z0-9]*_ASAP7")
CLOCK_GATE = re.compile(r"^ICG[A-Za-z0-9]*_ASAP7")
REGISTER = re.compile(r"^(SDF|DFF|DLL|DHL|ASYNC)[A-Za-z0-9]*_ASAP7")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
KINDS = ["repeater", "gate", "register", "macro", "logic"]


def fail(text):
    print(f"clock layers: FAIL, {text}")
    sys.exit(1)


def load_kind(iterm):
    master = iterm.getInst().getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if REPEATER.match(name):
        return "repeater"
    if CLOCK_GATE.match(name):
        return "gate" if iterm.getMTerm().getName() == "CLK" else "logic"
    if REGISTER.match(name):
        return "register"
    return "logic"


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# ----------------------------------------------------------------------------
# Clock trees from their ports
# ----------------------------------------------------------------------------
def trace_tree(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no clock port {port} with a net")
    nets = []
    queue = [(bterm.getNet(), 0)]
    seen = set()
    while queue:
        net, level = queue.pop(0)
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        loads = dict.fromkeys(KINDS, 0)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            kind = load_kind(iterm)
            loads[kind] += 1
            if kind in ("repeater", "gate"):
                following = output_net(iterm.getInst())
                if following is not None:
                    queue.append((following, level + 1))
        trunk = loads["repeater"] + loads["gate"] > 0 and loads["register"] + loads["macro"] + loads["logic"] == 0
        nets.append((net, level, loads, trunk))
    return nets


# ----------------------------------------------------------------------------
# Wire of one net
# ----------------------------------------------------------------------------
def pin_boxes(net, grow):
    boxes = []
    for term in list(net.getITerms()) + list(net.getBTerms()):
        box = term.getBBox()
        boxes.append((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))
    return boxes


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def near_one_pin(first, second, boxes):
    return any(inside(first, box) and inside(second, box) for box in boxes)


def wire_by_layer(net, grow, trunk_layers):
    """All wire by layer, the part off the trunk layers that is pin access, and vias."""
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
                if layer not in trunk_layers and near_one_pin(previous, point, boxes):
                    access += length
            previous = point
    return lengths, access, vias


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--trunk-layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--access-um", type=float, default=1.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # A report left from an earlier run must not stand for this one
    report_path = Path(args.report)
    report_path.unlink(missing_ok=True)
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
    trunk_text = " and ".join(args.trunk_layers)

    header = [
        "Clock wire by layer",
        f"Layout: {args.def_file}",
        "",
        "Every net of each clock, traced from its port through buffers, inverters and",
        "clock gates. A trunk net has only buffers, inverters and clock gate clock",
        "pins as loads, from the port's net down to the input of the last buffer",
        "level. A leaf net drives any other pin (register, latch or SRAM clock pin,",
        "other logic) and is listed, not judged. Mixed counts the leaf nets that also",
        "drive a buffer, inverter or clock gate.",
        f"Every trunk wire must lie on {trunk_text}. Vias are counted, not measured.",
        "Pin access: a segment on another layer whose two ends both lie within",
        f"{args.access_um:.2f} um of the bounding box of one and the same pin of the net",
        "(cell pin or port). Any other segment off the trunk layers fails its net.",
        "Lengths in um along segment centre lines. Layer columns hold all of a net's",
        "wire, access and outside split the trunk's wire off the trunk layers.",
    ]
    failures = []
    summary = []
    body = []
    traced = set()
    for port in args.clocks:
        nets = trace_tree(block, port)
        traced.update(net.getId() for net, _, _, _ in nets)
        trunks = sum(1 for *_, trunk in nets if trunk)
        leaves = len(nets) - trunks
        # Leaf nets that also feed the tree below them, so part of their wire is trunk-like
        mixed = sum(1 for _, _, loads, trunk in nets if not trunk and loads["repeater"] + loads["gate"] > 0)
        if trunks == 0:
            failures.append(f"{port} has no clock tree (no trunk net)")
        body += ["", f"== clock {port}: {trunks} trunk nets, {leaves} leaf nets =="]
        body.append(f"{'net':<44} {'kind':<5} {'level':>5} {'loads':>5} " +
                    " ".join(f"{layer:>8}" for layer in LAYERS) +
                    f" {'access':>8} {'outside':>8} {'vias':>5}  result")
        totals = {"trunk": dict.fromkeys(LAYERS, 0), "leaf": dict.fromkeys(LAYERS, 0)}
        access_total = 0
        outside_total = 0
        bad = 0
        for net, level, loads, trunk in nets:
            kind = "trunk" if trunk else "leaf"
            name = net.getName()
            count = sum(loads.values())
            measured = wire_by_layer(net, grow, trunk_layers)
            if measured is None or not measured[0]:
                if trunk:
                    failures.append(f"{port}: trunk net {name} has no routed wire")
                    bad += 1
                    body.append(f"{name:<44} {kind:<5} {level:>5} {count:>5} {'no wire':>8}  FAIL")
                else:
                    body.append(f"{name:<44} {kind:<5} {level:>5} {count:>5} {'no wire':>8}  -")
                continue
            lengths, access, vias = measured
            unknown = set(lengths) - set(LAYERS)
            if unknown:
                fail(f"net {name} has wire on unknown layers {sorted(unknown)}")
            for layer in LAYERS:
                totals[kind][layer] += lengths.get(layer, 0)
            row = " ".join(f"{lengths.get(layer, 0) / dbu:>8.2f}" for layer in LAYERS)
            if not trunk:
                body.append(f"{name:<44} {kind:<5} {level:>5} {count:>5} {row} {'-':>8} {'-':>8} {vias:>5}  -")
                continue
            outside = sum(value for layer, value in lengths.items() if layer not in trunk_layers) - access
            access_total += access
            outside_total += outside
            result = "pass"
            if outside > 0:
                result = "FAIL"
                bad += 1
                failures.append(f"{port}: trunk net {name} has {outside / dbu:.2f} um off {'/'.join(args.trunk_layers)}")
            body.append(f"{name:<44} {kind:<5} {level:>5} {count:>5} {row} "
                        f"{access / dbu:>8.2f} {outside / dbu:>8.2f} {vias:>5}  {result}")
        for kind in ("trunk", "leaf"):
            body.append(f"{'total ' + kind:<44} {'':<5} {'':>5} {'':>5} " +
                        " ".join(f"{totals[kind][layer] / dbu:>8.2f}" for layer in LAYERS) +
                        (f" {access_total / dbu:>8.2f} {outside_total / dbu:>8.2f}" if kind == "trunk" else ""))
        on_trunk = sum(totals["trunk"][layer] for layer in trunk_layers)
        summary.append(f"{port:<10} {trunks:>6} {leaves:>6} {mixed:>6} {bad:>6} {on_trunk / dbu:>10.2f} "
                       f"{access_total / dbu:>10.2f} {outside_total / dbu:>10.2f} "
                       f"{sum(totals['leaf'].values()) / dbu:>10.2f}")

    # Clock nets that no port reaches, such as a tree cut from its root
    stray = sorted(net.getName() for net in block.getNets()
                   if net.getSigType() == "CLOCK" and net.getId() not in traced)
    head = ["", "== summary ==",
            f"{'clock':<10} {'trunks':>6} {'leaves':>6} {'mixed':>6} {'failed':>6} {'on_trunk':>10} "
            f"{'access':>10} {'outside':>10} {'leaf_wire':>10}"]
    notes = []
    if stray:
        notes = ["", f"{len(stray)} nets marked as clock are reached from no clock port: " + " ".join(stray[:10])]

    if failures:
        verdict = f"clock layers: FAIL, {len(failures)} faults: " + "; ".join(failures[:5])
    else:
        verdict = (f"clock layers: PASS, every trunk net of {len(args.clocks)} clocks on "
                   f"{trunk_text} apart from pin access")
    text = header + head + summary + notes + body + ["", verdict]
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text("\n".join(text) + "\n")
    print("\n".join(head + summary + notes))
    print(verdict)
    sys.exit(1 if failures else 0)


main()

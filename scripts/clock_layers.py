# ============================================================================
# clock_layers.py  Clock trunk wire by layer from the routed DEF
# ============================================================================
# Runs inside the layout tool's Python: openroad -python clock_layers.py ARGS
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
        loads = {"repeater": 0, "gate": 0, "register": 0, "macro": 0, "logic": 0}
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            kind = load_kind(iterm)
            loads[kind] += 1
            if kind in ("repeater", "gate"):
                following = output_net(iterm.getInst())
                if following is not None:
                    queue.append((following, level + 1))
        nets.append((net, level, loads))
    return nets


# ----------------------------------------------------------------------------
# Wire of one net
# ----------------------------------------------------------------------------
def pin_boxes(net, grow):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        boxes.append((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))
    return boxes


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def near_one_pin(first, second, boxes):
    return any(inside(first, box) and inside(second, box) for box in boxes)


def wire_by_layer(net, grow):
    """Segment length by layer, split into pin access and the rest, and vias."""
    wire = net.getWire()
    lengths = {}
    access = {}
    vias = 0
    if wire is None:
        return None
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
                if near_one_pin(previous, point, boxes):
                    access[layer] = access.get(layer, 0) + length
                else:
                    lengths[layer] = lengths.get(layer, 0) + length
            previous = point
    return lengths, access, vias


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--trunk-layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--access-um", type=float, default=1.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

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

    header = [
        "Clock wire by layer, trunk nets",
        f"Layout: {args.def_file}",
        "",
        "A trunk net is a clock net, from the clock port down, whose loads are",
        "clock buffers, inverters or clock gates only. Nets that reach register",
        "or macro clock pins are leaf nets and are counted, not judged.",
        f"Every trunk wire must lie on {' and '.join(args.trunk_layers)}. Vias are left out.",
        "Pin access: a wire segment on another layer whose two ends both lie within",
        f"{args.access_um:.2f} um of one and the same pin of the net (instance pin or port,",
        "by its bounding box) is pin access and is listed apart. Any other segment",
        "off the trunk layers fails.",
        "Lengths in um, segment centre lines.",
    ]
    body = []
    failures = []
    summary = []
    for port in args.clocks:
        nets = trace_tree(block, port)
        trunks = [(net, level, loads) for net, level, loads in nets
                  if loads["register"] + loads["macro"] + loads["logic"] == 0
                  and loads["repeater"] + loads["gate"] > 0]
        leaves = len(nets) - len(trunks)
        body += ["", f"== clock {port}: {len(trunks)} trunk nets, {leaves} leaf nets =="]
        body.append(f"{'net':<40} {'level':>5} {'loads':>5} " +
                    " ".join(f"{layer:>8}" for layer in LAYERS) + f" {'access':>8} {'vias':>5}  result")
        totals = {layer: 0 for layer in LAYERS}
        access_total = 0
        outside_total = 0
        bad = 0
        if not trunks:
            failures.append(f"{port} has no clock tree (no trunk net)")
        for net, level, loads in trunks:
            measured = wire_by_layer(net, grow)
            name = net.getName()
            count = loads["repeater"] + loads["gate"]
            if measured is None or not measured[0] and not measured[1]:
                body.append(f"{name:<40} {level:>5} {count:>5} {'no wire':>8}  FAIL")
                failures.append(f"{port}: trunk net {name} has no routed wire")
                bad += 1
                continue
            lengths, access, vias = measured
            unknown = set(lengths) | set(access)
            unknown -= set(LAYERS)
            if unknown:
                fail(f"net {name} has wire on unknown layers {sorted(unknown)}")
            outside = sum(value for layer, value in lengths.items() if layer not in trunk_layers)
            net_access = sum(value for layer, value in access.items() if layer not in trunk_layers)
            for layer in LAYERS:
                totals[layer] += lengths.get(layer, 0) + (access.get(layer, 0) if layer in trunk_layers else 0)
            access_total += net_access
            outside_total += outside
            result = "pass" if outside == 0 else "FAIL"
            if outside:
                bad += 1
                failures.append(f"{port}: trunk net {name} has {outside / dbu:.2f} um off "
                                f"{'/'.join(args.trunk_layers)}")
            row = []
            for layer in LAYERS:
                value = lengths.get(layer, 0) + (access.get(layer, 0) if layer in trunk_layers else 0)
                row.append(f"{value / dbu:>8.2f}")
            body.append(f"{name:<40} {level:>5} {count:>5} " + " ".join(row) +
                        f" {net_access / dbu:>8.2f} {vias:>5}  {result}")
        body.append(f"{'total':<40} {'':>5} {'':>5} " +
                    " ".join(f"{totals[layer] / dbu:>8.2f}" for layer in LAYERS) +
                    f" {access_total / dbu:>8.2f}")
        summary.append(f"{port:<10} {len(trunks):>6} {bad:>6} "
                       f"{sum(totals[layer] for layer in trunk_layers) / dbu:>10.2f} "
                       f"{access_total / dbu:>10.2f} {outside_total / dbu:>10.2f}")

    head = ["", "== summary ==",
            f"{'clock':<10} {'trunks':>6} {'failed':>6} {'on_trunk':>10} {'access':>10} {'outside':>10}"]
    if failures:
        verdict = f"clock layers: FAIL, {len(failures)} faults: " + "; ".join(failures[:5])
    else:
        verdict = (f"clock layers: PASS, every trunk net of {len(args.clocks)} clocks on "
                   f"{' and '.join(args.trunk_layers)} apart from pin access")
    text = header + head + summary + body + ["", verdict]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(text) + "\n")
    print("\n".join(head + summary))
    print(verdict)
    sys.exit(1 if failures else 0)


main()

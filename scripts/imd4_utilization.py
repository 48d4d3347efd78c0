#!/usr/bin/env python3
# ============================================================================
# imd4_utilization.py  Starting utilization of both levels and the block
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
FLOP = re.compile(r"^(SDF|DFF)")


def fail(text):
    print(f"utilization: FAIL, {text}")
    sys.exit(1)


def read_lef(paths):
    """Size and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        if not Path(path).exists():
            fail(f"missing LEF {path}")
        name = None
        for line in open(path):
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "MACRO":
                name = tokens[1]
                masters[name] = [None, None, ""]
            elif name is not None and tokens[0] == "CLASS" and not masters[name][2]:
                masters[name][2] = tokens[1]
            elif name is not None and tokens[0] == "SIZE":
                masters[name][0], masters[name][1] = float(tokens[1]), float(tokens[3])
            elif name is not None and tokens[0] == "END" and tokens[1:2] == [name]:
                if masters[name][0] is None:
                    fail(f"{path}: MACRO {name} has no SIZE")
                name = None
    return masters


def read_def(path):
    """Components and core box of a layout."""
    if not Path(path).exists():
        fail(f"missing layout {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS")
    dbu = int(units.group(1))
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        fail(f"{path} has no rows")
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    found = []
    for entry in match.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        parsed = COMPONENT.match(entry)
        if not parsed:
            fail(f"unparsed component entry of {path}: {entry[:80]}")
        found.append((parsed.group(1), parsed.group(2)))
    if len(found) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} components and holds {len(found)}")
    return found, rows, dbu


def core_box(rows, dbu, masters):
    """Box around every row, in um."""
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in masters or masters[site][1] is None:
            fail(f"no size of row site {site}")
        width, height = masters[site][0], masters[site][1]
        x0, y0 = int(x) / dbu, int(y) / dbu
        boxes.append((x0, y0, x0 + (int(count_x) - 1) * int(step_x) / dbu + width,
                      y0 + (int(count_y) - 1) * int(step_y) / dbu + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_sites(paths):
    """SITE sizes of the technology LEF, kept beside the macros."""
    sites = {}
    for path in paths:
        name = None
        for line in open(path):
            tokens = line.split()
            if tokens[:1] == ["SITE"]:
                name = tokens[1]
            elif name is not None and tokens[:1] == ["SIZE"]:
                sites.setdefault(name, [float(tokens[1]), float(tokens[3]), "SITE"])
                name = None
    return sites


def figures(components, masters, physical, where):
    cells = flops = macros = 0
    cell_area = macro_area = 0.0
    counted = {}
    for _, master in components:
        if master not in masters:
            fail(f"no LEF for {master} of {where}")
        width, height, kind = masters[master]
        if kind == "BLOCK":
            macros += 1
            macro_area += width * height
            counted[master] = counted.get(master, 0) + 1
        elif master.startswith(physical):
            continue
        else:
            cells += 1
            cell_area += width * height
            flops += bool(FLOP.match(master))
    return cells, flops, cell_area, macros, macro_area, counted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True, help="lane floorplan after the scan swap")
    parser.add_argument("--top-def", required=True, help="top floorplan after the scan swap")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, cells, SRAM and lane abstract")
    parser.add_argument("--lane-master", default="imd4_lane")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--physical", nargs="*", default=["TAPCELL", "FILLER", "DECAP"])
    parser.add_argument("--target-pct", type=float, default=50.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--whole-out", required=True, help="utilization line of the whole block")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters = read_sites(args.lef)
    masters.update(read_lef(args.lef))
    physical = tuple(args.physical)
    lane_components, lane_rows, lane_dbu = read_def(args.lane_def)
    top_components, top_rows, top_dbu = read_def(args.top_def)
    lane = figures(lane_components, masters, physical, args.lane_def)
    top = figures(top_components, masters, physical, args.top_def)
    lane_core = core_box(lane_rows, lane_dbu, masters)
    top_core = core_box(top_rows, top_dbu, masters)
    lane_core_area = (lane_core[2] - lane_core[0]) * (lane_core[3] - lane_core[1])
    top_core_area = (top_core[2] - top_core[0]) * (top_core[3] - top_core[1])

    placed_lanes = top[5].get(args.lane_master, 0)
    if placed_lanes != args.lanes:
        fail(f"{args.top_def} holds {placed_lanes} {args.lane_master} instances, expected {args.lanes}")
    lane_width, lane_height, _ = masters[args.lane_master]
    lane_outline = lane_width * lane_height
    if set(top[5]) != {args.lane_master}:
        fail(f"{args.top_def} holds macros other than the lanes: {sorted(set(top[5]) - {args.lane_master})}")

    # Whole block: the top's own cells and every lane's cells and SRAMs
    whole_cells = top[0] + args.lanes * lane[0]
    whole_flops = top[1] + args.lanes * lane[1]
    whole_cell_area = top[2] + args.lanes * lane[2]
    whole_macros = args.lanes * lane[3]
    whole_macro_area = args.lanes * lane[4]
    whole = 100.0 * (whole_cell_area + whole_macro_area) / top_core_area
    lane_pct = 100.0 * (lane[2] + lane[4]) / lane_core_area
    top_free = top_core_area - args.lanes * lane_outline
    top_pct = 100.0 * top[2] / top_free

    Path(args.whole_out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.whole_out).write_text(
        f"# def {args.top_def} and {args.lanes} x {args.lane_def}\n"
        f"cells {whole_cells} flops {whole_flops} cell_area_um2 {whole_cell_area:.3f} macros {whole_macros} "
        f"macro_area_um2 {whole_macro_area:.3f} core_area_um2 {top_core_area:.3f}\n")

    lines = ["Starting utilization of the four-lane block",
             f"lane floorplan: {args.lane_def}", f"top floorplan:  {args.top_def}",
             "Standard cells of the scan netlists and the SRAMs, taps, fill and decap left out.",
             "The top's own cells count against its rows outside the lane outlines.", "",
             f"{'level':<12} {'cells':>7} {'flops':>6} {'cell_um2':>10} {'macros':>6} {'macro_um2':>10} "
             f"{'area_um2':>10} {'util_pct':>8}",
             f"{'lane':<12} {lane[0]:>7} {lane[1]:>6} {lane[2]:>10.1f} {lane[3]:>6} {lane[4]:>10.1f} "
             f"{lane_core_area:>10.1f} {lane_pct:>8.2f}",
             f"{'top':<12} {top[0]:>7} {top[1]:>6} {top[2]:>10.1f} {0:>6} {0.0:>10.1f} "
             f"{top_free:>10.1f} {top_pct:>8.2f}",
             f"{'whole block':<12} {whole_cells:>7} {whole_flops:>6} {whole_cell_area:>10.1f} {whole_macros:>6} "
             f"{whole_macro_area:>10.1f} {top_core_area:>10.1f} {whole:>8.2f}",
             "",
             f"top core {top_core[2] - top_core[0]:.2f} x {top_core[3] - top_core[1]:.2f} um, "
             f"lane outline {lane_width:.2f} x {lane_height:.2f} um, {args.lanes} lanes"]
    good = abs(whole - args.target_pct) <= args.tolerance_pct
    verdict = (f"utilization: {'PASS' if good else 'FAIL'}, whole block {whole:.2f}% "
               f"(within {args.tolerance_pct:.0f} point of {args.target_pct:.0f}%), lane {lane_pct:.2f}%, "
               f"top's own rows {top_pct:.2f}%")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines + ["", verdict]) + "\n")
    print("\n".join(lines[6:10]))
    print(verdict)
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# drc_windows.py  Sign-off DRC windows that the change's nets cross
# ============================================================================
import argparse
import glob
import math
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import def_nets  # noqa: E402

# The sign-off DRC clips the die into a grid of this many windows.
GRID_COLUMNS = 28
GRID_ROWS = 14
# Layers that every clip holds where cells stand: active and M1
CENTRE_LAYERS = ((1, 0), (2, 0), (7, 0), (15, 0), (19, 0))


def fail(text):
    print(f"drc windows: FAIL, {text}")
    sys.exit(1)


def die_size(design):
    area = design.head.split("DIEAREA", 1)[1].split(";", 1)[0]
    numbers = [int(value) for value in area.replace("(", " ").replace(")", " ").split()]
    units = int(design.head.split("UNITS DISTANCE MICRONS", 1)[1].split(";", 1)[0])
    return max(numbers[0::2]) / units, max(numbers[1::2]) / units, units


def net_windows(entry, units, width, height):
    """Windows that the wire segments of one net entry touch."""
    windows = set()
    for _layer, _rules, points_text in def_nets.STATEMENT.findall(def_nets.wiring(entry)):
        points = []
        for x_text, y_text in def_nets.POINT.findall(points_text):
            x = points[-1][0] if x_text == "*" else int(x_text) / units
            y = points[-1][1] if y_text == "*" else int(y_text) / units
            points.append((x, y))
        if len(points) == 1:
            points.append(points[0])
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            for column in range(int(min(x0, x1) / width), int(max(x0, x1) / width) + 1):
                for row in range(int(min(y0, y1) / height), int(max(y0, y1) / height) + 1):
                    windows.add((column, row))
    return windows


def drawn_windows(folder, width, height):
    import klayout.db as db
    windows = {}
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        fail(f"no window clips in {folder}")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        centres = []
        for layer, datatype in CENTRE_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                box = region.bbox().to_dtype(layout.dbu)
                centres.append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
        if not centres:
            fail(f"{path} holds no cell layer to place it by")
        x = sorted(centre[0] for centre in centres)[len(centres) // 2]
        y = sorted(centre[1] for centre in centres)[len(centres) // 2]
        windows[(int(x / width), int(y / height))] = os.path.basename(path)
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="nets that the change routed again")
    parser.add_argument("--draw", action="append", default=[], help="NAME=FOLDER of a sign-off DRC run")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = def_nets.Design(args.def_path)
    die_width, die_height, units = die_size(design)
    width = die_width / GRID_COLUMNS
    height = die_height / GRID_ROWS
    crossed = {}
    for line in Path(args.nets).read_text().splitlines():
        if not line.strip():
            continue
        name = line.split()[0]
        if name not in design.entries:
            continue
        for window in net_windows(design.entries[name], units, width, height):
            crossed.setdefault(window, []).append(name)
    if not crossed:
        fail("the change's nets cross no window")

    draws = []
    for text in args.draw:
        name, folder = text.split("=", 1)
        draws.append((name, drawn_windows(folder, width, height)))
    lines = [f"# {len(crossed)} windows of {GRID_COLUMNS} x {GRID_ROWS} ({width:.3f} x {height:.3f} um) "
             "hold wires of the change",
             f"# draws: {' '.join(name for name, _ in draws)}",
             f"{'window':10s} {'x (um)':>16s} {'y (um)':>16s}  nets  draws"]
    missed = []
    for column, row in sorted(crossed, key=lambda window: (window[1], window[0])):
        covering = [name for name, windows in draws if (column, row) in windows]
        if not covering:
            missed.append((column, row))
        lines.append(f"c{column:02d}_r{row:02d}    {column * width:7.2f}-{(column + 1) * width:7.2f}  "
                     f"{row * height:7.2f}-{(row + 1) * height:7.2f}  {len(crossed[(column, row)]):4d}  "
                     f"{' '.join(covering) if covering else 'none'}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missed:
        print(f"drc windows: FAIL, {len(missed)} of {len(crossed)} windows with wires of the change were "
              f"not in any draw: {' '.join(f'c{c:02d}_r{r:02d}' for c, r in missed)}")
        sys.exit(1)
    print(f"drc windows: PASS, each of the {len(crossed)} windows with wires of the change was in a draw")


if __name__ == "__main__":
    main()

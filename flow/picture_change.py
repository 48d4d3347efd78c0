#!/usr/bin/env python3
# ============================================================================
# picture_change.py  Draws the change's nets over the layout picture
# ============================================================================
import argparse
import sys
from pathlib import Path

from picture_scale import read_png, write_png

import def_nets

NET_COLOUR = (255, 255, 0)
SPARE_COLOUR = (255, 255, 255)
HALO = 1.0
DIM = 0.35


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="nets that the change routed again")
    parser.add_argument("--connections", required=True, help="list of used spares")
    parser.add_argument("--factor", type=int, required=True)
    parser.add_argument("--crop", help="X0,Y0,X1,Y1 in um: draw this part of the die alone")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    design = def_nets.Design(args.def_path)
    units = int(design.head.split("UNITS DISTANCE MICRONS", 1)[1].split(";", 1)[0])
    area = design.head.split("DIEAREA", 1)[1].split(";", 1)[0]
    numbers = [int(value) / units for value in area.replace("(", " ").replace(")", " ").split()]
    die_x0, die_y0, die_x1, die_y1 = min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])

    # The block is dimmed so that the change's wires stand out
    image = read_png(args.source)
    image[..., :3] = (image[..., :3] * DIM).round()
    height, width = image.shape[:2]
    scale_x = width / (die_x1 - die_x0)
    scale_y = height / (die_y1 - die_y0)
    line = max(2, args.factor)

    def pixel(x, y):
        return int((x - die_x0) * scale_x), int((die_y1 - y) * scale_y)

    def paint(x0, y0, x1, y1, colour, thickness):
        left, top = pixel(min(x0, x1), max(y0, y1))
        right, bottom = pixel(max(x0, x1), min(y0, y1))
        left, top = max(0, left - thickness // 2), max(0, top - thickness // 2)
        right, bottom = min(width - 1, right + thickness // 2), min(height - 1, bottom + thickness // 2)
        for channel, value in enumerate(colour):
            image[top:bottom + 1, left:right + 1, channel] = value

    # Wires of the changed nets
    segments = 0
    for text in Path(args.nets).read_text().splitlines():
        if not text.strip():
            continue
        name = text.split()[0]
        if name not in design.entries:
            continue
        for _layer, _rules, points_text in def_nets.STATEMENT.findall(def_nets.wiring(design.entries[name])):
            points = []
            for x_text, y_text in def_nets.POINT.findall(points_text):
                x = points[-1][0] if x_text == "*" else int(x_text) / units
                y = points[-1][1] if y_text == "*" else int(y_text) / units
                points.append((x, y))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                paint(x0, y0, x1, y1, NET_COLOUR, line)
                segments += 1
    if segments == 0:
        sys.exit("picture_change.py: the changed nets have no wire segment")

    # Frames round the used spares
    used = set()
    for text in Path(args.connections).read_text().splitlines():
        fields = text.split("#", 1)[0].split()
        if fields and fields[0].startswith("spare_"):
            used.add(fields[0])
    placed = 0
    for text in design.section("COMPONENTS").splitlines():
        fields = text.split()
        if len(fields) > 2 and fields[0] == "-" and def_nets.unescape(fields[1]) in used:
            where = text.split("PLACED", 1)[-1] if "PLACED" in text else text.split("FIXED", 1)[-1]
            x, y = (int(value) / units for value in where.split("(", 1)[1].split(")", 1)[0].split())
            for x0, y0, x1, y1 in ((x - HALO, y - HALO, x + 1.0 + HALO, y - HALO),
                                   (x - HALO, y + 0.27 + HALO, x + 1.0 + HALO, y + 0.27 + HALO),
                                   (x - HALO, y - HALO, x - HALO, y + 0.27 + HALO),
                                   (x + 1.0 + HALO, y - HALO, x + 1.0 + HALO, y + 0.27 + HALO)):
                paint(x0, y0, x1, y1, SPARE_COLOUR, max(1, line // 2))
            placed += 1
    if placed != len(used):
        sys.exit(f"picture_change.py: {placed} of {len(used)} used spares found in the DEF")

    if args.crop:
        x0, y0, x1, y1 = (float(value) for value in args.crop.split(","))
        left, top = pixel(x0, y1)
        right, bottom = pixel(x1, y0)
        image = image[max(0, top):bottom, max(0, left):right]
        height, width = image.shape[:2]
    factor = args.factor
    rows, columns = height // factor, width // factor
    blocks = image[:rows * factor, :columns * factor].reshape(rows, factor, columns, factor, image.shape[2])
    write_png(args.target, blocks.mean(axis=(1, 3)).round())
    print(f"picture {columns} x {rows} px, {segments} wire segments of the change and {placed} used spares drawn")


if __name__ == "__main__":
    main()

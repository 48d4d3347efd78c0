#!/usr/bin/env python3
# ============================================================================
# picture_spares.py  Marks the spare clusters on the layout picture
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

from picture_scale import read_png, write_png

COMPONENT = re.compile(r"^\s*-\s+(spare_r\d+_c\d+)_\S+\s+\S+\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", re.M)
MARK = (255, 255, 255)
HALO = 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--factor", type=int, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    units, die = UNITS.search(text), DIEAREA.search(text)
    if not units or not die:
        sys.exit(f"picture_spares.py: {args.def_path} has no UNITS or DIEAREA line")
    dbu = float(units.group(1))
    die_x0, die_y0, die_x1, die_y1 = (int(value) / dbu for value in die.groups())

    # Cluster boxes from the cells' origins, one row height above the top
    boxes = {}
    for cluster, x, y in COMPONENT.findall(text):
        x, y = int(x) / dbu, int(y) / dbu
        x0, y0, x1, y1 = boxes.get(cluster, (x, y, x, y))
        boxes[cluster] = (min(x0, x), min(y0, y), max(x1, x + 1.35), max(y1, y + 0.27))
    if not boxes:
        sys.exit(f"picture_spares.py: {args.def_path} holds no spare cluster")

    # The picture spans the die exactly
    image = read_png(args.source)
    height, width = image.shape[:2]
    scale_x = width / (die_x1 - die_x0)
    scale_y = height / (die_y1 - die_y0)
    line = max(2, args.factor * 2)
    for x0, y0, x1, y1 in boxes.values():
        left = int((x0 - HALO - die_x0) * scale_x)
        right = int((x1 + HALO - die_x0) * scale_x)
        top = int((die_y1 - y1 - HALO) * scale_y)
        bottom = int((die_y1 - y0 + HALO) * scale_y)
        left, top = max(0, left), max(0, top)
        right, bottom = min(width - 1, right), min(height - 1, bottom)
        for channel, value in enumerate(MARK):
            image[top:top + line, left:right + 1, channel] = value
            image[bottom - line + 1:bottom + 1, left:right + 1, channel] = value
            image[top:bottom + 1, left:left + line, channel] = value
            image[top:bottom + 1, right - line + 1:right + 1, channel] = value

    factor = args.factor
    rows, columns = height // factor, width // factor
    blocks = image[:rows * factor, :columns * factor].reshape(rows, factor, columns, factor, image.shape[2])
    write_png(args.target, blocks.mean(axis=(1, 3)).round())
    print(f"picture {columns} x {rows} px, {len(boxes)} spare clusters marked")


if __name__ == "__main__":
    main()

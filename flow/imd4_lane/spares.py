#!/usr/bin/env python3
# ============================================================================
# spares.py  Spare cluster sites on a grid over the lane
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from flow_settings import number, read_settings  # noqa: E402

ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", re.M)
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", re.M)


def fail(message):
    sys.exit(f"spares.py: {message}")


def read_rows(def_path):
    text = Path(def_path).read_text()
    units = UNITS.search(text)
    if not units:
        fail(f"{def_path} has no UNITS line")
    dbu = float(units.group(1))
    rows = []
    for x, y, count, step in ROW.findall(text):
        x0 = int(x) / dbu
        rows.append((x0, int(y) / dbu, x0 + int(count) * int(step) / dbu))
    if not rows:
        fail(f"{def_path} has no rows")
    return rows


def read_macros(path):
    macros = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 8:
            macros.append(tuple(float(value) for value in fields[4:8]))
    if not macros:
        fail(f"{path} lists no SRAM")
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    rows = read_rows(args.def_path)
    macros = read_macros(args.macros)
    width = number(settings, "core_width")
    height = number(settings, "core_height")
    row_height = number(settings, "row_height")

    # Keep-outs: SRAM pin channels with their approach, and the clock
    # trunk's station in the middle of the lane
    channel = number(settings, "macro_pin_channel") + number(settings, "spare_channel_margin")
    halo = number(settings, "macro_halo")
    keepouts = [(mx0 - channel, my0 - halo, mx0, my1 + halo) for mx0, my0, mx1, my1 in macros]
    box_x, box_y = (float(value) for value in settings["spare_station_box"].split())
    station = (width / 2, height / 2)
    gate_block = 2.0 + 8 * number(settings, "gate_pitch_x")
    keepouts.append((station[0] - box_x, station[1] - box_y, station[0] + gate_block + box_x, station[1] + box_y))

    # The bus band, where no clock sink may stand, and the edge rows, whose
    # rails have no via stack
    band_low, band_high = (float(value) for value in settings["bus_band"].split())
    keepouts.append((0.0, band_low, width, band_high))
    keepouts.append((0.0, 0.0, width, row_height))
    keepouts.append((0.0, height - row_height, width, height))

    pieces = {}
    for row_x0, row_y, row_x1 in rows:
        pieces.setdefault(round(row_y / row_height), []).append((row_x0, row_x1))

    def on_rows(x, y, half_width):
        index = int(y / row_height + 0.001)
        return any(x0 <= x - half_width and x + half_width <= x1 for x0, x1 in pieces.get(index, []))

    span_x, span_y = (float(value) for value in settings["spare_cluster_box"].split())

    def free(x, y):
        for box in keepouts:
            if box[0] - span_x / 2 < x < box[2] + span_x / 2 and box[1] - span_y / 2 < y < box[3] + span_y / 2:
                return False
        return all(on_rows(x, y + offset * row_height, span_x / 2) for offset in (-1, 0, 1))

    # Grid nodes by row, each moved along x to the nearest free place. A
    # node over an SRAM has no place and is left out.
    grid_rows = [float(value) for value in settings["spare_rows"].split()]
    pitch = number(settings, "spare_pitch")
    if pitch > number(settings, "spare_reach"):
        fail(f"a pitch of {pitch} um is beyond the reach")
    shift_limit = number(settings, "spare_shift")
    step = number(settings, "site_width")
    count = max(1, round(width / pitch))
    clusters = []
    for row_index, y in enumerate(grid_rows):
        offset = 0.5 if row_index % 2 == 0 else 0.25
        for column in range(count + (row_index % 2)):
            aim = (column + offset) * width / count
            if aim > width:
                continue
            place = None
            for shift in range(0, int(shift_limit / step) + 1):
                for x in (aim - shift * step, aim + shift * step):
                    if place is None and free(x, y):
                        place = x
                if place is not None:
                    break
            if place is not None:
                clusters.append([row_index, place, y])

    # Reach from every row point, and clusters added where it is short
    samples = []
    for index in sorted(pieces)[::4] + [max(pieces)]:
        for row_x0, row_x1 in pieces[index]:
            x = row_x0 + 0.25
            while x < row_x1:
                samples.append((x, (index + 0.5) * row_height))
                x += 1.0
            samples.append((row_x1 - 0.25, (index + 0.5) * row_height))
    allowance = number(settings, "spare_allowance")
    aim_reach = number(settings, "spare_reach") - allowance
    reach = [min(abs(x - c[1]) + abs(y - c[2]) for c in clusters) for x, y in samples]

    added = 0
    while max(reach) > aim_reach:
        worst = samples[reach.index(max(reach))]
        if added >= 8:
            fail(f"reach {max(reach):.1f} um at ({worst[0]:.1f}, {worst[1]:.1f}) after 8 added clusters")
        short = [point for point, value in zip(samples, reach) if value > aim_reach]
        candidates = [point for point in samples
                      if abs(point[0] - worst[0]) + abs(point[1] - worst[1]) <= aim_reach and free(*point)]
        if not candidates:
            fail(f"no free place within {aim_reach:.1f} um of ({worst[0]:.1f}, {worst[1]:.1f})")
        near = max(candidates, key=lambda c: sum(
            1 for point in short if abs(point[0] - c[0]) + abs(point[1] - c[1]) <= aim_reach))
        row_index = min(range(len(grid_rows)), key=lambda k: abs(grid_rows[k] - near[1]))
        clusters.append([row_index, near[0], near[1]])
        reach = [min(old, abs(x - near[0]) + abs(y - near[1])) for old, (x, y) in zip(reach, samples)]
        added += 1

    # Names by grid row and column, west to east
    clusters.sort(key=lambda c: (c[0], c[1]))
    columns = {}
    lines = ["# generated by flow/imd4_lane/spares.py: spare cluster sites, name x y (um)", "set spare_clusters {"]
    for row_index, x, y in clusters:
        column = columns.get(row_index, 0)
        columns[row_index] = column + 1
        lines.append(f"  spare_r{row_index}_c{column:02d} {x:.3f} {y:.3f}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    worst = samples[reach.index(max(reach))]
    row_area = sum((x1 - x0) * row_height for x0, _, x1 in rows)
    report = [
        f"clusters {len(clusters)} (grid {len(clusters) - added}, added for reach {added})",
        f"reach sampled at {len(samples)} points on every row piece of every fourth row",
        f"row area {row_area:.0f} um2, {row_area / len(clusters):.0f} um2 a cluster",
        f"planned reach {max(reach):.1f} um at ({worst[0]:.1f}, {worst[1]:.1f}), "
        f"{allowance:.1f} um kept for the cluster's spread",
    ]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()

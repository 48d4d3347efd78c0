#!/usr/bin/env python3
# ============================================================================
# spares.py  Spare cluster sites on a grid over the rows
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

from flow_settings import number, read_settings

ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", re.M)
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", re.M)
PIN_PLACE = re.compile(r"place_pin\s+-pin_name\s+\{?([^\s{}]+)\}?\s+-layer\s+\S+\s+-location\s+\{?([-0-9.]+)\s+([-0-9.]+)")


def fail(message):
    sys.exit(f"spares.py: {message}")


def tcl_list(settings, name):
    value = settings.get(name)
    if value is None:
        fail(f"setting {name} is missing")
    return re.findall(r"\{([^{}]*)\}|(\S+)", value)


def flat(settings, name):
    return [first or second for first, second in tcl_list(settings, name)]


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


def read_outline(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def read_macros(path):
    macros = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 8:
            macros.append(tuple(float(value) for value in fields[4:8]))
    if not macros:
        fail(f"{path} lists no SRAM")
    return macros


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    outline = read_outline(args.outline)
    rows = read_rows(args.def_path)
    macros = read_macros(args.macros)
    llx, lly = outline["core_llx"], outline["core_lly"]
    width, height = outline["core_width"], outline["core_height"]
    urx, ury = llx + width, lly + height
    row_height = number(settings, "row_height")

    # Keep-outs: SRAM pin channels and their approach
    channel = number(settings, "macro_pin_channel") + number(settings, "spare_channel_margin")
    halo = number(settings, "macro_halo")
    keepouts = []
    for mx0, my0, mx1, my1 in macros:
        keepouts.append(("pin channel", (mx0 - channel, my0 - halo, mx0, my1 + halo)))

    # Bus repeater bands along the south side
    for low, high in (pair.split() for pair in flat(settings, "spare_bus_bands")):
        keepouts.append(("bus band", (llx, lly + float(low), urx, lly + float(high))))

    # Placement fences of the bus stages and the west input registers
    bus_top = lly + number(settings, "bus_pin_share") * height + 1.0
    bus_band = number(settings, "bus_band_width")
    keepouts.append(("bus stage", (llx, lly, llx + bus_band, bus_top)))
    keepouts.append(("bus stage", (urx - bus_band, lly, urx, bus_top)))
    keepouts.append(("west band", (llx, bus_top, llx + number(settings, "west_band_width"), ury)))

    # Clock stations, gate stations and taps of the core trunk, the bus
    # trunk's buffers and the ring clock root
    box_x, box_y = (float(value) for value in flat(settings, "spare_station_box"))
    lane_count = len({int(fields.split()[2]) for fields in Path(args.macros).read_text().splitlines() if fields.strip()})
    lane_width = width / lane_count
    mid = lly + height / 2.0
    stations = [llx + number(settings, "west_station_x")]
    stations += [llx + (lane + 0.5) * lane_width for lane in range(lane_count)]
    gate_block = 2.0 + 8 * number(settings, "gate_pitch_x")
    for x in stations:
        keepouts.append(("clock station", (x - box_x, mid - box_y, x + gate_block + box_x, mid + box_y)))
        for share in (0.25, 0.75):
            y = lly + share * height
            keepouts.append(("clock tap", (x - box_x, y - box_y, x + box_x, y + box_y)))
    hub = llx + width / 2.0
    for x in (llx + 1.0, (llx + hub) / 2.0, hub):
        keepouts.append(("clock trunk", (x - box_x, mid - box_y, x + box_x, mid + box_y)))
    bus_y = number(settings, "bus_trunk_y")
    bus_points = [llx + 1.0, llx + 2.0, urx - 2.0] + [llx + lane * lane_width for lane in range(1, lane_count)]
    for x in bus_points:
        keepouts.append(("bus clock", (x - box_x, bus_y - box_y, x + box_x, bus_y + box_y)))
    ring = [match for match in PIN_PLACE.findall(Path(args.pins).read_text()) if match[0] == "ring_clk"]
    if not ring:
        fail(f"{args.pins} does not place ring_clk")
    ring_x = float(ring[0][1])
    keepouts.append(("clock trunk", (ring_x - box_x, ury - 2.0 - box_y, ring_x + box_x, ury)))

    # Free row points, every site pitch along each row piece
    pieces = {}
    for row_x0, row_y, row_x1 in rows:
        pieces.setdefault(round((row_y - lly) / row_height), []).append((row_x0, row_x1))

    def on_rows(x, y, half_width):
        index = int((y - lly) / row_height + 0.001)
        return any(x0 <= x - half_width and x + half_width <= x1 for x0, x1 in pieces.get(index, []))

    span_x, span_y = (float(value) for value in flat(settings, "spare_cluster_box"))

    def free(x, y):
        for _, box in keepouts:
            if box[0] - span_x / 2 < x < box[2] + span_x / 2 and box[1] - span_y / 2 < y < box[3] + span_y / 2:
                return False
        return all(on_rows(x, y + offset * row_height, span_x / 2) for offset in (-1, 0, 1))

    # Grid nodes by row, moved along x to the nearest free place
    grid_rows = [float(value) for value in flat(settings, "spare_rows")]
    pitches = [float(value) for value in flat(settings, "spare_pitch")]
    if len(grid_rows) != len(pitches):
        fail("spare_rows and spare_pitch differ in length")
    shift_limit = number(settings, "spare_shift")
    step = number(settings, "site_width")
    clusters = []
    for row_index, (row_y, pitch) in enumerate(zip(grid_rows, pitches)):
        if pitch > number(settings, "spare_reach"):
            fail(f"grid row {row_index} has a pitch of {pitch} um")
        y = lly + row_y
        count = max(1, round(width / pitch))
        offset = 0.25 if row_index % 2 == 0 else 0.75
        for column in range(count):
            aim = llx + (column + offset) * width / count
            place = None
            for shift in range(0, int(shift_limit / step) + 1):
                for x in (aim - shift * step, aim + shift * step):
                    if place is None and free(x, y):
                        place = x
                if place is not None:
                    break
            if place is not None:
                clusters.append([row_index, column, place, y])

    # Reach from every row point, and clusters added where it is short
    samples = []
    for index in sorted(pieces)[::4] + [max(pieces)]:
        for row_x0, row_x1 in pieces[index]:
            x = row_x0 + 0.25
            while x < row_x1:
                samples.append((x, lly + (index + 0.5) * row_height))
                x += 1.0
            samples.append((row_x1 - 0.25, lly + (index + 0.5) * row_height))
    allowance = number(settings, "spare_allowance")
    aim_reach = number(settings, "spare_reach") - allowance
    reach = [min(abs(x - c[2]) + abs(y - c[3]) for c in clusters) for x, y in samples]

    added = 0
    while max(reach) > aim_reach:
        worst = samples[reach.index(max(reach))]
        if added >= 16:
            fail(f"reach {max(reach):.1f} um at ({worst[0]:.1f}, {worst[1]:.1f}) after 16 added clusters")
        short = [point for point, value in zip(samples, reach) if value > aim_reach]
        candidates = [point for point in samples
                      if abs(point[0] - worst[0]) + abs(point[1] - worst[1]) <= aim_reach and free(*point)]
        if not candidates:
            fail(f"no free place within {aim_reach:.1f} um of ({worst[0]:.1f}, {worst[1]:.1f})")
        near = max(candidates, key=lambda c: sum(
            1 for point in short if abs(point[0] - c[0]) + abs(point[1] - c[1]) <= aim_reach))
        row_index = min(range(len(grid_rows)), key=lambda k: abs(lly + grid_rows[k] - near[1]))
        clusters.append([row_index, 100 + added, near[0], near[1]])
        reach = [min(old, abs(x - near[0]) + abs(y - near[1])) for old, (x, y) in zip(reach, samples)]
        added += 1

    # Density of the detector and ring area against the uniform density
    sparse = [float(value) for value in flat(settings, "spare_sparse_area")]
    sparse_box = (llx + sparse[0], lly + sparse[1], llx + sparse[2], lly + sparse[3])
    row_area = sum((x1 - x0) * row_height for x0, _, x1 in rows)
    sparse_area = sum(
        max(0.0, min(x1, sparse_box[2]) - max(x0, sparse_box[0])) * row_height
        for x0, y, x1 in rows if sparse_box[1] <= y < sparse_box[3])
    sparse_count = sum(1 for c in clusters if inside(sparse_box, c[2], c[3]))
    uniform = len(clusters) / row_area
    sparse_share = (sparse_count / sparse_area) / uniform if sparse_area else 0.0
    if sparse_share < 2.0 / 3.0:
        fail(f"detector and ring area at {sparse_share:.2f} of the uniform density")

    # Names by grid row and column, west to east
    clusters.sort(key=lambda c: (c[0], c[2]))
    columns = {}
    lines = ["# generated by flow/spares.py: spare cluster sites, name x y (um)", "set spare_clusters {"]
    for row_index, _, x, y in clusters:
        column = columns.get(row_index, 0)
        columns[row_index] = column + 1
        lines.append(f"  spare_r{row_index}_c{column:02d} {x:.3f} {y:.3f}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    worst = samples[reach.index(max(reach))]
    report = [
        f"clusters {len(clusters)} (grid {len(clusters) - added}, added for reach {added})",
        f"reach sampled at {len(samples)} points on every row piece of every fourth row",
        f"row area {row_area:.0f} um2, {row_area / len(clusters):.0f} um2 a cluster",
        f"detector and ring area {sparse_area:.0f} um2, {sparse_count} clusters, "
        f"{sparse_share:.2f} of the uniform density",
        f"planned reach {max(reach):.1f} um at ({worst[0]:.1f}, {worst[1]:.1f}), "
        f"{allowance:.1f} um kept for the cluster's spread",
    ]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()

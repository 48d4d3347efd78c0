#!/usr/bin/env python3
# ============================================================================
# pins.py  Pin order and positions by interface and edge
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

from flow_settings import number, read_settings

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\?\S+?)\s*[;,]", re.M)
TRACKS = re.compile(r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")


def read_ports(netlist):
    text = Path(netlist).read_text()
    start = text.index("module imd_top")
    end = text.index("endmodule", start)
    ports = {}
    for direction, msb, lsb, name in PORT.findall(text[start:end]):
        split = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
        if split:
            ports.setdefault(split.group(1), (direction, []))[1].append(int(split.group(2)))
        elif msb:
            low, high = sorted((int(msb), int(lsb)))
            ports[name] = (direction, list(range(low, high + 1)))
        else:
            ports[name] = (direction, None)
    for name, (direction, indices) in ports.items():
        if indices:
            indices.sort()
    return ports


def bits(ports, name, order=None):
    if name not in ports:
        sys.exit(f"pins.py: port {name} is missing from the netlist")
    indices = ports.pop(name)[1]
    if indices is None:
        return [name]
    return [f"{name}[{index}]" for index in (order or indices)]


def read_tracks(path):
    tracks = {}
    for layer, x_offset, x_pitch, y_offset, y_pitch in TRACKS.findall(Path(path).read_text()):
        tracks.setdefault(layer, (float(x_offset), float(x_pitch), float(y_offset), float(y_pitch)))
    return tracks


def read_outline(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def spread(names, low, high):
    if len(names) == 1:
        return [(names[0], (low + high) / 2)]
    step = (high - low) / (len(names) - 1)
    return [(name, low + index * step) for index, name in enumerate(names)]


def snap(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    outline = read_outline(args.outline)
    tracks = read_tracks(args.tracks)
    ports = read_ports(args.netlist)
    die_width = outline["die_width"]
    die_height = outline["die_height"]
    core_llx = outline["core_llx"]
    core_lly = outline["core_lly"]
    core_urx = core_llx + outline["core_width"]
    core_ury = core_lly + outline["core_height"]
    height = outline["core_height"]
    channel = number(settings, "macro_pin_channel")
    halo = number(settings, "macro_halo")

    # West edge, south to north: bus entry, clocks and reset, RX and frame timer
    bands = 4
    width = 14
    west_bus = bits(ports, "txb_in_data") + bits(ports, "txb_in_valid") + bits(ports, "bus_clk")
    west_clock = bits(ports, "core_clk") + bits(ports, "core_rst_n")
    west_rx = []
    for band in range(bands):
        lanes = range(width * band, width * band + width)
        west_rx += bits(dict(rx_valid=ports["rx_valid"]), "rx_valid", [band])
        west_rx += [f"rx_i[{index}]" for index in lanes] + [f"rx_q[{index}]" for index in lanes]
    for name in ("rx_valid", "rx_i", "rx_q"):
        ports.pop(name)
    west_rx += bits(ports, "frm_bin") + bits(ports, "frm_strobe")
    bus_top = core_lly + number(settings, "bus_pin_share") * height
    placements = {"west": [], "east": [], "north": [], "south": []}
    placements["west"] += spread(west_bus, core_lly + 1.0, bus_top)
    placements["west"] += spread(west_clock, core_lly + 0.49 * height, core_lly + 0.52 * height)
    placements["west"] += spread(west_rx, core_lly + 0.56 * height, core_ury - 1.0)

    # East edge: bus exit at the heights of the matching entry bits
    entry = dict(placements["west"])
    east_bus = bits(ports, "txb_out_data") + bits(ports, "txb_out_valid")
    for name in east_bus:
        placements["east"].append((name, entry[name.replace("txb_out", "txb_in")]))

    # North and south edges avoid the SRAM keep-outs
    macros = []
    for line in Path(args.macros).read_text().splitlines():
        fields = line.split()
        macros.append((float(fields[4]) - channel, float(fields[5]) - halo,
                       float(fields[6]) + halo, float(fields[7]) + halo))

    def free_spans(edge_y):
        blocked = sorted((x0, x1) for x0, y0, x1, y1 in macros if y0 <= edge_y <= y1)
        spans = []
        start = core_llx + 1.0
        for x0, x1 in blocked:
            if x0 > start:
                spans.append((start, x0))
            start = max(start, x1)
        if core_urx - 1.0 > start:
            spans.append((start, core_urx - 1.0))
        return spans

    # Ring on the north edge, in the free span nearest the middle
    ring = bits(ports, "ring_clk") + bits(ports, "ring_rst_n") + bits(ports, "ring_psel") \
        + bits(ports, "ring_penable") + bits(ports, "ring_pwrite") + bits(ports, "ring_paddr") \
        + bits(ports, "ring_pwdata") + bits(ports, "ring_prdata") + bits(ports, "ring_pready") \
        + bits(ports, "ring_pslverr")
    lane_count = len({line.split()[2] for line in Path(args.macros).read_text().splitlines()})
    lane_width = (core_urx - core_llx) / lane_count
    column = (core_llx + (lane_count // 2) * lane_width, core_llx + (lane_count // 2 + 1) * lane_width)
    north = [(max(x0, column[0]), min(x1, column[1])) for x0, x1 in free_spans(core_ury - 0.1)]
    low, high = max(north, key=lambda span: span[1] - span[0])
    placements["north"] += spread(ring, low + 0.5, high - 0.5)

    # Scan on the south edge, each chain's pair near its eighth of the width
    chains = int(settings["scan_chain_count"])
    south = free_spans(core_lly + 0.1)
    scan_in = bits(ports, "scan_in")
    scan_out = bits(ports, "scan_out")
    controls = bits(ports, "scan_en") + bits(ports, "scan_mode")
    groups = [[scan_in[k], scan_out[k]] for k in range(chains)]
    groups.insert(chains // 2, controls)
    targets = [core_llx + (index + 0.5) * (core_urx - core_llx) / len(groups) for index in range(len(groups))]
    for group, target in zip(groups, targets):
        span = min(south, key=lambda s: 0 if s[0] <= target <= s[1] else min(abs(s[0] - target), abs(s[1] - target)))
        centre = min(max(target, span[0] + 1.0), span[1] - 1.0)
        placements["south"] += spread(group, centre - 0.5, centre + 0.5)

    if ports:
        sys.exit(f"pins.py: ports without an edge: {sorted(ports)}")

    # Alternate two layers along each edge, centred on a track
    lines = ["# generated by pins.py"]
    for edge, pins in placements.items():
        layers = settings[f"pin_layers_{edge}"].split()
        pins.sort(key=lambda pin: pin[1])
        for index, (name, position) in enumerate(pins):
            layer = layers[index % len(layers)]
            x_offset, x_pitch, y_offset, y_pitch = tracks[layer]
            if edge in ("west", "east"):
                x = 0.0 if edge == "west" else die_width
                y = snap(position, y_offset, y_pitch)
            else:
                x = snap(position, x_offset, x_pitch)
                y = 0.0 if edge == "south" else die_height
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-force_to_die_boundary")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pins: " + ", ".join(f"{edge} {len(pins)}" for edge, pins in placements.items()))


if __name__ == "__main__":
    main()

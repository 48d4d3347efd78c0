#!/usr/bin/env python3
# ============================================================================
# pins.py  Pin order and positions of the four-lane top
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from flow_settings import number, read_settings  # noqa: E402

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\?\S+?)\s*[;,]", re.M)
TRACKS = re.compile(r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")


def fail(message):
    sys.exit(f"pins.py: {message}")


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not match:
        fail(f"module {top} is not in {netlist}")
    end = text.index("endmodule", match.start())
    ports = {}
    for direction, msb, lsb, name in PORT.findall(text[match.start():end]):
        split = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
        if split:
            ports.setdefault(split.group(1), (direction, []))[1].append(int(split.group(2)))
        elif msb:
            low, high = sorted((int(msb), int(lsb)))
            ports[name] = (direction, list(range(low, high + 1)))
        else:
            ports[name] = (direction, None)
    for direction, indices in ports.values():
        if indices:
            indices.sort()
    return ports


def bits(ports, name, order=None):
    if name not in ports:
        fail(f"port {name} is missing from the netlist")
    indices = ports.pop(name)[1]
    if indices is None:
        return [name]
    return [f"{name}[{index}]" for index in (order or indices)]


def read_tracks(path):
    tracks = {}
    for layer, x_offset, x_pitch, y_offset, y_pitch in TRACKS.findall(Path(path).read_text()):
        tracks.setdefault(layer, (float(x_offset), float(x_pitch), float(y_offset), float(y_pitch)))
    return tracks


def spread(names, low, high):
    if len(names) == 1:
        return [(names[0], (low + high) / 2)]
    step = (high - low) / (len(names) - 1)
    return [(name, low + index * step) for index, name in enumerate(names)]


def snap(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def pair(settings, name):
    values = settings[name].split()
    return float(values[0]), float(values[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lanes", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    tracks = read_tracks(args.tracks)
    ports = read_ports(args.netlist, settings["design_top"])
    die_width = number(settings, "die_width")
    die_height = number(settings, "die_height")
    lanes = []
    for line in Path(args.lanes).read_text().splitlines():
        fields = line.split()
        lanes.append((int(fields[2]), float(fields[4]), float(fields[5]), float(fields[6]), float(fields[7])))
    lanes.sort()
    if len(lanes) != int(settings["lane_count"]):
        fail(f"{len(lanes)} lanes in {args.lanes}, expected {settings['lane_count']}")
    placements = {"west": [], "east": [], "north": [], "south": []}

    # West edge, south to north: bus entry in the lanes' bus band, then the
    # bus clock, RX and frame timer, core clock and reset
    band_low, band_high = pair(settings, "bus_band_lane_y")
    lane_y = number(settings, "lane_y")
    bus_low, bus_high = lane_y + band_low, lane_y + band_high
    west_bus = bits(ports, "txb_in_data") + bits(ports, "txb_in_valid")
    placements["west"] += spread(west_bus, bus_low, bus_high)
    placements["west"] += spread(bits(ports, "bus_clk"), bus_high + 1.0, bus_high + 1.0)
    bands = 4
    width = 14
    west_rx = []
    for band in range(bands):
        lanes_of_band = range(width * band, width * band + width)
        west_rx += [f"rx_valid[{band}]"]
        west_rx += [f"rx_i[{index}]" for index in lanes_of_band] + [f"rx_q[{index}]" for index in lanes_of_band]
    for name in ("rx_valid", "rx_i", "rx_q"):
        bits(ports, name)
    west_rx += bits(ports, "frm_bin") + bits(ports, "frm_strobe")
    placements["west"] += spread(west_rx, *pair(settings, "west_rx_span"))
    placements["west"] += spread(bits(ports, "core_clk") + bits(ports, "core_rst_n"), *pair(settings, "west_clock_span"))

    # East edge: bus exit in the order of the entry bits, spread over the
    # height of the second stage
    placements["east"] += spread(bits(ports, "txb_out_data") + bits(ports, "txb_out_valid"),
                                 *pair(settings, "east_exit_span"))

    # North edge: the ring over the register file in the middle
    ring = bits(ports, "ring_clk") + bits(ports, "ring_rst_n") + bits(ports, "ring_psel") \
        + bits(ports, "ring_penable") + bits(ports, "ring_pwrite") + bits(ports, "ring_paddr") \
        + bits(ports, "ring_pwdata") + bits(ports, "ring_prdata") + bits(ports, "ring_pready") \
        + bits(ports, "ring_pslverr")
    placements["north"] += spread(ring, *pair(settings, "ring_pin_span"))

    # South edge: chains 2k and 2k+1 below lane k, whose chains they pass,
    # and the scan controls in the middle gap
    per_lane = int(settings["lane_chains_per_lane"])
    scan_in = bits(ports, "scan_in")
    scan_out = bits(ports, "scan_out")
    for lane, x0, y0, x1, y1 in lanes:
        for part in range(per_lane):
            chain = lane * per_lane + part
            centre = x0 + (x1 - x0) * (part + 1) / (per_lane + 1)
            placements["south"] += spread([scan_in[chain], scan_out[chain]], centre - 0.5, centre + 0.5)
    middle = (lanes[len(lanes) // 2 - 1][3] + lanes[len(lanes) // 2][1]) / 2
    placements["south"] += spread(bits(ports, "scan_en") + bits(ports, "scan_mode"), middle - 0.5, middle + 0.5)

    if ports:
        fail(f"ports without an edge: {sorted(ports)}")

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
    print("pins: " + ", ".join(f"{edge} {len(pins)}" for edge, pins in placements.items()))


if __name__ == "__main__":
    main()

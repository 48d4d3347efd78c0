#!/usr/bin/env python3
# ============================================================================
# damage_def.py  Plants one fault in a built DEF
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def stop(text):
    sys.exit(f"damage_def.py: {text}")


def name_pattern(name):
    """A DEF name as written, with or without the escapes before brackets."""
    return "".join(r"\\?" + re.escape(char) for char in name)


def section_span(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        stop(f"no {name} section")
    return match.start(1), match.end(1)


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        stop(f"found no {what}")
    return result


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def turn_orient(text, instance, orient):
    start, stop_at = section_span(text, "COMPONENTS")
    body = replace_once(text[start:stop_at],
                        rf"^(\s*-\s+{name_pattern(instance)}\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)\S+",
                        rf"\g<1>{orient}", f"placed component {instance}")
    return text[:start] + body + text[stop_at:]


def raise_slvt(text, share):
    start, stop_at = section_span(text, "COMPONENTS")
    lines = text[start:stop_at].split("\n")
    cells = [index for index, line in enumerate(lines)
             if re.match(r"\s*-\s+\S+\s+\S+_ASAP7_75t_L\b", line) and not any(word in line for word in PHYSICAL)]
    if not cells:
        stop("no LVT cells")
    step = 1.0 / share
    chosen = {cells[int(k * step)] for k in range(int(len(cells) * share))}
    for index in chosen:
        lines[index] = re.sub(r"_ASAP7_75t_L\b", "_ASAP7_75t_SL", lines[index], count=1)
    print(f"{len(chosen)} of {len(cells)} LVT cells turned SLVT")
    return text[:start] + "\n".join(lines) + text[stop_at:]


def rewire(text, instance, pin, other, other_pin):
    """Moves a pin off its net onto the net of another pin."""
    start, stop_at = section_span(text, "NETS")
    statements = text[start:stop_at].split(";\n")
    token = re.compile(rf"\(\s*{name_pattern(instance)}\s+{re.escape(pin)}\s*\)")
    target = re.compile(rf"\(\s*{name_pattern(other)}\s+{re.escape(other_pin)}\s*\)")
    source_index = next((k for k, s in enumerate(statements) if token.search(s.split("+")[0])), None)
    target_index = next((k for k, s in enumerate(statements) if target.search(s.split("+")[0])), None)
    if source_index is None or target_index is None:
        stop(f"no net with {instance} {pin} or with {other} {other_pin}")
    if source_index == target_index:
        stop("both pins are on one net already")
    found = token.search(statements[source_index])
    moved = found.group(0)
    statements[source_index] = statements[source_index][:found.start()] + statements[source_index][found.end():]
    anchor = target.search(statements[target_index])
    statements[target_index] = (statements[target_index][:anchor.end()] + " " + moved +
                                statements[target_index][anchor.end():])
    return text[:start] + ";\n".join(statements) + text[stop_at:]


def skip_flop(text, chains, chain, position):
    """Feeds the flop after the one at a chain position from the flop before it."""
    elements = []
    for line in Path(chains).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == str(chain):
            elements.append((fields[2].replace("\\", ""), fields[3]))
    if not 0 < position < len(elements) - 2:
        stop(f"chain {chain} has no flops around position {position}")
    around = elements[position - 1:position + 2]
    if not all(master.startswith("SDF") for _, master in around):
        stop(f"chain {chain} has a lockup latch or the output gate next to position {position}")
    print(f"chain {chain}: {around[1][0]} is left out")
    return rewire(text, around[2][0], "SI", around[0][0], "QN")


def drop_rows(text, share):
    """Keeps the rows in the lowest share of the core's height and drops the others."""
    rows = [(match, int(match.group(1))) for match in re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", text, re.M)]
    if not rows:
        stop("no rows")
    low = min(y for _, y in rows)
    high = max(y for _, y in rows)
    cut = low + share * (high - low)
    dropped = [match for match, y in rows if y > cut]
    for match in reversed(dropped):
        text = text[:match.start()] + text[match.end():]
    print(f"{len(dropped)} of {len(rows)} rows dropped")
    return text


def move_to_layer(text, net, old, new):
    """Puts the longest straight segment of a net on layer old onto layer new."""
    start, stop_at = section_span(text, "NETS")
    body = text[start:stop_at]
    found = re.search(rf"^\s*-\s+{name_pattern(net)}\s.*?;$", body, re.M | re.S)
    if not found:
        stop(f"no net {net}")
    statement = found.group(0)
    segment = re.compile(rf"((?:ROUTED|NEW) ){re.escape(old)}((?: TAPER)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \))\s*$", re.M)
    best = None
    for match in segment.finditer(statement):
        x0, y0 = int(match.group(3)), int(match.group(4))
        x1 = x0 if match.group(5) == "*" else int(match.group(5))
        y1 = y0 if match.group(6) == "*" else int(match.group(6))
        length = abs(x1 - x0) + abs(y1 - y0)
        if best is None or length > best[0]:
            best = (length, match)
    if best is None:
        stop(f"net {net} has no straight segment on {old}")
    match = best[1]
    statement = statement[:match.start()] + match.group(1) + new + match.group(2) + statement[match.end(2):]
    print(f"{net}: a segment of {best[0]} units moved from {old} to {new}")
    body = body[:found.start()] + statement + body[found.end():]
    return text[:start] + body + text[stop_at:]


def remove_cluster(text, cluster):
    """Deletes every component of a spare cluster and its pins on every net."""
    prefix = name_pattern(f"{cluster}_")
    start, stop_at = section_span(text, "COMPONENTS")
    lines = text[start:stop_at].split("\n")
    kept = [line for line in lines if not re.match(rf"\s*-\s+{prefix}\S*\s", line)]
    removed = len(lines) - len(kept)
    if removed == 0:
        stop(f"no component of {cluster}")
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = (text[:count.start(1)] + str(int(count.group(1)) - removed) + text[count.end(1):start] +
            "\n".join(kept) + text[stop_at:])
    start, stop_at = section_span(text, "NETS")
    body, pins = re.subn(rf"\(\s*{prefix}\S*\s+\S+\s*\)[ \t]*", "", text[start:stop_at])
    body = re.sub(r"^[ \t]+\n", "", body, flags=re.M)
    print(f"{cluster}: {removed} components and {pins} net pins deleted")
    return text[:start] + body + text[stop_at:]


def resize_and_connect(text, instance):
    """Gives a spare logic cell its x2 master and puts its output on the nearest cell's output net."""
    start, stop_at = section_span(text, "COMPONENTS")
    body = text[start:stop_at]
    found = re.search(rf"^(\s*-\s+{name_pattern(instance)}\s+)(\S+)x1(_ASAP7_75t_\w+)(\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\))",
                      body, re.M)
    if not found:
        stop(f"no placed x1 component {instance}")
    body = body[:found.start(2)] + f"{found.group(2)}x2{found.group(3)}" + body[found.end(3):]
    text = text[:start] + body + text[stop_at:]
    x, y = int(found.group(5)), int(found.group(6))
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             body, re.M):
        if not match.group(1).startswith("spare_"):
            places[match.group(1)] = abs(int(match.group(2)) - x) + abs(int(match.group(3)) - y)
    start, stop_at = section_span(text, "NETS")
    statements = text[start:stop_at].split(";\n")
    best = None
    for index, statement in enumerate(statements):
        if "USE CLOCK" in statement:
            continue
        for driver in re.findall(r"\(\s*(\S+)\s+Y\s*\)", statement.split("+")[0]):
            if driver in places and (best is None or places[driver] < best[0]):
                best = (places[driver], index, driver)
    if best is None:
        stop("no output net to connect")
    _, index, driver = best
    head = re.match(r"\s*-\s+\S+", statements[index])
    statements[index] = statements[index][:head.end()] + f" ( {instance} Y )" + statements[index][head.end():]
    print(f"{instance}: now {found.group(2)}x2{found.group(3)}, Y on the net of {driver} Y")
    return text[:start] + ";\n".join(statements) + text[stop_at:]


def listed_spare_pins(listing):
    """Spare pins of a list of used spares, as instance, pin and net."""
    if not Path(listing).exists():
        stop(f"missing list {listing}")
    rows = []
    for line in Path(listing).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if len(fields) == 3 and re.match(r"spare_r\d+_c\d+_", fields[0]) and fields[2] != "-":
            rows.append((fields[0].replace("\\", ""), fields[1], fields[2]))
    if not rows:
        stop(f"{listing} lists no spare pin")
    return rows


def listed_spare_pin(listing, row):
    rows = listed_spare_pins(listing)
    if not 1 <= row <= len(rows):
        stop(f"{listing} has {len(rows)} spare rows, not a row {row}")
    return rows[row - 1]


def used_spare_rewired(text, listing, row):
    """Puts a listed spare pin on its cluster's tie-low net instead of its listed net."""
    inst, pin, net = listed_spare_pin(listing, row)
    cluster = re.match(r"spare_r\d+_c\d+", inst).group(0)
    if net == f"{cluster}_low":
        stop(f"{inst} {pin} is listed on {net} already")
    print(f"{inst} {pin}: moved onto {cluster}_low, listed on {net}")
    return rewire(text, inst, pin, f"{cluster}_tielo_0", "L")


def listed_pin_open(text, listing, row):
    """Takes a listed spare pin off every net."""
    inst, pin, net = listed_spare_pin(listing, row)
    start, stop_at = section_span(text, "NETS")
    statements = text[start:stop_at].split(";\n")
    token = re.compile(rf"\(\s*{name_pattern(inst)}\s+{re.escape(pin)}\s*\)[ \t]*")
    index = next((k for k, s in enumerate(statements) if token.search(s.split("+")[0])), None)
    if index is None:
        stop(f"{inst} {pin} is on no net")
    found = token.search(statements[index])
    statements[index] = statements[index][:found.start()] + statements[index][found.end():]
    print(f"{inst} {pin}: left open, listed on {net}")
    return text[:start] + ";\n".join(statements) + text[stop_at:]


def supply_via_moved(text, net, cut):
    """Moves the first via of a supply net with a cut on one layer by one track of the metal above."""
    start, stop_at = section_span(text, "VIAS")
    names = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", text[start:stop_at], re.M):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
        rects = re.findall(r"\+ RECT (\S+)", match.group(2))
        if layers and layers.group(2) == cut:
            names[match.group(1)] = layers.group(3)
        elif cut in rects:
            names[match.group(1)] = [layer for layer in rects if layer != cut][-1]
    if not names:
        stop(f"no via with a cut on {cut} among the DEF's vias")
    start, stop_at = section_span(text, "SPECIALNETS")
    body = text[start:stop_at]
    found = re.search(rf"^\s*-\s+{name_pattern(net)}\s.*?;$", body, re.M | re.S)
    if not found:
        stop(f"no special net {net}")
    statement = found.group(0)
    via = re.compile(r"(\(\s*)(-?\d+)(\s+-?\d+\s*\)\s+)(\S+)\s*$", re.M)
    match = next((m for m in via.finditer(statement) if m.group(4) in names), None)
    if match is None:
        stop(f"{net} has no via with a cut on {cut}")
    layer = names[match.group(4)]
    tracks = re.search(rf"^TRACKS X -?\d+ DO \d+ STEP (\d+) LAYER {re.escape(layer)} ;", text, re.M)
    if not tracks:
        stop(f"no X tracks on {layer}")
    x = int(match.group(2))
    moved = x + int(tracks.group(1))
    statement = statement[:match.start(2)] + str(moved) + statement[match.end(2):]
    print(f"{net}: via {match.group(4)} at x {x} moved to {moved}, one {layer} track")
    body = body[:found.start()] + statement + body[found.end():]
    return text[:start] + body + text[stop_at:]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    faults = parser.add_subparsers(dest="fault", required=True)
    orient = faults.add_parser("orient", help="turn a placed instance")
    orient.add_argument("instance")
    orient.add_argument("orient")
    slvt = faults.add_parser("slvt", help="turn a share of the LVT cells into SLVT")
    slvt.add_argument("share", type=float)
    wire = faults.add_parser("rewire", help="move a pin onto the net of another pin")
    wire.add_argument("instance")
    wire.add_argument("pin")
    wire.add_argument("other")
    wire.add_argument("other_pin")
    skip = faults.add_parser("skip", help="leave one flop out of a scan chain")
    skip.add_argument("chains", help="chain list of the layout")
    skip.add_argument("chain", type=int)
    skip.add_argument("position", type=int)
    rows = faults.add_parser("rows", help="drop the rows above a share of the core's height")
    rows.add_argument("share", type=float)
    layer = faults.add_parser("layer", help="move a net's longest segment to another layer")
    layer.add_argument("net")
    layer.add_argument("old")
    layer.add_argument("new")
    removed = faults.add_parser("spare_cluster_removed", help="delete a spare cluster's cells and net pins")
    removed.add_argument("cluster")
    resized = faults.add_parser("spare_resized_connected", help="size a spare up and connect its output")
    resized.add_argument("instance")
    rewired = faults.add_parser("spare_used_rewired", help="put a listed spare pin on its cluster's tie-low net")
    rewired.add_argument("listing", help="list of used spares")
    rewired.add_argument("row", type=int, nargs="?", default=1, help="spare row of the list, from 1")
    opened = faults.add_parser("spare_listed_open", help="take a listed spare pin off its net")
    opened.add_argument("listing", help="list of used spares")
    opened.add_argument("row", type=int, nargs="?", default=1, help="spare row of the list, from 1")
    via_moved = faults.add_parser("supply_via_moved", help="move a supply via by one track")
    via_moved.add_argument("net")
    via_moved.add_argument("cut", help="cut layer of the via, such as V2")
    args = parser.parse_args()

    path = Path(args.def_file)
    if not path.exists():
        stop(f"missing {path}")
    text = path.read_text()
    if args.fault == "orient":
        text = turn_orient(text, args.instance, args.orient)
    elif args.fault == "slvt":
        text = raise_slvt(text, args.share)
    elif args.fault == "rewire":
        text = rewire(text, args.instance, args.pin, args.other, args.other_pin)
    elif args.fault == "skip":
        text = skip_flop(text, args.chains, args.chain, args.position)
    elif args.fault == "rows":
        text = drop_rows(text, args.share)
    elif args.fault == "spare_cluster_removed":
        text = remove_cluster(text, args.cluster)
    elif args.fault == "spare_resized_connected":
        text = resize_and_connect(text, args.instance)
    elif args.fault == "spare_used_rewired":
        text = used_spare_rewired(text, args.listing, args.row)
    elif args.fault == "spare_listed_open":
        text = listed_pin_open(text, args.listing, args.row)
    elif args.fault == "supply_via_moved":
        text = supply_via_moved(text, args.net, args.cut)
    else:
        text = move_to_layer(text, args.net, args.old, args.new)
    path.write_text(text)
    print(f"damaged {path}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# supply_compare.py  Supply net geometry of two layouts
# ============================================================================
import argparse
import math
import sys
from collections import Counter, defaultdict
from pathlib import Path

SUPPLY_USES = ("POWER", "GROUND")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
BUCKET_UM = 2.0
SHOWN = 10


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
class Tech:
    def __init__(self):
        self.widths = {}
        self.types = {}
        self.order = {}
        self.vias = {}
        self.unsupported = {}


def read_tech(paths):
    tech = Tech()
    for path in paths:
        if not Path(path).exists():
            raise InputError(f"missing LEF {path}")
        block = None
        layer = None
        for line in open(path):
            tokens = line.split("#", 1)[0].replace(";", " ; ").split()
            if not tokens:
                continue
            if block is None:
                if tokens[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(tokens) > 1:
                    block = (tokens[0], tokens[1])
                    layer = None
                    if tokens[0] == "LAYER":
                        tech.order.setdefault(tokens[1], len(tech.order))
                    elif tokens[0] == "VIA":
                        tech.vias[tokens[1]] = []
                elif tokens[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block = (tokens[0], tokens[0])
                continue
            if tokens[:2] == ["END", block[1]]:
                block = None
                continue
            kind, name = block
            if kind == "LAYER" and tokens[0] == "WIDTH" and name not in tech.widths:
                tech.widths[name] = float(tokens[1])
            elif kind == "LAYER" and tokens[0] == "TYPE":
                tech.types[name] = tokens[1]
            elif kind == "VIA" and tokens[0] == "LAYER":
                layer = tokens[1]
            elif kind == "VIA" and tokens[0] == "RECT":
                if layer is None:
                    raise InputError(f"{path}: VIA {name} has a RECT before its LAYER")
                values = [float(token) for token in tokens[1:5]]
                tech.vias[name].append((layer, *values))
            elif kind == "VIA" and tokens[0] in ("POLYGON", "VIARULE"):
                tech.unsupported[name] = tokens[0]
    return tech


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
# A shape is (layer, x0, y0, x1, y1, nx, ny, px, py): one rectangle, repeated
# nx by ny times at the pitches px and py for the cut arrays of a via.
def rectangle(layer, x0, y0, x1, y1):
    return (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), 1, 1, 0, 0)


def turned(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def cuts(shape):
    layer, x0, y0, x1, y1, nx, ny, px, py = shape
    for j in range(ny):
        for i in range(nx):
            yield (x0 + i * px, y0 + j * py, x1 + i * px, y1 + j * py)


def size(shape):
    return shape[5] * shape[6]


def place_via(via, x, y, orient="N"):
    placed = []
    for shape in via:
        if orient == "N":
            layer, x0, y0, x1, y1, nx, ny, px, py = shape
            placed.append((layer, x0 + x, y0 + y, x1 + x, y1 + y, nx, ny, px, py))
            continue
        for c0, d0, c1, d1 in cuts(shape):
            a, b = turned(c0, d0, orient)
            c, d = turned(c1, d1, orient)
            placed.append(rectangle(shape[0], a + x, b + y, c + x, d + y))
    return placed


def half(value):
    """Exact to half a database unit, which odd widths and cut arrays need."""
    return round(value * 2) / 2


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
class Net:
    def __init__(self):
        self.use = None
        self.rule = None
        self.pins = set()
        self.shapes = defaultdict(Counter)


class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.vias = {}
        self.rules = {}
        self.nets = defaultdict(Net)


def statements(handle, path, section):
    """Statements of a section as token lists, from the line after its header."""
    tokens = []
    for line in handle:
        if line.startswith("END ") and line.split()[1] == section:
            if tokens:
                raise InputError(f"{path}: unfinished statement in {section}")
            return
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            if tokens[0] != "-":
                raise InputError(f"{path}: unparsed statement in {section}: {' '.join(tokens[:6])}")
            yield tokens
            tokens = []
    raise InputError(f"{path} ends inside {section}")


def point(tokens, index, last, path):
    """A point ( x y [ext] ) at index, with * taken from the last point."""
    try:
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        if len(values) not in (2, 3):
            raise ValueError
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        ext = int(values[2]) if len(values) == 3 else None
    except (ValueError, TypeError, IndexError):
        raise InputError(f"{path}: unparsed point {' '.join(tokens[index:index + 5])}") from None
    return (x, y, ext), end + 1


def segment(layer, width, start, end, default_ext, path):
    """The rectangle of a wire segment; each end extends by its own value or the default."""
    (x0, y0, e0), (x1, y1, e1) = start, end
    e0 = default_ext if e0 is None else e0
    e1 = default_ext if e1 is None else e1
    w = width / 2
    if x0 != x1 and y0 != y1:
        raise InputError(f"{path}: diagonal wire on {layer} from ({x0}, {y0}) to ({x1}, {y1})")
    if x0 != x1:
        (xa, ea), (xb, eb) = sorted([(x0, e0), (x1, e1)])
        box = rectangle(layer, half(xa - ea), half(y0 - w), half(xb + eb), half(y0 + w))
    elif y0 != y1:
        (ya, ea), (yb, eb) = sorted([(y0, e0), (y1, e1)])
        box = rectangle(layer, half(x0 - w), half(ya - ea), half(x0 + w), half(yb + eb))
    else:
        reach = max(w, e0, e1)
        box = rectangle(layer, half(x0 - reach), half(y0 - reach), half(x0 + reach), half(y0 + reach))
    return box if box[1] < box[3] and box[2] < box[4] else None


def via_shapes(layout, tech, name, path):
    if name in layout.vias:
        return layout.vias[name]
    if name in tech.unsupported:
        raise InputError(f"{path}: via {name} is a LEF {tech.unsupported[name]} via, which is not read")
    if name in tech.vias:
        dbu = layout.dbu
        shapes = [rectangle(layer, half(x0 * dbu), half(y0 * dbu), half(x1 * dbu), half(y1 * dbu))
                  for layer, x0, y0, x1, y1 in tech.vias[name]]
        layout.vias[name] = shapes
        return shapes
    raise InputError(f"{path}: via {name} is defined in neither the DEF nor the LEF")


def layer_after(via, layer, tech):
    """The routing layer on which a path goes on after a via."""
    metals = sorted({shape[0] for shape in via if tech.types.get(shape[0]) == "ROUTING"})
    if layer in metals and len(metals) == 2:
        return metals[1] if metals[0] == layer else metals[0]
    return layer


def read_via(tokens, path):
    name = tokens[1]
    options = {}
    rects = []
    index = 2
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise InputError(f"{path}: unparsed via {name} at {tokens[index]}")
        key = tokens[index + 1]
        index += 2
        if key == "RECT":
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            layer = tokens[index]
            first, index = point(tokens, index + 1, (0, 0), path)
            second, index = point(tokens, index, (0, 0), path)
            rects.append(rectangle(layer, first[0], first[1], second[0], second[1]))
        elif key in ("POLYGON", "PATTERN"):
            raise InputError(f"{path}: via {name} has a {key}, which is not read")
        else:
            values = []
            while index < len(tokens) - 1 and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            options[key] = values
    if "VIARULE" not in options:
        return name, rects
    try:
        width, height = (int(value) for value in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        space_x, space_y = (int(value) for value in options["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        raise InputError(f"{path}: unparsed via rule parameters of {name}") from None
    span_x = columns * width + (columns - 1) * space_x
    span_y = rows * height + (rows - 1) * space_y
    left, low = half(origin_x - span_x / 2), half(origin_y - span_y / 2)
    shapes = [(cut, left, low, left + width, low + height, columns, rows,
               width + space_x if columns > 1 else 0, height + space_y if rows > 1 else 0)]
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                          (top, top_x, top_y, offsets[2], offsets[3])):
        shapes.append(rectangle(layer, left - enclose_x + shift_x, low - enclose_y + shift_y,
                                left + span_x + enclose_x + shift_x, low + span_y + enclose_y + shift_y))
    return name, shapes + rects


def read_rule(tokens):
    widths = {}
    for index in range(len(tokens) - 3):
        if tokens[index] == "LAYER" and tokens[index + 2] == "WIDTH":
            widths[tokens[index + 1]] = int(tokens[index + 3])
    return tokens[1], widths


def read_wiring(tokens, index, net, layout, tech, special, path):
    """Shapes of one wiring statement from the layer after its status; returns the next index."""
    rule = layout.rules.get(net.rule, {}) if not special else {}

    def default_width(layer):
        if layer in rule:
            return rule[layer]
        if layer not in tech.widths:
            raise InputError(f"{path}: no width for layer {layer} in the LEF")
        return round(tech.widths[layer] * layout.dbu)

    def start_path(index):
        layer = tokens[index]
        index += 1
        if special:
            width = int(tokens[index])
            index += 1
        else:
            width = None
        return layer, width, index

    layer, width, index = start_path(index)
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            return index
        if token == "+":
            key = tokens[index + 1]
            if key in ("SHAPE", "MASK", "STYLE"):
                index += 3
                continue
            return index
        if token == "NEW":
            layer, width, index = start_path(index + 1)
            last = None
        elif token in ("TAPER", "VIRTUAL"):
            index += 1
            if token == "VIRTUAL":
                last, index = point(tokens, index, last, path)
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            here, index = point(tokens, index, last, path)
            if last is not None:
                wire_width = width if special else default_width(layer)
                shape = segment(layer, wire_width, last, here, 0 if special else wire_width / 2, path)
                if shape:
                    net.shapes[layer][shape] += 1
            last = here
        elif token == "RECT" and not special:
            try:
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            except ValueError:
                raise InputError(f"{path}: unparsed RECT in the wiring of a net") from None
            if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise InputError(f"{path}: unparsed RECT in the wiring of a net")
            shape = rectangle(layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)
            net.shapes[layer][shape] += 1
            index += 7
        else:
            if last is None:
                raise InputError(f"{path}: via {token} without a point")
            via = via_shapes(layout, tech, token, path)
            index += 1
            orient = "N"
            if not special and index < len(tokens) and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            repeat = (1, 1, 0, 0)
            if special and index < len(tokens) and tokens[index] == "DO":
                try:
                    repeat = (int(tokens[index + 1]), int(tokens[index + 3]), int(tokens[index + 5]),
                              int(tokens[index + 6]))
                except (ValueError, IndexError):
                    raise InputError(f"{path}: unparsed via array of {token}") from None
                index += 7
            for j in range(repeat[1]):
                for i in range(repeat[0]):
                    for shape in place_via(via, last[0] + i * repeat[2], last[1] + j * repeat[3], orient):
                        net.shapes[shape[0]][shape] += 1
            layer = layer_after(via, layer, tech)
            last = (last[0], last[1], None)
    raise InputError(f"{path}: wiring runs past the end of its statement")


def read_net(tokens, layout, tech, special, path):
    name = unescape(tokens[1])
    net = layout.nets[name]
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        try:
            end = tokens.index(")", index)
        except ValueError:
            raise InputError(f"{path}: unparsed connection of {name}") from None
        net.pins.add(" ".join(unescape(token) for token in tokens[index + 1:end] if token not in ("+", "SYNTHESIZED")))
        index = end + 1
    if "NONDEFAULTRULE" in tokens:
        net.rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token != "+":
            raise InputError(f"{path}: unparsed net {name} at {token}")
        key = tokens[index + 1]
        index += 2
        if key in WIRING:
            if key == "SHIELD":
                index += 1
            index = read_wiring(tokens, index, net, layout, tech, special, path)
        elif key == "RECT":
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            layer = tokens[index]
            first, index = point(tokens, index + 1, None, path)
            second, index = point(tokens, index, None, path)
            shape = rectangle(layer, first[0], first[1], second[0], second[1])
            net.shapes[layer][shape] += 1
        elif key == "VIA":
            via = via_shapes(layout, tech, tokens[index], path)
            index += 1
            orient = "N"
            if tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            while tokens[index] == "(":
                here, index = point(tokens, index, None, path)
                for shape in place_via(via, here[0], here[1], orient):
                    net.shapes[shape[0]][shape] += 1
        elif key in ("POLYGON", "SUBNET"):
            raise InputError(f"{path}: net {name} has a {key}, which is not read")
        else:
            values = []
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                values.append(tokens[index])
                index += 1
            if key == "USE":
                net.use = values[0] if values else None


def read_layout(path, tech):
    if not Path(path).exists():
        raise InputError(f"missing layout {path}")
    layout = Layout(path)
    supply = set()
    found = set()
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            key = tokens[0]
            if key == "UNITS":
                layout.dbu = int(tokens[3])
            elif key in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS") and tokens[-1] == ";":
                if layout.dbu is None:
                    raise InputError(f"{path} has no UNITS ahead of {key}")
                found.add(key)
                if key == "NETS":
                    read_regular_nets(handle, layout, tech, supply, path)
                    continue
                for statement in statements(handle, path, key):
                    if key == "VIAS":
                        name, shapes = read_via(statement, path)
                        layout.vias[name] = shapes
                    elif key == "NONDEFAULTRULES":
                        name, widths = read_rule(statement)
                        layout.rules[name] = widths
                    else:
                        read_net(statement, layout, tech, True, path)
                        supply.add(unescape(statement[1]))
    for key in ("SPECIALNETS", "NETS"):
        if key not in found:
            raise InputError(f"{path} has no {key} section")
    return layout


def read_regular_nets(handle, layout, tech, supply, path):
    """Reads the NETS entries of supply nets and passes over the rest line by line."""
    lines = []
    name = None
    for line in handle:
        if not lines:
            if line.startswith("END NETS"):
                return
            tokens = line.split(None, 2)
            if not tokens:
                continue
            if tokens[0] != "-" or len(tokens) < 2:
                raise InputError(f"{path}: unparsed net {line.strip()[:60]}")
            name = unescape(tokens[1])
        lines.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(lines)
            if name in supply or any(f"+ USE {use}" in text for use in SUPPLY_USES):
                read_net(text.split(), layout, tech, False, path)
            lines = []
    raise InputError(f"{path} ends inside NETS")


# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
class Index:
    def __init__(self, shapes, bucket):
        self.bucket = bucket
        self.cells = defaultdict(list)
        for shape in shapes:
            _, x0, y0, x1, y1, nx, ny, px, py = shape
            x1, y1 = x1 + (nx - 1) * px, y1 + (ny - 1) * py
            for bx in range(int(x0 // bucket), int(x1 // bucket) + 1):
                for by in range(int(y0 // bucket), int(y1 // bucket) + 1):
                    self.cells[(bx, by)].append(shape)

    def pieces(self, box):
        x0, y0, x1, y1 = box
        seen = set()
        found = []
        for bx in range(int(x0 // self.bucket), int(x1 // self.bucket) + 1):
            for by in range(int(y0 // self.bucket), int(y1 // self.bucket) + 1):
                for shape in self.cells.get((bx, by), ()):
                    if shape in seen:
                        continue
                    seen.add(shape)
                    _, a0, b0, a1, b1, nx, ny, px, py = shape
                    columns = steps(x0, x1, a0, a1, nx, px)
                    rows = steps(y0, y1, b0, b1, ny, py)
                    for j in rows:
                        for i in columns:
                            found.append((a0 + i * px, b0 + j * py, a1 + i * px, b1 + j * py))
        return found


def steps(low, high, start, end, count, pitch):
    """Repeats k of a span [start, end) at a pitch that overlap [low, high)."""
    if pitch == 0:
        return [0] if start < high and end > low else []
    first = max(0, math.floor((low - end) / pitch) + 1)
    last = min(count - 1, math.ceil((high - start) / pitch) - 1)
    return range(first, last + 1)


def uncovered(box, pieces):
    """A part of box that no piece covers, or None."""
    x0, y0, x1, y1 = box
    clipped = []
    for a0, b0, a1, b1 in pieces:
        a0, b0, a1, b1 = max(a0, x0), max(b0, y0), min(a1, x1), min(b1, y1)
        if a0 < a1 and b0 < b1:
            if (a0, b0, a1, b1) == box:
                return None
            clipped.append((a0, b0, a1, b1))
    edges = sorted({x0, x1} | {piece[0] for piece in clipped} | {piece[2] for piece in clipped})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((b0, b1) for a0, b0, a1, b1 in clipped if a0 <= left and a1 >= right)
        reach = y0
        for low, high in spans:
            if low > reach:
                return (left, reach, right, low)
            reach = max(reach, high)
        if reach < y1:
            return (left, reach, right, y1)
    return None


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(start, final):
    """Messages of the first differences, their count, and shape counts by layer."""
    messages = []
    count = 0

    def note(message, weight=1):
        nonlocal count
        count += weight
        if len(messages) < SHOWN:
            messages.append(message)

    table = {}
    for name in sorted(set(start.nets) | set(final.nets)):
        old, new = start.nets.get(name), final.nets.get(name)
        if old is None or new is None:
            note(f"net {name} is a supply net of the {'start' if new is None else 'final'} layout only")
        else:
            if old.use != new.use:
                note(f"net {name} has USE {old.use} in the start layout and {new.use} in the final")
            if old.pins != new.pins:
                note(f"net {name} connections differ: start only {sorted(old.pins - new.pins)[:3]}, "
                     f"final only {sorted(new.pins - old.pins)[:3]}")
        old_shapes = old.shapes if old else {}
        new_shapes = new.shapes if new else {}
        for layer in sorted(set(old_shapes) | set(new_shapes)):
            before = old_shapes.get(layer, Counter())
            after = new_shapes.get(layer, Counter())
            row = table.setdefault(layer, [0, 0, 0, 0, 0])
            row[0] += sum(size(shape) * number for shape, number in before.items())
            row[1] += sum(size(shape) * number for shape, number in after.items())
            for side, mine, theirs, column in (("start", before, after, 3), ("final", after, before, 4)):
                extra = mine - theirs
                if not extra:
                    continue
                other = "final" if side == "start" else "start"
                index = Index(theirs, BUCKET_UM * start.dbu) if theirs else None
                for shape, number in sorted(extra.items()):
                    if index is None:
                        row[column] += size(shape) * number
                        note(f"{name} {layer}: {side} shape {describe(shape[1:5], start.dbu)} and "
                             f"{size(shape) * number - 1} more have nothing on {layer} in the {other} layout",
                             size(shape) * number)
                        continue
                    for box in cuts(shape):
                        gap = uncovered(box, index.pieces(box))
                        if gap is None:
                            row[2] += number
                            continue
                        row[column] += number
                        note(f"{name} {layer}: {side} shape {describe(box, start.dbu)} is not in the "
                             f"{other} layout, first at {describe(gap, start.dbu)}", number)
    return messages, count, table


def describe(box, dbu):
    x0, y0, x1, y1 = (value / dbu for value in box)
    return f"({x0:.4f}, {y0:.4f}) ({x1:.4f}, {y1:.4f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="layout that the change starts from")
    parser.add_argument("--final", required=True, help="layout after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the layers and fixed vias")
    args = parser.parse_args()

    try:
        tech = read_tech(args.lef)
        start = read_layout(args.start, tech)
        final = read_layout(args.final, tech)
        if start.dbu != final.dbu:
            raise InputError(f"the layouts have {start.dbu} and {final.dbu} units a micron")
        if not start.nets:
            raise InputError(f"{args.start} has no supply net")
        messages, count, table = compare(start, final)
    except InputError as error:
        print(f"supply compare: FAIL, {error}")
        sys.exit(1)

    layers = sorted(table, key=lambda layer: (tech.order.get(layer, len(tech.order)), layer))
    compared = sum(row[0] for row in table.values())
    rewritten = sum(row[2] for row in table.values())
    nets = " ".join(sorted(start.nets))
    if not count:
        print(f"supply compare: PASS, {len(start.nets)} nets ({nets}), {compared} shapes on {len(layers)} layers "
              f"of {args.start} equal in {args.final}, {rewritten} shapes in one text only and covered by the other")
        sys.exit(0)

    print("\n".join(messages))
    if count > len(messages):
        print(f"... and {count - len(messages)} more")
    print("")
    print(f"{'layer':<6} {'start':>10} {'final':>10} {'rewritten':>10} {'start_only':>11} {'final_only':>11}")
    for layer in layers:
        row = table[layer]
        print(f"{layer:<6} {row[0]:>10} {row[1]:>10} {row[2]:>10} {row[3]:>11} {row[4]:>11}")
    differing = [layer for layer in layers if table[layer][3] or table[layer][4]]
    by_layer = ", ".join(f"{layer} {table[layer][3] + table[layer][4]}" for layer in differing)
    print(f"supply compare: FAIL, {count} differences between {args.start} and {args.final}"
          + (f", shapes on {by_layer}" if by_layer else ""))
    sys.exit(1)


if __name__ == "__main__":
    main()

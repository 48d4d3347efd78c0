#!/usr/bin/env python3
# ============================================================================
# def_nets.py  Sections and net entries of a DEF, for the metal-only change
# ============================================================================
import re
from pathlib import Path

ENTRY_START = re.compile(r"^\s*-\s+(\S+)", re.M)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRE_LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")
POINT_VIA = re.compile(r"\)\s+([A-Za-z_][A-Za-z0-9_]*)")

# Cut layers of the kit's vias, by name
VIA_LAYERS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5",
              "VIA67": "V6", "VIA78": "V7", "VIA89": "V8"}


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


class Design:
    """A DEF split into its text before NETS, its net entries and the rest."""

    def __init__(self, path):
        self.path = str(path)
        self.text = Path(path).read_text()
        start = self.text.find("\nNETS ")
        end = self.text.find("\nEND NETS", start)
        if start < 0 or end < 0:
            raise DefError(f"{path}: no NETS section")
        head_end = self.text.index("\n", start + 1)
        self.head = self.text[:start + 1]
        self.tail = self.text[end + 1:]
        body = self.text[head_end + 1:end + 1]
        self.order = []
        self.entries = {}
        starts = [match.start() for match in ENTRY_START.finditer(body)]
        for index, position in enumerate(starts):
            stop = starts[index + 1] if index + 1 < len(starts) else len(body)
            entry = body[position:stop]
            name = unescape(entry.split()[1])
            if name in self.entries:
                raise DefError(f"{path}: net {name} twice")
            self.order.append(name)
            self.entries[name] = entry
        declared = int(self.text[start:head_end].split()[1])
        if declared != len(self.order):
            raise DefError(f"{path}: NETS declares {declared} nets and holds {len(self.order)}")

    def section(self, name):
        start = self.text.find(f"\n{name} ")
        end = self.text.find(f"\nEND {name}", start)
        if start < 0 or end < 0:
            raise DefError(f"{self.path}: no {name} section")
        return self.text[start:end]

    def write(self, path, entries, order):
        lines = [self.head, f"NETS {len(order)} ;\n"]
        lines += [entries[name] for name in order]
        lines.append(self.tail)
        Path(path).write_text("".join(lines))


def pins(entry):
    """(instance, pin) of a net entry, instances unescaped."""
    head = entry.split("+", 1)[0]
    return [(unescape(inst), pin) for inst, pin in PIN.findall(head)]


def wiring(entry):
    """The routed part of a net entry, from its first wire statement on."""
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER)\b", entry)
    return entry[match.start():] if match else ""


def layers(entry):
    """Routing and cut layers that a net entry's wires use."""
    text = wiring(entry)
    found = set(WIRE_LAYER.findall(text))
    for via in POINT_VIA.findall(text):
        if via in ("RECT", "MASK", "NEW", "VIRTUAL"):
            continue
        found.add(VIA_LAYERS.get(via, via))
    return found


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
STATEMENT = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)((?:\s+(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\S+))*)"
                       r"((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)")


def wire_length(entry, units=1000):
    """Length of a net's wire segments in um, vias and patches left out."""
    total = 0
    for _layer, _rules, points_text in STATEMENT.findall(wiring(entry)):
        points = []
        for x_text, y_text in POINT.findall(points_text):
            x = points[-1][0] if x_text == "*" else int(x_text)
            y = points[-1][1] if y_text == "*" else int(y_text)
            points.append((x, y))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            total += abs(x1 - x0) + abs(y1 - y0)
    return total / units

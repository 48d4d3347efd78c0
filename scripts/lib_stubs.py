#!/usr/bin/env python3
# ============================================================================
# lib_stubs.py  Port-only Verilog modules of kit cells
# ============================================================================
"""Writes an empty module for each named cell, with the ports its Liberty
view gives, so that the RTL that instantiates kit cells and macros can be
linted without their models.

    lib_stubs.py -o FILE --cells NAME .. --libs LIB ..
"""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def bus_widths(text):
    widths = {}
    for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[match.end():block_end(text, match.end() - 1)]
        width = re.search(r"bit_width\s*:\s*(\d+)", body)
        if width:
            widths[match.group(1)] = int(width.group(1))
    return widths


def cell_ports(text, cell, widths):
    match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not match:
        return None
    body = text[match.end():block_end(text, match.end() - 1)]
    ports = []
    for item in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        start = item.end() - 1
        inner = body[start:block_end(body, start)]
        direction = re.search(r"direction\s*:\s*(\w+)", inner)
        if not direction or direction.group(1) not in ("input", "output", "inout"):
            continue
        width = 1
        if item.group(1) == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", inner)
            width = widths[bus_type.group(1)]
        if any(name == item.group(2) for _, name, _ in ports):
            continue
        ports.append((direction.group(1), item.group(2), width))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    args = parser.parse_args()

    texts = [read_text(path) for path in args.libs]
    lines = ["// Port-only stubs of kit cells, written by scripts/lib_stubs.py", ""]
    for cell in args.cells:
        ports = None
        for text in texts:
            ports = cell_ports(text, cell, bus_widths(text))
            if ports is not None:
                break
        if not ports:
            sys.exit(f"lib_stubs: no Liberty view of {cell}")
        declarations = []
        for direction, name, width in ports:
            size = f"[{width - 1}:0] " if width > 1 else ""
            declarations.append(f"  {direction} wire {size}{name}")
        lines.append(f"module {cell} (")
        lines.append(",\n".join(declarations))
        lines.append(");")
        lines.append("endmodule")
        lines.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

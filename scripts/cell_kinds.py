#!/usr/bin/env python3
# ============================================================================
# cell_kinds.py  Cells of the routed block by kind
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

KINDS = [
    ("logic", "Synthesized logic"),
    ("scan", "Scan flops"),
    ("plain_flop", "Flops without scan"),
    ("gate", "Clock gates"),
    ("clock", "Clock tree buffers"),
    ("lockup", "Lockup latches"),
    ("hold", "Hold cells"),
    ("repair", "Transition and timing buffers"),
    ("remap", "Logic remapped by setup repair"),
    ("port", "Port buffers"),
    ("tie", "Ties"),
    ("spare", "Spares"),
    ("sram", "SRAMs"),
]
PHYSICAL = [("tap", "Taps"), ("endcap", "End caps"), ("fill", "Fill")]

REPAIR_PREFIXES = ("rebuffer", "load_slew", "split", "wire", "max_cap", "fanout", "clone", "input", "output")
CLOCK_GROUPS = [("clk_pad", "pad"), ("clk_sram_", "SRAM"), ("clkbuf_", "tree"), ("clk_", "trunk")]
SPARE_NAME = re.compile(r"^spare_r\d+_c\d+_([a-z0-9]+?)(?:_\d+)?$")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                    "tri", "parameter", "localparam"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def fail(text):
    print(f"cell kinds: FAIL, {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def drive(master):
    match = re.search(r"x(\w+?)_ASAP7", master)
    return match.group(1) if match else master


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {what} {path} ({error.strerror})")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                macros[name] = {"class": "", "area": None, "pins": set()}
            elif name is None:
                continue
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                macros[name]["pins"].add(pin)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                try:
                    macros[name]["area"] = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unparsed SIZE of {name}")
        if name is not None:
            fail(f"{path} ends inside macro {name}")
    for name, macro in macros.items():
        if macro["area"] is None:
            fail(f"LEF macro {name} has no SIZE")
    return macros


def read_def(path):
    """Instance name to master, from the COMPONENTS section of a whole DEF."""
    instances = {}
    declared = None
    entry = ""
    try:
        with open(path) as handle:
            for line in handle:
                if declared is None:
                    match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                    if match:
                        declared = int(match.group(1))
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                entry += line
                if ";" not in line:
                    continue
                words = entry.split()
                entry = ""
                if len(words) < 3 or words[0] != "-":
                    fail(f"{path}: unparsed component entry: {' '.join(words)[:80]}")
                instances[plain(words[1])] = words[2]
            else:
                fail(f"{path} has no {'COMPONENTS section' if declared is None else 'END COMPONENTS'}")
            handle.seek(0, 2)
            handle.seek(max(0, handle.tell() - 200))
            tail = handle.read().split()
    except OSError as error:
        fail(f"cannot read DEF {path} ({error.strerror})")
    if entry.strip():
        fail(f"{path}: unfinished component entry: {entry.strip()[:80]}")
    if len(instances) != declared:
        fail(f"{path} declares {declared} components and holds {len(instances)}")
    # A DEF cut short after its components would still parse, so its end
    # is checked as well.
    if tail[-2:] != ["END", "DESIGN"]:
        fail(f"{path} does not end with END DESIGN, so it is cut short")
    return instances


def read_verilog(path):
    """Instance name to master, from a flat gate-level netlist."""
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"(?:^|;)\s*module\s", text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist of one was expected")
    statements = text.split(";")
    if statements[-1].split() != ["endmodule"]:
        fail(f"{path} does not end with endmodule, so it is cut short")
    instances = {}
    for statement in statements[:-1]:
        words = statement.split(None, 1)
        if not words or words[0] in VERILOG_KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {' '.join(statement.split())[:80]}")
        name = plain(match.group(2))
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name] = match.group(1)
    if not instances:
        fail(f"{path} holds no instances")
    return instances


def read_chains(path):
    entries = {}
    for number, line in enumerate(read_text(path, "scan chain report").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit():
            fail(f"{path}:{number}: unparsed chain entry: {line[:80]}")
        entries[plain(words[2])] = words[3]
    if not entries:
        fail(f"{path} lists no chain entries")
    return entries


# ----------------------------------------------------------------------------
# Stage of origin
# ----------------------------------------------------------------------------
# A cell's origin is the first stage from which its name stands in every
# later stage's DEF, so a name that repair took out and used again later
# counts from its last insertion.
def origins(stage_sets):
    origin = {}
    for index in range(len(stage_sets) - 1, -1, -1):
        for name in stage_sets[index]:
            if index == len(stage_sets) - 1 or origin.get(name) == index + 1:
                origin[name] = index
    return origin


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
def classify(name, master, macros, synth, chains, origin, hold_index, stage_names):
    """Kind and detail of one instance, or None when no rule fits."""
    macro = macros[master]
    cell_class = macro["class"]
    if cell_class.startswith("CORE SPACER"):
        return "fill", master
    if cell_class == "CORE WELLTAP" or cell_class.startswith("ENDCAP"):
        return ("endcap" if name.startswith("PHY_EDGE") or cell_class.startswith("ENDCAP") else "tap"), master
    if name.startswith("spare_"):
        match = SPARE_NAME.match(name)
        return ("spare", match.group(1)) if match else None
    if cell_class == "BLOCK":
        return ("sram", master) if name in synth else None
    if cell_class in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie", "synthesized" if name in synth else "added by repair"

    if name in synth:
        source = synth[name]
        if source.startswith(("DFF", "SDF")):
            if "SI" in macro["pins"]:
                return "scan", "resized" if drive(master) != drive(source) else ""
            return ("plain_flop", "") if name not in chains else None
        if source.startswith("ICG"):
            return "gate", ""
        return "logic", "resized" if master != source else ""

    if name.startswith("scan_lockup_"):
        return ("lockup", "") if name in chains else None
    if name.startswith(("clk_", "clkbuf_")):
        if not master.startswith(("BUF", "INV", "CKINV")):
            return None
        return "clock", next(group for prefix, group in CLOCK_GROUPS if name.startswith(prefix))
    if name.startswith("port_buffer"):
        return "port", ""

    # The hold stage runs hold repair alone, and every cell it added must
    # carry the prefix that the repair gives its buffers (checked in main).
    # The other stages run setup and electrical repair, the route and ECO
    # stages hold repair too, and setup repair may add a hold buffer where
    # its own change breaks hold. There the prefix decides.
    prefix = next((prefix for prefix in ("hold", "remap") + REPAIR_PREFIXES if name.startswith(prefix)), None)
    index = origin.get(name)
    if prefix is None or index is None:
        return None
    stage = f"{'up to' if index == 0 else 'in'} {stage_names[index]}"
    if index == hold_index:
        return ("hold", stage) if prefix == "hold" else None
    if prefix == "hold":
        return "hold", stage
    return ("remap", stage) if prefix == "remap" else ("repair", prefix)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def detail_text(kind, details, notes):
    counts = {}
    for detail in details:
        if detail:
            counts[detail] = counts.get(detail, 0) + 1
    if kind in ("logic", "scan"):
        counts = {"resized": counts.get("resized", 0)}
    parts = [f"{count:,} {detail}" for detail, count in sorted(counts.items(), key=lambda item: -item[1])]
    return ", ".join(parts + notes.get(kind, []))


def table_rows(kinds, found, areas, details, notes):
    rows = []
    for kind, label in kinds:
        rows.append((label, found.get(kind, 0), areas.get(kind, 0.0), detail_text(kind, details.get(kind, []), notes)))
    rows.append(("Total", sum(row[1] for row in rows), sum(row[2] for row in rows), ""))
    return rows


def text_table(rows):
    lines = [f"{'kind':<32} {'cells':>9} {'area_um2':>11}  detail"]
    for label, count, area, detail in rows:
        lines.append(f"{label:<32} {count:>9,} {area:>11,.2f}  {detail}".rstrip())
    return lines


def rst_table(rows):
    cells = [("Kind", "Cells", "Area (um2)", "Detail")]
    cells += [(label, f"{count:,}", f"{area:,.2f}", detail) for label, count, area, detail in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(4)]
    widths[3] = max(widths[3], 6)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(cells):
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage-defs", nargs="+", required=True)
    parser.add_argument("--hold-stage", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    synth = read_verilog(args.synth)
    layout = read_def(args.def_file)
    chains = read_chains(args.chains)
    stage_names = [Path(path).stem for path in args.stage_defs]
    if Path(args.hold_stage).stem not in stage_names[1:]:
        fail(f"hold stage {args.hold_stage} is not among the stage DEFs after the first")
    hold_index = stage_names.index(Path(args.hold_stage).stem)
    stage_sets = [set(read_def(path)) for path in args.stage_defs]
    origin = origins(stage_sets)

    for name, master in list(synth.items()) + list(layout.items()):
        if master not in macros:
            fail(f"master {master} of {name} is in none of the LEF files")

    added = stage_sets[hold_index] - stage_sets[hold_index - 1]
    misnamed = sorted(name for name in added if not name.startswith("hold"))
    if misnamed:
        fail(f"stage {stage_names[hold_index]} added {len(misnamed)} cells without the hold prefix, "
             f"first {misnamed[0]}")

    # One kind for each instance
    found = {}
    areas = {}
    details = {}
    unknown = []
    for name, master in layout.items():
        result = classify(name, master, macros, synth, chains, origin, hold_index, stage_names)
        if result is None:
            unknown.append(f"{name} ({master})")
            continue
        kind, detail = result
        found[kind] = found.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + macros[master]["area"]
        details.setdefault(kind, []).append(detail)
    if unknown:
        fail(f"{len(unknown)} of {len(layout):,} instances fit no kind, first {', '.join(unknown[:5])}")

    # The inputs must describe one layout
    unfilled = {name for name, master in layout.items() if not macros[master]["class"].startswith("CORE SPACER")}
    if stage_sets[-1] != unfilled:
        fail(f"{args.stage_defs[-1]} and {args.def_file} differ in "
             f"{len(stage_sets[-1] ^ unfilled)} instances besides fill")
    if args.netlist:
        netlist = read_verilog(args.netlist)
        differing = sorted(set(netlist) ^ set(layout)) or sorted(
            name for name in netlist if netlist[name] != layout[name])
        if differing:
            fail(f"{args.netlist} and {args.def_file} differ, first at {differing[0]}")
    scan_flops = {name for name, master in layout.items() if "SI" in macros[master]["pins"]}
    chain_flops = {name for name, master in chains.items() if "SI" in macros.get(master, {"pins": ()})["pins"]}
    if scan_flops != chain_flops:
        fail(f"{len(scan_flops ^ chain_flops)} scan flops differ between {args.chains} and {args.def_file}, "
             f"first {sorted(scan_flops ^ chain_flops)[0]}")

    # Tables
    removed = sum(1 for name in synth if name not in layout)
    inverters = sum(1 for name, master in layout.items()
                    if master.startswith("INV") and name.startswith(REPAIR_PREFIXES) and name not in synth)
    notes = {"logic": [f"{removed:,} synthesized cells removed"], "repair": [f"{inverters:,} of them inverters"]}
    cell_rows = table_rows(KINDS, found, areas, details, notes)
    physical_rows = table_rows(PHYSICAL, found, areas, details, notes)
    placed = cell_rows[-1][1]
    if placed + physical_rows[-1][1] != len(layout):
        fail(f"kinds sum to {placed + physical_rows[-1][1]} cells against {len(layout)} instances")

    lines = text_table(cell_rows) + [""] + text_table(physical_rows)
    print("\n".join(lines))
    print(f"cell kinds: PASS, {placed:,} cells and {physical_rows[-1][1]:,} physical-only cells in {args.def_file}")

    text = [f".. Generated by scripts/cell_kinds.py from {args.def_file}. Do not edit.", ""]
    text += rst_table(cell_rows) + [""] + rst_table(physical_rows)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()

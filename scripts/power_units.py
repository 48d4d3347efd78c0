#!/usr/bin/env python3
# ============================================================================
# power_units.py  Sign-off power by unit and cell group
# ============================================================================
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER = re.compile(r"^(SDF|DFF|DLL|DHL|ASYNC)[A-Za-z0-9]*_ASAP7")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)[A-Za-z0-9]*_ASAP7")
CLOCK_GATE = re.compile(r"^ICG[A-Za-z0-9]*_ASAP7")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LANE = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.(\w+)")
TOP_UNIT = re.compile(r"^(u_seq|u_bcast|u_regfile|u_ring|u_bus)\.")

LANE_UNITS = ["u_nco", "u_mixer", "u_cic", "u_mac", "u_det", "control"]
TOP_UNITS = ["u_seq", "u_bcast", "u_regfile", "u_ring", "u_bus", "other"]
UNPLACED = "unplaced in hierarchy"
TRUNK = "clock trunk"
GROUPS = ["macro", "clock", "sequential", "combinational"]
REPORT_FIGURES = [("power", "power_mw"), ("macro", "macro_power_mw"),
                  ("sequential", "sequential_power_mw"),
                  ("combinational", "combinational_power_mw"), ("clock", "clock_power_mw")]


def fail(text):
    print(f"power units: FAIL, {text}")
    sys.exit(1)


def existing(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_table(path):
    rows = {}
    with existing(path).open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} line 1 is not the header {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                name = fields[0].replace("\\", "")
                total = float(fields[5])
            except ValueError:
                fail(f"{path} line {number} unparsed: {line.strip()[:100]}")
            if name in rows:
                fail(f"{path} line {number} repeats instance {name}")
            rows[name] = (fields[1], total)
    if not rows:
        fail(f"{path} has no instance rows")
    return rows


def read_outputs(lef_paths):
    outputs = defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        for line in existing(path).open():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1].replace("\\", "")
            elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                outputs[macro].add(pin)
    return outputs


# Components and net pins, streamed, without the routing
def read_def(path):
    components = {}
    nets = []
    section = None
    in_pins = False
    with existing(path).open() as handle:
        for line in handle:
            text = line.lstrip()
            if section is None:
                if text.startswith(("COMPONENTS ", "NETS ")):
                    section = text.split()[0]
                continue
            if text.startswith("END "):
                if text.split()[1] == section:
                    section = None
                continue
            if section == "COMPONENTS":
                if text.startswith("- "):
                    words = text.split()
                    components[words[1].replace("\\", "")] = words[2]
                continue
            if text.startswith("- "):
                nets.append([])
                parts = text.split(None, 2)
                text = parts[2] if len(parts) > 2 else ""
                in_pins = True
            elif not (in_pins and text.startswith("(")):
                in_pins = False
                continue
            pins = text.split(" +")[0]
            nets[-1].extend((inst.replace("\\", ""), pin.replace("\\", ""))
                            for inst, pin in CONNECTION.findall(pins))
            if " +" in text or ";" in text:
                in_pins = False
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    return components, nets


# ----------------------------------------------------------------------------
# Units by name and by connectivity
# ----------------------------------------------------------------------------
def unit_by_name(name, cell, macros):
    lane = LANE.match(name)
    if lane:
        part = re.sub(r"_ram\d*$", "", lane.group(2))
        return (int(lane.group(1)), part if part in LANE_UNITS else "control")
    top = TOP_UNIT.match(name)
    if top:
        return (None, top.group(1))
    if "." in name or REGISTER.match(cell) or cell in macros:
        return (None, "other")
    return None


def connectivity(nets, components, outputs):
    drivers = {}
    loads = defaultdict(list)
    for index, net in enumerate(nets):
        for inst, pin in net:
            if inst == "PIN":
                continue
            if inst not in components:
                fail(f"net pin {inst}/{pin} names no component")
            if pin in outputs[components[inst]]:
                drivers[index] = inst
        if index in drivers:
            loads[drivers[index]].extend((inst, pin) for inst, pin in net if inst != drivers[index])
    return loads


def place_by_loads(units, loads):
    # A cell without hierarchy goes to the unit that holds every one of its
    # loads, repeated until nothing changes. A port load keeps it unplaced.
    changed = True
    while changed:
        changed = False
        for inst, unit in units.items():
            if unit is not None:
                continue
            found = {units.get(load) if load != "PIN" else None for load, _ in loads[inst]}
            if len(found) == 1 and None not in found:
                units[inst] = found.pop()
                changed = True


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def trace_clocks(ports, nets, components, loads, units, macros):
    port_nets = {pin: net for net in nets for inst, pin in net if inst == "PIN" and pin in ports}
    for port in ports:
        if port not in port_nets:
            fail(f"no net on clock port {port}")
    below = {}
    sinks = {}

    def visit(inst, net_loads):
        children, counts = [], Counter()
        for load, pin in net_loads:
            cell = components.get(load, "")
            if REPEATER.match(cell) or (CLOCK_GATE.match(cell) and pin == "CLK"):
                if load in below:
                    fail(f"clock net reaches {load} twice")
                visit(load, loads[load])
                children.append(load)
                counts += sinks[load]
            elif REGISTER.match(cell) or cell in macros:
                counts[units[load]] += 1
        below[inst] = children
        sinks[inst] = counts

    for port in ports:
        visit(port, [(inst, pin) for inst, pin in port_nets[port] if inst != "PIN"])
    return below, sinks


def clock_unit(counts):
    if counts:
        unit, count = counts.most_common(1)[0]
        if 2 * count > sum(counts.values()):
            return unit
    return (None, TRUNK)


def unit_label(unit):
    lane, part = unit
    return part if lane is None else f"lane {lane} {part}"


def tree_power(inst, below, power):
    return sum(power[child] + tree_power(child, below, power) for child in below[inst])


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table_lines(title, rows):
    width = max(len(label) for label, _ in rows) + 2
    lines = [title, f"{'unit':<{width}}" + "".join(f"{group:>15}" for group in GROUPS + ["total"])]
    for label, values in rows:
        lines.append(f"{label:<{width}}" + "".join(f"{value:>15.3f}" for value in values))
    return lines


def row(sums, keys):
    values = [sum(sums[key][group] for key in keys) for group in GROUPS]
    return values + [sum(values)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off folder of the level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "bus_clk", "ring_clk"])
    parser.add_argument("--macros", nargs="+", default=["fakeram_256x64"])
    parser.add_argument("--limits", help="limits file whose power.macro_mw is added to each macro")
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()
    macros = set(args.macros)

    run = Path(args.run)
    table = read_table(run / "power" / "instances.tsv")
    components, nets = read_def(args.def_file)
    outputs = read_outputs(args.lef)

    # Table against layout
    absent = [name for name in table if name not in components]
    if absent:
        fail(f"{len(absent)} instances of the table are not in {args.def_file}, first {absent[0]}")
    missing = [name for name, cell in components.items() if name not in table and not PHYSICAL.match(cell)]
    if missing:
        fail(f"{len(missing)} cells of {args.def_file} are not in the table, first {missing[0]}")
    for name, (cell, _) in table.items():
        if components[name] != cell:
            fail(f"{name} is {cell} in the table and {components[name]} in the layout")

    # Power in mW, with the macro power that sign-off adds
    added = {}
    if args.limits:
        added = tomllib.loads(existing(args.limits).read_text()).get("power", {}).get("macro_mw", {})
    power = {name: 1e3 * total + added.get(cell, 0.0) for name, (cell, total) in table.items()}

    loads = connectivity(nets, components, outputs)
    units = {name: unit_by_name(name, cell, macros) for name, (cell, _) in table.items()}
    place_by_loads(units, loads)
    below, sinks = trace_clocks(args.clocks, nets, components, loads, units, macros)
    clock_cells = [inst for inst in below if inst not in args.clocks]

    # Group and unit of every instance
    sums = defaultdict(Counter)
    for name, (cell, _) in table.items():
        if name in below:
            group, unit = "clock", clock_unit(sinks[name])
        elif cell in macros:
            group, unit = "macro", units[name]
        elif REGISTER.match(cell):
            group, unit = "sequential", units[name]
        else:
            group, unit = "combinational", units[name] or (None, UNPLACED)
        sums[unit][group] += power[name]

    lanes = sorted({lane for lane, _ in sums if lane is not None})
    rows = [(f"lanes {part}", row(sums, [(lane, part) for lane in lanes])) for part in LANE_UNITS]
    rows += [(part, row(sums, [(None, part)])) for part in TOP_UNITS + [UNPLACED, TRUNK]]
    rows.append(("total", row(sums, list(sums))))
    lane_rows = [(unit_label((lane, part)), row(sums, [(lane, part)]))
                 for lane in lanes for part in LANE_UNITS]
    total = rows[-1][1]
    table_sum = sum(power.values())
    if abs(total[-1] - table_sum) > 1e-6 * table_sum:
        fail(f"units add up to {total[-1]:.4f} mW and the table to {table_sum:.4f} mW")

    lines = table_lines(f"Power by unit and group in mW, {len(table)} instances of {run}", rows)
    lines.append(f"logic (total less macro) {total[-1] - total[0]:.3f} mW")
    for cell, milliwatts in added.items():
        count = sum(1 for value, _ in table.values() if value == cell)
        lines.append(f"added {milliwatts} mW to each of {count} {cell} (power.macro_mw of {args.limits})")
    unplaced = sum(1 for name, unit in units.items()
                   if unit is None and name not in below and not PHYSICAL.match(table[name][0]))
    lines.append(f"{unplaced} cells unplaced in hierarchy. A cell without hierarchy goes to the unit "
                 "that holds all of its loads.")
    lines.append("A clock cell goes to the unit of more than half of the register and SRAM clock pins "
                 "below it, else to the clock trunk.")
    named = {name for name, cell in components.items()
             if name.startswith(("clkbuf_", "clk_")) or CLOCK_GATE.match(cell)}
    if named != set(clock_cells):
        lines.append(f"NOTE: {len(named - set(clock_cells))} cells named as clock cells are off the traced "
                     f"clock network, and {len(set(clock_cells) - named)} traced cells are named otherwise")
    lines += [""] + table_lines("Lane units in mW", lane_rows)

    # Clock gates
    gates = sorted(inst for inst in clock_cells if CLOCK_GATE.match(components[inst]))
    gate_rows = []
    width = max([len(gate) for gate in gates] + [8]) + 2
    lines += ["", "Clock gates in mW, with the clock pins below each",
              f"{'instance':<{width}}{'unit':<16}{'own':>8}{'tree below':>12}{'sinks':>8}  reaches"]
    for gate in gates:
        label = unit_label(clock_unit(sinks[gate]))
        below_mw = tree_power(gate, below, power)
        reaches = ", ".join(f"{unit_label(unit)} {count}" for unit, count in sinks[gate].most_common())
        gate_rows.append([gate, label, power[gate], below_mw, sum(sinks[gate].values()), reaches])
        lines.append(f"{gate:<{width}}{label:<16}{power[gate]:>8.3f}{below_mw:>12.3f}"
                     f"{sum(sinks[gate].values()):>8}  {reaches}")

    # Sign-off figures
    report_path = run / "report.json"
    if report_path.is_file():
        figures = json.loads(report_path.read_text()).get("figures", {})
        ours = {"power": total[-1], "macro": total[0], "clock": total[1],
                "sequential": total[2], "combinational": total[3]}
        lines += ["", "Against the sign-off report",
                  f"{'figure':<16}{'units':>12}{'report':>12}{'diff_pct':>10}"]
        notes = []
        for label, key in REPORT_FIGURES:
            if key not in figures:
                fail(f"{report_path} has no figure {key}")
            diff = 100.0 * (ours[label] - figures[key]) / figures[key] if figures[key] else 0.0
            lines.append(f"{label:<16}{ours[label]:>12.3f}{figures[key]:>12.3f}{diff:>10.2f}")
            if abs(diff) > 2.0:
                notes.append(f"NOTE: {label} differs by {diff:.1f}% from the report's {key}")
        lines += notes
    else:
        lines += ["", f"no {report_path}, so no comparison with the sign-off figures"]

    verdict = (f"power units: PASS, {len(table)} instances match the layout, "
               f"{total[-1]:.2f} mW, {len(clock_cells)} clock cells")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines + ["", verdict]) + "\n")
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["table", "unit"] + [f"{group}_mw" for group in GROUPS + ["total"]])
        for name, table_rows in (("units", rows), ("lanes", lane_rows)):
            writer.writerows([name, label] + [f"{value:.6f}" for value in values]
                             for label, values in table_rows)
        writer.writerow(["clock gates", "instance", "unit", "own_mw", "tree_mw", "sinks", "reaches"])
        writer.writerows(["clock gates"] + gate[:2] + [f"{gate[2]:.6f}", f"{gate[3]:.6f}"] + gate[4:]
                         for gate in gate_rows)
    print("\n".join(lines))
    print(verdict)


if __name__ == "__main__":
    main()

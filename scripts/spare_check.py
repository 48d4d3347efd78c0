#!/usr/bin/env python3
# ============================================================================
# spare_check.py  Spare cells of a layout against their plan
# ============================================================================
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from flow_settings import number, read_settings  # noqa: E402

REPEATERS = ("BUF", "HB", "INV", "CKINV")
INVERTERS = ("INV", "CKINV")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
STATUSES = ("PLACED", "FIXED", "FIRM", "COVER")
ROTATED = ("E", "W", "FE", "FW")
BUCKET = 5.0
OPEN = "-"


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
class Master:
    def __init__(self):
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).exists():
            raise InputError(f"missing LEF {path}")
        name = macro = pin = None
        use = direction = None
        for line in open(path):
            tokens = line.split()
            if not tokens:
                continue
            key = tokens[0]
            if key == "MACRO":
                name, macro, pin = tokens[1], Master(), None
                masters[name] = macro
            elif macro is None:
                continue
            elif key == "PIN":
                pin, use, direction = tokens[1], "SIGNAL", "INPUT"
            elif pin is not None and key == "DIRECTION":
                direction = tokens[1]
            elif pin is not None and key == "USE":
                use = tokens[1]
            elif key == "END" and len(tokens) > 1:
                if pin is not None and tokens[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        macro.pins[pin] = direction
                    pin = None
                elif tokens[1] == name:
                    if macro.width is None:
                        raise InputError(f"{path}: MACRO {name} has no SIZE")
                    macro = None
            elif pin is None and key == "CLASS":
                macro.kind = " ".join(token for token in tokens[1:] if token != ";")
            elif pin is None and key == "SIZE":
                macro.width, macro.height = float(tokens[1]), float(tokens[3])
    return masters


def repeater(master_name):
    return master_name.startswith(REPEATERS)


def inverting(master_name):
    return master_name.startswith(INVERTERS)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.rows = []
        self.components = {}
        self.net_pins = defaultdict(list)
        self.pin_net = {}
        self.port_net = {}


def parse_component(tokens, layout, where):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";" or "-" in tokens[1:]:
        raise InputError(f"unparsed component at {where}")
    name, master = unescape(tokens[1]), tokens[2]
    place = None
    for index, token in enumerate(tokens):
        if token in STATUSES:
            try:
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ValueError
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                place = (token, x / layout.dbu, y / layout.dbu, tokens[index + 5])
            except (IndexError, ValueError):
                raise InputError(f"unparsed placement at {where}") from None
            break
    layout.components[name] = (master,) + (place if place else ("UNPLACED", None, None, None))


def read_def(path, with_nets=True):
    if not Path(path).exists():
        raise InputError(f"missing layout {path}")
    layout = Layout(path)
    section = None
    declared = {}
    found = defaultdict(int)
    pending = []
    start = 0
    net = None
    skipping = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if section is None:
                tokens = line.split()
                if not tokens:
                    continue
                key = tokens[0]
                if key == "UNITS":
                    layout.dbu = int(tokens[3])
                elif key == "ROW":
                    try:
                        if tokens[6] != "DO" or tokens[8] != "BY" or tokens[9] != "1" or tokens[10] != "STEP":
                            raise ValueError
                        x, y = int(tokens[3]), int(tokens[4])
                        span = int(tokens[7]) * int(tokens[11])
                    except (IndexError, ValueError):
                        raise InputError(f"unparsed row at {path}:{line_number}") from None
                    layout.rows.append((x / layout.dbu, y / layout.dbu, (x + span) / layout.dbu))
                elif key == "PROPERTYDEFINITIONS":
                    section = key
                elif len(tokens) == 3 and tokens[2] == ";" and tokens[1].isdigit():
                    section = key
                    declared[key] = int(tokens[1])
                    if key in ("COMPONENTS", "NETS") and layout.dbu is None:
                        raise InputError(f"{path} has no UNITS ahead of {key}")
                continue

            if line.startswith("END "):
                if line.split()[1] == section:
                    if pending or net is not None or skipping:
                        raise InputError(f"unfinished statement in {section} of {path}")
                    section = None
                    continue
            if section == "COMPONENTS":
                tokens = line.split()
                if not tokens:
                    continue
                if not pending:
                    start = line_number
                pending.extend(tokens)
                if tokens[-1] == ";":
                    parse_component(pending, layout, f"{path}:{start}")
                    found[section] += 1
                    pending = []
            elif section == "NETS" and with_nets:
                if skipping:
                    if line.rstrip().endswith(";"):
                        skipping = False
                        net = None
                    continue
                tokens = line.split()
                if not tokens:
                    continue
                index = 0
                if net is None:
                    if tokens[0] != "-" or len(tokens) < 2:
                        raise InputError(f"unparsed net at {path}:{line_number}")
                    net = unescape(tokens[1])
                    layout.net_pins.setdefault(net, [])
                    found[section] += 1
                    index = 2
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                            raise InputError(f"unparsed net pin at {path}:{line_number}")
                        inst, pin = unescape(tokens[index + 1]), unescape(tokens[index + 2])
                        layout.net_pins[net].append((inst, pin))
                        if inst == "PIN":
                            layout.port_net[pin] = net
                        else:
                            layout.pin_net[(inst, pin)] = net
                        index += 4
                    elif token == ";":
                        net = None
                        index += 1
                    elif token == "+":
                        if tokens[-1] == ";":
                            net = None
                        else:
                            skipping = True
                        break
                    else:
                        raise InputError(f"unparsed net at {path}:{line_number}")
    if section is not None:
        raise InputError(f"{path} ends inside {section}")
    if layout.dbu is None or not layout.rows:
        raise InputError(f"{path} has no UNITS or no rows")
    checked = ("COMPONENTS", "NETS") if with_nets else ("COMPONENTS",)
    for key in checked:
        if key not in declared:
            raise InputError(f"{path} has no {key} section")
        if found[key] != declared[key]:
            raise InputError(f"{path} declares {declared[key]} {key.lower()} and holds {found[key]}")
    return layout


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def read_sites(path):
    if not Path(path).exists():
        raise InputError(f"missing site list {path}")
    text = Path(path).read_text()
    block = re.search(r"^set\s+spare_clusters\s+\{(.*?)^\}", text, re.M | re.S)
    if not block:
        raise InputError(f"{path} sets no spare_clusters")
    sites = {}
    for line in block.group(1).splitlines():
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 3 or not re.fullmatch(r"spare_r\d+_c\d+", fields[0]):
                raise ValueError
            sites[fields[0]] = (float(fields[1]), float(fields[2]))
        except ValueError:
            raise InputError(f"unparsed site in {path}: {line.strip()}") from None
    if not sites:
        raise InputError(f"{path} lists no cluster")
    return sites


def read_mix(settings):
    fields = settings.get("spare_cells", "").split()
    if not fields or len(fields) % 3:
        raise InputError("spare_cells in the settings is not a list of function, master, count")
    mix = []
    for k in range(0, len(fields), 3):
        if not fields[k + 2].isdigit():
            raise InputError(f"spare_cells gives {fields[k + 2]} {fields[k]} cells")
        mix.append((fields[k], fields[k + 1], int(fields[k + 2])))
    return mix


def read_chains(path):
    if not Path(path).exists():
        raise InputError(f"missing chain list {path}")
    chains = defaultdict(list)
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise InputError(f"unparsed chain line {path}:{line_number}: {line}")
        chains[int(fields[0])].append((int(fields[1]), unescape(fields[2]), fields[3], unescape(fields[4])))
    members = {}
    for chain, elements in chains.items():
        elements.sort()
        chains[chain] = elements
        for index, element in enumerate(elements):
            members[element[1]] = (chain, index)
    return chains, members


def read_used(path):
    if not Path(path).exists():
        raise InputError(f"missing list of used spares {path}")
    listed = {}
    rows = []
    repeated = []
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 3:
            raise InputError(f"unparsed row {path}:{line_number}: {line.strip()}")
        inst, pin, net = (unescape(field) for field in fields)
        if (inst, pin) in listed:
            repeated.append((inst, pin, listed[(inst, pin)], net))
            continue
        listed[(inst, pin)] = net
        rows.append((inst, pin, net))
    if not rows:
        raise InputError(f"{path} lists no connection")
    return listed, rows, repeated


def read_net_names(path):
    """Names of the NETS section, without reading pins or wiring."""
    if not Path(path).exists():
        raise InputError(f"missing layout {path}")
    names = set()
    declared = None
    inside = False
    open_statement = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                tokens = line.split()
                if len(tokens) == 3 and tokens[0] == "NETS" and tokens[2] == ";":
                    declared = int(tokens[1])
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not open_statement:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] != "-" or len(tokens) < 2:
                    raise InputError(f"unparsed net in {path}: {line.strip()}")
                names.add(unescape(tokens[1]))
            open_statement = not line.rstrip().endswith(";")
    if declared is None or len(names) != declared:
        raise InputError(f"{path} declares {declared} nets and holds {len(names)}")
    return names


def read_outline(path):
    if not Path(path).exists():
        raise InputError(f"missing outline {path}")
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    for key in ("core_llx", "core_lly"):
        if key not in values:
            raise InputError(f"{path} sets no {key}")
    return values


def role_of(master):
    if master.kind.endswith("TIELOW"):
        return "tie-low"
    if master.kind.endswith("TIEHIGH"):
        return "tie-high"
    if "SI" in master.pins and "QN" in master.pins:
        return "flop"
    if "GCLK" in master.pins:
        return "gate"
    return "logic"


PLANNED_PINS = {
    "flop": {"D": "low", "SE": "enable", "CLK": "clock", "SI": "chain in", "QN": "chain out"},
    "gate": {"ENA": "enable", "SE": "enable", "CLK": "core clock", "GCLK": "clock driver"},
}


def planned_pins(role, master):
    if role in PLANNED_PINS:
        return dict(PLANNED_PINS[role])
    pins = {pin: "low" for pin in master.inputs()}
    for pin in master.outputs():
        pins[pin] = "low driver" if role == "tie-low" else "open"
    return pins


def box_of(component, masters):
    master, _, x, y, orient = component
    width, height = masters[master].width, masters[master].height
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def centre_of(component, masters):
    box = box_of(component, masters)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
def farthest(points, targets, limit):
    """Largest distance from a point to its nearest target, and the points beyond limit.

    Points are grouped in square buckets, each with an upper bound of the
    distance from any of its points to the nearest target. Buckets are
    measured from the highest bound down, and the search stops where the
    bound falls below both the worst distance found and the limit."""
    buckets = defaultdict(list)
    for index, (x, y) in enumerate(points):
        buckets[(int(x // BUCKET), int(y // BUCKET))].append(index)
    order = []
    for (bx, by), members in buckets.items():
        x0, y0 = bx * BUCKET, by * BUCKET
        x1, y1 = x0 + BUCKET, y0 + BUCKET
        bound = min(max(abs(tx - x0), abs(tx - x1)) + max(abs(ty - y0), abs(ty - y1)) for tx, ty in targets)
        order.append((bound, x0, y0, members))
    order.sort(key=lambda entry: entry[0], reverse=True)
    worst = (-1.0, None, None)
    over = 0
    for bound, x0, y0, members in order:
        if bound <= worst[0] and bound <= limit:
            break
        x1, y1 = x0 + BUCKET, y0 + BUCKET
        near = [(k, tx, ty) for k, (tx, ty) in enumerate(targets)
                if max(x0 - tx, 0.0, tx - x1) + max(y0 - ty, 0.0, ty - y1) <= bound]
        for index in members:
            x, y = points[index]
            distance, k = min((abs(x - tx) + abs(y - ty), k) for k, tx, ty in near)
            if distance > limit:
                over += 1
            if distance > worst[0]:
                worst = (distance, index, k)
    return worst, over


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(args):
    faults = []
    lines = []
    settings = read_settings(args.settings)
    for key in ("spare_pattern", "spare_reach", "spare_sparse_area", "row_height",
                "scan_enable_port", "lockup_master", "scan_tail_pin"):
        if key not in settings:
            raise InputError(f"{args.settings} sets no {key}")
    mix = read_mix(settings)
    pattern = re.compile(settings["spare_pattern"])
    reach_limit = number(settings, "spare_reach")
    sites = read_sites(args.sites)
    outline = read_outline(args.outline)
    chains, members = read_chains(args.chains)
    masters = read_lef(args.lef)
    for function, master, _ in mix:
        if master not in masters:
            raise InputError(f"no LEF for the spare master {master}")
    layout = read_def(args.def_file)
    reference = read_def(args.reference_def, with_nets=False)
    components = layout.components
    for name, component in components.items():
        if component[0] not in masters:
            raise InputError(f"no LEF for {component[0]} ({name})")

    planned = {}
    for cluster in sites:
        for function, master, count in mix:
            for index in range(count):
                planned[f"{cluster}_{function}_{index}"] = (cluster, function, master)
    spares = {name for name in components if pattern.match(name)}
    roles = {function: role_of(masters[master]) for function, master, _ in mix}
    tree_built = any(fnmatch.fnmatch(name, args.clock_taps) for name in components)

    listed, rows, repeated = read_used(args.used) if args.used else ({}, [], [])
    used = sorted({inst for inst, _, _ in rows if inst in spares})
    base_nets = read_net_names(args.base_def) if args.used else set()

    lines += [f"Spare cells of {args.def_file}", "",
              f"reference   {args.reference_def}",
              f"sites       {args.sites} ({len(sites)} clusters)",
              f"chains      {args.chains} ({len(chains)} chains)",
              f"mix         {sum(count for _, _, count in mix)} spares a cluster, {len(planned)} planned"]
    if args.used:
        lines += [f"used        {args.used} ({len(rows)} pins, {len(used)} spares)",
                  f"base        {args.base_def} ({len(base_nets)} nets)"]

    # ------------------------------------------------------------------------
    # 1 Count by function and cell
    # ------------------------------------------------------------------------
    by_function = defaultdict(int)
    by_cell = defaultdict(int)
    used_by_function = defaultdict(int)
    for name in spares:
        match = pattern.match(name)
        function = name[match.end():].rpartition("_")[0]
        by_function[function] += 1
        by_cell[components[name][0]] += 1
        if name in used:
            used_by_function[function] += 1

    def use_columns(function, found):
        if not args.used:
            return ""
        return f" {used_by_function[function]:>6} {found - used_by_function[function]:>6}"

    header = f"{'function':<9} {'cell':<22} {'role':<9} {'planned':>8} {'found':>6}"
    lines += ["", "1 Count", "",
              "Spares by function, planned as clusters times the mix of the settings.", "",
              header + (f" {'used':>6} {'free':>6}" if args.used else "")]
    for function, master, count in mix:
        expected = count * len(sites)
        lines.append(f"{function:<9} {master:<22} {roles[function]:<9} {expected:>8} {by_function[function]:>6}"
                     + use_columns(function, by_function[function]))
        if by_function[function] != expected:
            faults.append(f"count: {by_function[function]} {function} spares, planned {expected}")
    for function in sorted(set(by_function) - {function for function, _, _ in mix}):
        lines.append(f"{function:<9} {'-':<22} {'-':<9} {0:>8} {by_function[function]:>6}"
                     + use_columns(function, by_function[function]))
        faults.append(f"count: {by_function[function]} spares of unplanned function {function}")
    total_columns = f" {len(used):>6} {len(spares) - len(used):>6}" if args.used else ""
    lines.append(f"{'total':<9} {'':<22} {'':<9} {len(planned):>8} {len(spares):>6}" + total_columns)

    cell_plan = defaultdict(int)
    for _, master, count in mix:
        cell_plan[master] += count * len(sites)
    lines += ["", "Spares by cell.", "", f"{'cell':<22} {'planned':>8} {'found':>6}"]
    for master in sorted(set(cell_plan) | set(by_cell)):
        lines.append(f"{master:<22} {cell_plan[master]:>8} {by_cell[master]:>6}")
        if cell_plan[master] != by_cell[master]:
            faults.append(f"count: {by_cell[master]} {master} spares, planned {cell_plan[master]}")

    for cluster in sites:
        names = [name for name, plan in planned.items() if plan[0] == cluster]
        lost = [name[len(cluster) + 1:] for name in names if name not in components]
        if lost:
            faults.append(f"mix: {cluster} holds {len(names) - len(lost)} of {len(names)} spares, "
                          f"missing {' '.join(lost)}")
    for name in sorted(spares - set(planned)):
        faults.append(f"mix: {name} ({components[name][0]}) is not in the plan")

    # ------------------------------------------------------------------------
    # 2 Cluster sites
    # ------------------------------------------------------------------------
    boxes = {}
    for cluster in sites:
        cells = [box_of(components[name], masters) for name, plan in planned.items()
                 if plan[0] == cluster and name in components and components[name][2] is not None]
        if cells:
            boxes[cluster] = (min(b[0] for b in cells), min(b[1] for b in cells),
                              max(b[2] for b in cells), max(b[3] for b in cells), len(cells))
    lines += ["", "2 Cluster sites", "",
              "Planned point of each cluster and the box of its placed cells (um).", "",
              f"{'cluster':<13} {'plan_x':>8} {'plan_y':>8} {'llx':>8} {'lly':>8} {'urx':>8} {'ury':>8} "
              f"{'cells':>5} {'offset':>6}"]
    for cluster, (x, y) in sites.items():
        if cluster not in boxes:
            lines.append(f"{cluster:<13} {x:>8.3f} {y:>8.3f} {'-':>8} {'-':>8} {'-':>8} {'-':>8} {0:>5} {'-':>6}")
            continue
        llx, lly, urx, ury, count = boxes[cluster]
        offset = abs((llx + urx) / 2 - x) + abs((lly + ury) / 2 - y)
        lines.append(f"{cluster:<13} {x:>8.3f} {y:>8.3f} {llx:>8.3f} {lly:>8.3f} {urx:>8.3f} {ury:>8.3f} "
                     f"{count:>5} {offset:>6.2f}")

    # ------------------------------------------------------------------------
    # 3 Unchanged since insertion
    # ------------------------------------------------------------------------
    changes = defaultdict(int)
    for name, (cluster, function, master) in sorted(planned.items()):
        inserted = reference.components.get(name)
        if inserted is None:
            faults.append(f"insertion: {name} is not in {args.reference_def}")
            changes["not inserted"] += 1
            continue
        if inserted[0] != master:
            faults.append(f"insertion: {name} was inserted as {inserted[0]}, planned {master}")
            changes["inserted off plan"] += 1
        current = components.get(name)
        if current is None:
            changes["missing"] += 1
            continue
        if current[0] != inserted[0]:
            faults.append(f"resized: {name} is {current[0]}, inserted as {inserted[0]}")
            changes["resized"] += 1
        if current[2:] != inserted[2:]:
            old = f"({inserted[2]:.3f}, {inserted[3]:.3f}) {inserted[4]}"
            new = f"({current[2]:.3f}, {current[3]:.3f}) {current[4]}" if current[2] is not None else "unplaced"
            faults.append(f"moved: {name} is at {new}, inserted at {old}")
            changes["moved or turned"] += 1
        if current[1] != "FIXED":
            faults.append(f"status: {name} is {current[1]}, not FIXED")
            changes["not fixed"] += 1
    lines += ["", "3 Unchanged since insertion", "",
              f"{len(planned)} planned spares compared with {args.reference_def} for master, location,",
              "orientation and FIXED status.", ""]
    summary = ", ".join(f"{count} {what}" for what, count in sorted(changes.items()))
    lines.append(summary if summary else "every spare as inserted")

    # ------------------------------------------------------------------------
    # 4 Connections
    # ------------------------------------------------------------------------
    net_pins, pin_net = layout.net_pins, layout.pin_net
    scan_enable = settings["scan_enable_port"]
    lockup_master = settings["lockup_master"]

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        component = components.get(inst)
        if component is None:
            return None
        return masters[component[0]].pins.get(pin)

    def through(inst):
        """A repair or tree buffer that a trace passes, never a spare."""
        component = components.get(inst)
        return component is not None and repeater(component[0]) and inst not in spares

    def trace_back(net):
        """Driver of a net behind buffers and inverters, with the inversions and the cells passed."""
        inversions = 0
        passed = []
        for _ in range(256):
            if net is None:
                return ("floating", None), inversions, passed
            drivers = [(inst, pin) for inst, pin in net_pins.get(net, [])
                       if inst != "PIN" and direction(inst, pin) == "OUTPUT"]
            ports = [pin for inst, pin in net_pins.get(net, []) if inst == "PIN"]
            if not drivers:
                return (("PIN", ports[0]) if ports else ("undriven", net)), inversions, passed
            if len(drivers) > 1:
                return ("drivers", " ".join(f"{i}/{p}" for i, p in drivers)), inversions, passed
            inst = drivers[0][0]
            if not through(inst):
                return drivers[0], inversions, passed
            master = components[inst][0]
            inversions += inverting(master)
            passed.append(inst)
            inputs = masters[master].inputs()
            net = pin_net.get((inst, inputs[0])) if len(inputs) == 1 else None
        return ("loop", net), inversions, passed

    def trace_forward(net, origin):
        """Loads of a net behind buffers and inverters, each with its inversions."""
        loads = []
        stack = [(net, origin, 0)]
        seen = set()
        while stack:
            net, origin, inversions = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in net_pins.get(net, []):
                if (inst, pin) == origin:
                    continue
                if inst != "PIN" and through(inst) and direction(inst, pin) == "INPUT":
                    master = components[inst][0]
                    for out in masters[master].outputs():
                        stack.append((pin_net.get((inst, out)), (inst, out), inversions + inverting(master)))
                else:
                    loads.append((inst, pin, inversions))
        return loads

    def describe(result):
        return "/".join(str(part) for part in result if part is not None)

    def listed_fault(inst, pin):
        """How a pin is off its row, or None; a net of - leaves the pin open."""
        want = listed[(inst, pin)]
        net = pin_net.get((inst, pin))
        if want == OPEN:
            others = [(i, p) for i, p in net_pins.get(net, []) if (i, p) != (inst, pin)]
            return f"is on {net} with {len(others)} more pins, listed open" if net and others else None
        return None if net == want else f"is on {net or 'no net'}, listed on {want}"

    enable_cache = {}

    def on_scan_enable(net):
        if net not in enable_cache:
            driver, inversions, _ = trace_back(net)
            enable_cache[net] = (driver == ("PIN", scan_enable) and inversions % 2 == 0, driver, inversions)
        return enable_cache[net]

    core_port_net = layout.port_net.get(args.clock)
    if core_port_net is None:
        faults.append(f"connections: port {args.clock} is on no net")

    def core_clock_fault(net):
        if not tree_built:
            if net != core_port_net:
                return f"is on {net}, not on the {args.clock} port net"
            return None
        driver, inversions, passed = trace_back(net)
        if driver != ("PIN", args.clock):
            gate = driver[0] in components and role_of(masters[components[driver[0]][0]]) == "gate"
            what = "behind clock gate" if gate else "driven from"
            return f"is on {net}, {what} {describe(driver)}, not a free leaf of {args.clock}"
        if inversions % 2:
            return f"is on {net}, an inverted branch of {args.clock}"
        if not any(fnmatch.fnmatch(inst, args.clock_taps) for inst in passed):
            return f"is on {net}, which passes no {args.clock_taps} buffer"
        return None

    def shares_leaf(net):
        return any(pin == "CLK" and inst not in spares and inst in components
                   and "SI" in masters[components[inst][0]].pins for inst, pin in net_pins.get(net, []))

    def chain_neighbour(inst, step):
        if inst not in members:
            return None
        chain, index = members[inst]
        index += step
        if 0 <= index < len(chains[chain]):
            return chains[chain][index]
        return None

    checked_pins = 0
    listed_pins = 0
    lockups = 0
    gates_on_leaf = {}
    for cluster in sites:
        names = {name for name, plan in planned.items() if plan[0] == cluster}
        present = {name for name in names if name in components}
        by_role = defaultdict(list)
        for name in sorted(present):
            by_role[roles[planned[name][1]]].append(name)
        tie = by_role["tie-low"][0] if by_role["tie-low"] else None
        gate = by_role["gate"][0] if by_role["gate"] else None
        tie_pins = masters[planned[tie][2]].outputs() if tie else []
        low = pin_net.get((tie, tie_pins[0])) if tie_pins else None
        clock = pin_net.get((gate, "GCLK")) if gate else None

        # Low net: the tie-low drives, only the cluster loads
        low_name = listed.get((tie, tie_pins[0]), f"{cluster}_low") if tie_pins else f"{cluster}_low"
        if low is None:
            if tie:
                faults.append(f"connections: {tie} {tie_pins[0]} drives no net")
        else:
            if low != low_name:
                faults.append(f"connections: {cluster} tie-low drives {low}, not {low_name}")
            for inst, pin in net_pins[low]:
                if inst in names and listed.get((inst, pin), low) != low:
                    continue
                if inst == "PIN":
                    faults.append(f"connections: {low} holds port {pin}")
                elif inst not in names and listed.get((inst, pin)) != low:
                    faults.append(f"connections: {low} holds {inst} {pin} from outside {cluster}")
                elif direction(inst, pin) == "OUTPUT" and inst != tie:
                    faults.append(f"connections: {low} is driven by {inst} {pin} as well")

        # Clock net: the gate drives the two flops and lockup latches only
        if clock is None:
            if gate:
                faults.append(f"connections: {gate} GCLK drives no net")
        else:
            for inst, pin in net_pins[clock]:
                if (inst, pin) == (gate, "GCLK") or (inst in by_role["flop"] and pin == "CLK"):
                    continue
                if listed.get((inst, pin)) == clock:
                    continue
                latch = (inst in members and inst in components and components[inst][0] == lockup_master
                         and pin == "CLK")
                if latch:
                    lockups += 1
                else:
                    faults.append(f"connections: {clock} of {cluster} holds {inst} {pin}")

        for name in sorted(present):
            function, master = planned[name][1], planned[name][2]
            role = roles[function]
            pins = planned_pins(role, masters[master])
            for pin in pins:
                if pin not in masters[master].pins:
                    raise InputError(f"{master} has no pin {pin} for a spare {role}")
            current = masters[components[name][0]]
            for pin in current.pins:
                pins.setdefault(pin, "open")
            for pin, want in sorted(pins.items()):
                checked_pins += 1
                net = pin_net.get((name, pin))
                fault = None
                if (name, pin) in listed:
                    listed_pins += 1
                    fault = listed_fault(name, pin)
                elif want == "open":
                    others = [(i, p) for i, p in net_pins.get(net, []) if (i, p) != (name, pin)]
                    if net is not None and others:
                        fault = f"is on {net} with {len(others)} more pins, planned unconnected"
                elif want == "low":
                    if low is None or net != low:
                        fault = f"is on {net or 'no net'}, not on {cluster}_low"
                elif want == "low driver":
                    pass
                elif want == "clock":
                    if clock is None or net != clock:
                        fault = f"is on {net or 'no net'}, not on the gate's clock {clock}"
                elif want == "clock driver":
                    if net is None:
                        fault = "drives no net"
                elif want == "enable":
                    good, driver, inversions = on_scan_enable(net)
                    if not good:
                        fault = (f"is on {net or 'no net'}, traced to {describe(driver)} with {inversions} "
                                 f"inversions, not to port {scan_enable}")
                elif want == "core clock":
                    fault = core_clock_fault(net)
                    if fault is None and tree_built:
                        gates_on_leaf[name] = shares_leaf(net)
                elif want == "chain in":
                    before = chain_neighbour(name, -1)
                    driver, inversions, _ = trace_back(net)
                    if name not in members:
                        fault = "is on no scan chain"
                    elif before is None:
                        if driver[0] != "PIN" or inversions % 2:
                            fault = f"starts chain {members[name][0]} from {describe(driver)}, not a scan input"
                    elif before[1] not in components:
                        fault = f"follows {before[1]} on its chain, which is not in the layout"
                    else:
                        previous = before[1]
                        out = "QN" if "QN" in masters[components[previous][0]].pins else "Q"
                        if driver != (previous, out) or inversions % 2:
                            fault = f"is fed from {describe(driver)}, not from {previous} {out} as the chain lists"
                elif want == "chain out":
                    after = chain_neighbour(name, 1)
                    # Pins that the list moves onto the chain net are judged by their own rows.
                    loads = [load for load in trace_forward(net, (name, pin)) if load[:2] not in listed]
                    if name not in members:
                        fault = "is on no scan chain"
                    elif after is None:
                        fault = f"ends chain {members[name][0]}, which must end at its output gate"
                    else:
                        following = after[1]
                        kind = masters[components[following][0]].pins if following in components else {}
                        into = "SI" if "SI" in kind else "D" if after[2] == lockup_master else settings["scan_tail_pin"]
                        if [(i, p, n % 2) for i, p, n in loads] != [(following, into, 0)]:
                            seen = " ".join(f"{i}/{p}" for i, p, _ in loads) or "nothing"
                            fault = f"feeds {seen}, not {following} {into} as the chain lists"
                if fault:
                    faults.append(f"connections: {name} {pin} {fault}")

    lines += ["", "4 Connections", "",
              f"{checked_pins} spare pins checked against the plan, {lockups} lockup latch clock pins on the",
              "spare clock nets."]
    if args.used:
        lines.append(f"{listed_pins} of them were checked against the list instead, on {len(used)} used spares.")
    if tree_built:
        shared = sum(gates_on_leaf.values())
        lines.append(f"Clock tree built: {len(gates_on_leaf)} spare clock gates on free branches of {args.clock}, "
                     f"{shared} of them")
        lines.append(f"on a leaf net with core registers and {len(gates_on_leaf) - shared} on a leaf net of their own.")
    else:
        lines.append(f"No {args.clock_taps} buffers, so the clock tree is not built yet and each spare clock gate")
        lines.append(f"must be on the {args.clock} port net.")

    # ------------------------------------------------------------------------
    # 5 Reach of each function
    # ------------------------------------------------------------------------
    cells = []
    for name, component in components.items():
        master = masters[component[0]]
        if (component[2] is None or (name in spares and name not in used) or not master.kind.startswith("CORE")
                or master.kind.startswith(PHYSICAL_CLASSES) or master.kind.startswith("ENDCAP")):
            continue
        cells.append(name)
    points = [centre_of(components[name], masters) for name in cells]
    columns = f"{'worst_um':>9} {'over':>6}  {'cell':<50} {'x':>8} {'y':>8}  nearest spare"
    if args.used:
        # A change uses up spares, so the free reach grows past the placement limit by design.
        # It is reported for the next change and not held to the limit.
        lines += ["", "5 Reach", "",
                  f"Manhattan distance between cell centres from each of {len(cells)} placed standard cells,",
                  "the used spares among them, to the nearest free spare of each function. The limit of",
                  f"{reach_limit:.1f} um holds for the layout as released and is shown as cells over it only.", "",
                  f"{'function':<9} {'free':>6} " + columns]
    else:
        lines += ["", "5 Reach", "",
                  f"Manhattan distance between cell centres from each of {len(cells)} placed standard cells",
                  f"to the nearest spare of each function (limit {reach_limit:.1f} um).", "",
                  f"{'function':<9} {'spares':>6} " + columns]
    worst_reach = (0.0, None)
    for function, master, _ in mix:
        targets = [name for name in spares if name in planned and planned[name][1] == function
                   and components[name][2] is not None and name not in used]
        if args.used and points and not targets:
            lines.append(f"{function:<9} {0:>6}  no free spare left")
            continue
        if not targets or not points:
            faults.append(f"reach: no placed {function} spare or no cell to reach")
            continue
        (distance, worst, target), over = farthest(
            points, [centre_of(components[name], masters) for name in targets], reach_limit)
        x, y = points[worst]
        lines.append(f"{function:<9} {len(targets):>6} {distance:>9.2f} {over:>6}  {cells[worst]:<50} "
                     f"{x:>8.3f} {y:>8.3f}  {targets[target]}")
        if distance > reach_limit and not args.used:
            faults.append(f"reach: {function} {distance:.2f} um at {cells[worst]} ({x:.3f}, {y:.3f}), "
                          f"{over} cells over {reach_limit:.1f} um")
        if distance > worst_reach[0]:
            worst_reach = (distance, function)

    # ------------------------------------------------------------------------
    # 6 Density and pitch
    # ------------------------------------------------------------------------
    row_height = number(settings, "row_height")
    area = [float(value) for value in settings["spare_sparse_area"].split()]
    if len(area) != 4:
        raise InputError("spare_sparse_area is not a box")
    sparse = (outline["core_llx"] + area[0], outline["core_lly"] + area[1],
              outline["core_llx"] + area[2], outline["core_lly"] + area[3])
    row_area = sum((x1 - x0) * row_height for x0, _, x1 in layout.rows)
    sparse_area = sum(max(0.0, min(x1, sparse[2]) - max(x0, sparse[0])) * row_height
                      for x0, y, x1 in layout.rows if sparse[1] <= y < sparse[3])
    centres = {cluster: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for cluster, box in boxes.items()}
    inside = [cluster for cluster, (x, y) in centres.items()
              if sparse[0] <= x <= sparse[2] and sparse[1] <= y <= sparse[3]]
    uniform = len(centres) / row_area if row_area else 0.0
    share = (len(inside) / sparse_area) / uniform if sparse_area and uniform else 0.0
    lines += ["", "6 Density and pitch", "",
              "Clusters by the centre of their cells, over the row area.", "",
              f"row area                      {row_area:>9.0f} um2, {len(centres)} clusters, "
              f"{1000 * uniform:.2f} per 1000 um2",
              f"detector and ring area        ({sparse[0]:.2f}, {sparse[1]:.2f}) to ({sparse[2]:.2f}, {sparse[3]:.2f})",
              f"  rows in it                  {sparse_area:>9.0f} um2, {len(inside)} clusters, "
              f"{share:.2f} of the uniform density (at least 0.67)"]
    if share < 2.0 / 3.0:
        faults.append(f"density: detector and ring area at {share:.2f} of the uniform density")
    if len(centres) > 1:
        spacing = {}
        for cluster, (x, y) in centres.items():
            spacing[cluster] = min((abs(x - ox) + abs(y - oy), other)
                                   for other, (ox, oy) in centres.items() if other != cluster)
        far = max(spacing, key=lambda cluster: spacing[cluster][0])
        lines.append(f"largest nearest-cluster gap   {spacing[far][0]:>9.2f} um ({far} to {spacing[far][1]})")

    # ------------------------------------------------------------------------
    # 7 Listed connections
    # ------------------------------------------------------------------------
    if args.used:
        lines += ["", "7 Listed connections", "",
                  f"Each row of {args.used} against the layout. A spare pin is judged in section 4,",
                  "a pin of any other cell here.", "",
                  f"{'instance':<50} {'pin':<5} {'listed net':<30} {'found net':<30} verdict"]
        for inst, pin, first, second in repeated:
            faults.append(f"list: {inst} {pin} is listed twice, on {first} and on {second}")
        for inst, pin, net in rows:
            found = pin_net.get((inst, pin))
            if inst not in components:
                state = "no such instance"
                faults.append(f"list: {inst} is not in the layout")
            elif pin not in masters[components[inst][0]].pins:
                state = "no such pin"
                faults.append(f"list: {inst} ({components[inst][0]}) has no pin {pin}")
            elif listed_fault(inst, pin):
                state = "open" if found is None else "off the list"
                if inst not in spares:
                    faults.append(f"connections: {inst} {pin} {listed_fault(inst, pin)}")
            else:
                state = "as listed"
            fresh = net.startswith("eco_")
            if net != OPEN and fresh and net in base_nets:
                faults.append(f"list: {net} is a net of {args.base_def} already, so it takes no eco_ name")
            elif net != OPEN and not fresh and net not in base_nets:
                faults.append(f"list: {net} is neither a net of {args.base_def} nor an eco_ net")
            role = "spare" if pattern.match(inst) else "cell"
            lines.append(f"{inst:<50} {pin:<5} {net:<30} {found or '-':<30} {state} ({role})")

    # ------------------------------------------------------------------------
    # Faults and verdict
    # ------------------------------------------------------------------------
    lines += ["", "Faults", ""]
    lines += faults if faults else ["none"]
    if faults:
        verdict = f"spare check: FAIL, {len(faults)} faults, first: {faults[0]}"
    elif args.used:
        others = sum(inst not in spares for inst, _, _ in rows)
        verdict = (f"spare check: PASS, {len(centres)} clusters, {len(used)} spares used as listed "
                   f"({listed_pins} pins), {len(spares) - len(used)} free as planned, {others} other pins "
                   f"as listed, free reach at most {worst_reach[0]:.1f} um ({worst_reach[1]}), "
                   f"detector and ring area at {share:.2f} of the uniform density")
    else:
        verdict = (f"spare check: PASS, {len(centres)} clusters, {len(spares)} spares as planned, "
                   f"reach at most {worst_reach[0]:.1f} um ({worst_reach[1]}), "
                   f"detector and ring area at {share:.2f} of the uniform density")
    return lines, faults, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout to judge")
    parser.add_argument("--reference-def", required=True, help="layout of the stage that inserted the spares")
    parser.add_argument("--sites", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--clock-taps", default="clk_core_tap_*")
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", help="list of used spares and their connections")
    parser.add_argument("--base-def", help="layout that the change starts from, for the net names of the list")
    args = parser.parse_args()
    if args.used and not args.base_def:
        parser.error("--used needs --base-def")

    try:
        if not Path(args.settings).exists():
            raise InputError(f"missing settings {args.settings}")
        lines, faults, verdict = check(args)
    except InputError as error:
        print(f"spare check: FAIL, {error}")
        sys.exit(1)
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines + ["", verdict]) + "\n")
    by_kind = defaultdict(list)
    for fault in faults:
        by_kind[fault.split(":")[0]].append(fault)
    for kind, listed in by_kind.items():
        print("\n".join(listed[:5]))
        if len(listed) > 5:
            print(f"{kind}: {len(listed) - 5} more in {report}")
    print(verdict)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

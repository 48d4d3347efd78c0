#!/usr/bin/env python3
# ============================================================================
# enable_view.py  Gated clocks rewritten as clock enables, two designs
# ============================================================================
"""Writes the enable views of a reference and a candidate netlist.

Both inputs are flat netlists of word-level cells in Yosys JSON, with kit
cells and macros as instances. Every flop whose clock comes through clock
gate cells moves to the root clock, and its data input is held unless all
gates on the way are enabled. Macros are cut out: their outputs become
inputs of the view, and the pins that the macro reads become outputs.
Register bits are named by a name that both designs give them, so that
the prover can pair them, and bits without a partner are listed. A
condition given with --never is added to both views as an assumption.
"""

import argparse
import json
import re
import sys

FLOPS = {"$dff", "$adff", "$aldff", "$dffsr", "$dffe", "$adffe", "$sdff",
         "$sdffe", "$sdffce", "$aldffe", "$dffsre", "$ff"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
# Nets that the netlist writer numbers, such as _42_, carry no RTL name
NUMBERED = re.compile(r"^_\d+_$")
INDEXED = re.compile(r"^(.*)\[(\d+)\]$")


class ViewError(Exception):
    pass


def binary(value, width=32):
    return format(value, f"0{width}b")


class View:
    def __init__(self, path, top, role):
        with open(path) as handle:
            self.design = json.load(handle)
        if top not in self.design["modules"]:
            raise ViewError(f"{role}: no module {top} in {path}")
        self.module = self.design["modules"][top]
        self.role = role
        self.next_bit = 2 + max(
            [bit for net in self.module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
            + [bit for cell in self.module["cells"].values()
               for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)])
        self.serial = 0
        self.gated = {}
        self.macro_clocks = {}
        self.gate_names = []

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, kind, inputs, width, parameters=None):
        self.serial += 1
        output = self.new_bits(width)
        connections = dict(inputs)
        connections["Y"] = output
        directions = {pin: "input" for pin in inputs}
        directions["Y"] = "output"
        self.module["cells"][f"$enable_view${self.serial}"] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters or {},
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }
        return output

    def logic(self, kind, a, b):
        parameters = {"A_SIGNED": binary(0), "B_SIGNED": binary(0),
                      "A_WIDTH": binary(len(a)), "B_WIDTH": binary(len(b)),
                      "Y_WIDTH": binary(len(a))}
        return self.add_cell(kind, {"A": a, "B": b}, len(a), parameters)

    def mux(self, low, high, select):
        return self.add_cell("$mux", {"A": low, "B": high, "S": select}, len(low),
                             {"WIDTH": binary(len(low))})

    def substitute(self, mapping):
        for cell in self.module["cells"].values():
            for pin, bits in cell["connections"].items():
                cell["connections"][pin] = [mapping.get(bit, bit) for bit in bits]
        for net in self.module["netnames"].values():
            net["bits"] = [mapping.get(bit, bit) for bit in net["bits"]]

    # ------------------------------------------------------------------------
    # Held inputs
    # ------------------------------------------------------------------------
    def tie(self, ports):
        mapping = {}
        for name in ports:
            port = self.module["ports"].pop(name, None)
            if port is None or port["direction"] != "input":
                raise ViewError(f"{self.role}: no input port {name} to hold at 0")
            mapping.update({bit: "0" for bit in port["bits"]})
        self.substitute(mapping)

    def replace_and_cells(self, and_cell):
        for cell in self.module["cells"].values():
            if cell["type"] == and_cell:
                pins = cell["connections"]
                cell["type"] = "$and"
                cell["parameters"] = {"A_SIGNED": binary(0), "B_SIGNED": binary(0),
                                      "A_WIDTH": binary(1), "B_WIDTH": binary(1), "Y_WIDTH": binary(1)}
                cell["connections"] = {"A": pins["A"], "B": pins["B"], "Y": pins["Y"]}
                cell["port_directions"] = {"A": "input", "B": "input", "Y": "output"}

    # ------------------------------------------------------------------------
    # Clock gates
    # ------------------------------------------------------------------------
    def read_gates(self, gate_cell):
        gates = {}
        for name, cell in self.module["cells"].items():
            if cell["type"] != gate_cell:
                continue
            pins = cell["connections"]
            output = pins["GCLK"][0]
            if output in gates:
                raise ViewError(f"{self.role}: two clock gates drive one net ({name})")
            gates[output] = (name, pins["CLK"][0], pins["ENA"][0], pins["SE"][0])
        self.gate_names = sorted(name for name, _, _, _ in gates.values())

        # The gate's latch holds ENA | SE through the high phase of CLK, so GCLK
        # pulses at a rising CLK edge exactly when the enable was high just
        # before it. A flop on GCLK is then a flop on CLK with that clock
        # enable, and a gate on a gated clock adds its enable by AND.
        def resolve(bit, seen):
            if bit not in gates:
                return bit, []
            name, clock, enable, test = gates[bit]
            if name in seen:
                raise ViewError(f"{self.role}: clock gates form a loop at {name}")
            root, enables = resolve(clock, seen | {name})
            return root, enables + [(enable, test)]

        for bit in gates:
            root, pairs = resolve(bit, set())
            enable = None
            for gate_enable, test_enable in pairs:
                term = self.logic("$or", [gate_enable], [test_enable])
                enable = term if enable is None else self.logic("$and", enable, term)
            self.gated[bit] = (root, enable)
        for name in [name for name, cell in self.module["cells"].items() if cell["type"] == gate_cell]:
            del self.module["cells"][name]

    def rewrite_flops(self):
        for name, cell in list(self.module["cells"].items()):
            kind = cell["type"]
            if kind in LATCHES:
                raise ViewError(f"{self.role}: latch {name} is not handled")
            clock = cell["connections"].get("CLK", [None])[0]
            if kind not in FLOPS or clock not in self.gated:
                continue
            if kind != "$dff":
                raise ViewError(f"{self.role}: {kind} {name} on a gated clock is not handled")
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                raise ViewError(f"{self.role}: falling-edge flop {name} on a gated clock")
            root, enable = self.gated[clock]
            pins = cell["connections"]
            pins["D"] = self.mux(pins["Q"], pins["D"], enable)
            pins["CLK"] = [root]

    # ------------------------------------------------------------------------
    # Assumed conditions
    # ------------------------------------------------------------------------
    def forbid(self, condition):
        terms = []
        for term in condition.split(","):
            name, _, value = term.strip().partition("=")
            net = self.module["netnames"].get(name)
            if net is None or not value:
                raise ViewError(f"{self.role}: no net {name or term} for the condition {condition}")
            bits = net["bits"]
            try:
                number = int(value, 0)
            except ValueError:
                raise ViewError(f"{self.role}: {value} is no number in the condition {condition}")
            if number < 0 or number >> len(bits):
                raise ViewError(f"{self.role}: {value} does not fit {name} ({len(bits)} bits)")
            constant = ["1" if number >> index & 1 else "0" for index in range(len(bits))]
            terms.append(self.add_cell("$eq", {"A": bits, "B": constant}, 1,
                                       {"A_SIGNED": binary(0), "B_SIGNED": binary(0),
                                        "A_WIDTH": binary(len(bits)), "B_WIDTH": binary(len(bits)),
                                        "Y_WIDTH": binary(1)}))
        met = terms[0]
        for term in terms[1:]:
            met = self.logic("$and", met, term)
        allowed = self.add_cell("$not", {"A": met}, 1,
                                {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "Y_WIDTH": binary(1)})

        # The prover takes an $assume as holding in every step of a proof
        self.serial += 1
        self.module["cells"][f"$enable_view${self.serial}"] = {
            "hide_name": 1,
            "type": "$assume",
            "parameters": {},
            "attributes": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": allowed, "EN": ["1"]},
        }

    def port_of(self, bit):
        for name, port in self.module["ports"].items():
            if port["direction"] == "input" and port["bits"] == [bit]:
                return name
        return None

    # ------------------------------------------------------------------------
    # Macros, compared at the pins they read
    # ------------------------------------------------------------------------
    def cut_macros(self, macro_cell):
        ports = self.module["ports"]
        for name, cell in sorted(self.module["cells"].items()):
            if cell["type"] != macro_cell:
                continue
            pins = cell["connections"]
            clock = pins["clk"][0]
            root, enable = self.gated.get(clock, (clock, ["1"]))
            self.macro_clocks[name] = self.port_of(root)
            ports[f"{name}.rd_out"] = {"direction": "input", "bits": pins["rd_out"]}

            # The macro does nothing without a clock edge and ce_in, and it
            # ignores wd_in on a read, so only those pins are compared.
            fire = self.logic("$and", enable, pins["ce_in"])
            write = self.logic("$and", fire, pins["we_in"])
            address = self.mux(["0"] * len(pins["addr_in"]), pins["addr_in"], fire)
            data = self.mux(["0"] * len(pins["wd_in"]), pins["wd_in"], write)
            for pin, bits in (("fire", fire), ("we_in", write), ("addr_in", address), ("wd_in", data)):
                ports[f"{name}.{pin}"] = {"direction": "output", "bits": bits}
            del self.module["cells"][name]

    # ------------------------------------------------------------------------
    # Checks of what the view assumes
    # ------------------------------------------------------------------------
    def check_clocks(self):
        inputs = {bit: name for name, port in self.module["ports"].items()
                  if port["direction"] == "input" for bit in port["bits"]}
        roots = set()
        for name, cell in self.module["cells"].items():
            pins = cell["connections"]
            if cell["type"] in FLOPS:
                clock = pins.get("CLK", [None])[0]
                if clock not in inputs:
                    raise ViewError(f"{self.role}: flop {name} has a clock that is no input port")
                roots.add(inputs[clock])
            for pin, bits in pins.items():
                if cell["port_directions"].get(pin) == "input" and any(bit in self.gated for bit in bits):
                    raise ViewError(f"{self.role}: gated clock read as data by {name} ({cell['type']}.{pin})")
        for name, port in self.module["ports"].items():
            if port["direction"] == "output" and any(bit in self.gated for bit in port["bits"]):
                raise ViewError(f"{self.role}: gated clock drives output {name}")
        for name, root in self.macro_clocks.items():
            if root is None:
                raise ViewError(f"{self.role}: macro {name} has a clock that is no input port")
        return sorted(roots)

    # ------------------------------------------------------------------------
    # Register names
    # ------------------------------------------------------------------------
    def register_names(self):
        names = {}
        for name, net in self.module["netnames"].items():
            if net.get("hide_name") or NUMBERED.match(name):
                continue
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = f"{name}[{index}]" if width > 1 else name
                    names.setdefault(bit, set()).add(label)
        registers = {}
        for cell in self.module["cells"].values():
            if cell["type"] in FLOPS:
                for bit in cell["connections"]["Q"]:
                    registers[bit] = names.get(bit, set())
        return registers

    def rename(self, chosen, top_name):
        ports = self.module["ports"]
        netnames = {name: {"hide_name": 0, "bits": port["bits"], "attributes": {}}
                    for name, port in ports.items()}
        # Bits of one word go under the word's name, so that the prover takes
        # the word in one problem. Both designs hold the same labels, so the
        # words come out alike.
        words = {}
        for bit, label in chosen.items():
            match = INDEXED.match(label)
            if match and match.group(1) not in netnames:
                words.setdefault(match.group(1), []).append((int(match.group(2)), bit))
            elif label in netnames:
                if netnames[label]["bits"] != [bit]:
                    raise ViewError(f"{self.role}: register name {label} is also a port")
            else:
                netnames[label] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        for word, members in words.items():
            if word in netnames:
                raise ViewError(f"{self.role}: register word {word} is also a register bit")
            netnames[word] = {"hide_name": 0, "bits": [bit for _, bit in sorted(members)], "attributes": {}}
        self.module["netnames"] = netnames

        # Cells keep no names, since the prover would pair cells of equal name
        cells = {}
        for index, cell in enumerate(self.module["cells"].values()):
            cell["hide_name"] = 1
            cells[f"$cell${index}"] = cell
        self.module["cells"] = cells
        self.design["modules"] = {top_name: self.module}

    def write(self, path):
        with open(path, "w") as handle:
            json.dump(self.design, handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--gate-cell", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--and-cell")
    parser.add_argument("--tie", nargs="*", default=[])
    parser.add_argument("--never", action="append", default=[],
                        help="NAME=VALUE,... that never all hold at once, assumed in both views")
    parser.add_argument("--out-reference", required=True)
    parser.add_argument("--out-candidate", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    views = {}
    registers = {}
    lines = []
    try:
        for role, path in (("reference", args.reference), ("candidate", args.candidate)):
            view = View(path, args.top, role)
            view.tie(args.tie)
            if args.and_cell:
                view.replace_and_cells(args.and_cell)
            view.read_gates(args.gate_cell)
            view.rewrite_flops()
            view.cut_macros(args.macro)
            for condition in args.never:
                view.forbid(condition)
            roots = view.check_clocks()
            views[role] = view
            registers[role] = view.register_names()
            lines.append(f"{role:<10} clock gates {len(view.gate_names):>4}   "
                         f"register bits {len(registers[role]):>6}   roots {' '.join(roots)}")
    except ViewError as error:
        sys.exit(f"enable_view: {error}")

    reference, candidate = views["reference"], views["candidate"]
    if reference.macro_clocks.keys() != candidate.macro_clocks.keys():
        missing = sorted(reference.macro_clocks.keys() ^ candidate.macro_clocks.keys())
        sys.exit(f"enable_view: macros differ between the designs: {' '.join(missing)}")
    for name, root in reference.macro_clocks.items():
        if candidate.macro_clocks[name] != root:
            sys.exit(f"enable_view: macro {name} moved to another root clock")

    # Pair register bits by a name that both designs give them, preferring
    # an internal name to the name of a port that the register drives
    port_names = set(reference.module["ports"]) | set(candidate.module["ports"])

    def preferred(labels):
        return sorted(labels, key=lambda label: (label.split("[")[0] in port_names, label))

    by_name = {}
    for bit, labels in registers["candidate"].items():
        for label in labels:
            by_name.setdefault(label, set()).add(bit)
    chosen = {"reference": {}, "candidate": {}}
    unpaired = {"reference": [], "candidate": []}
    taken = set()
    for bit, labels in sorted(registers["reference"].items()):
        shared = preferred(label for label in labels if label in by_name)
        partners = set().union(*(by_name[label] for label in shared)) if shared else set()
        if len(partners) != 1:
            unpaired["reference"].append(preferred(labels)[0] if labels else f"bit {bit}")
            continue
        partner = partners.pop()
        if partner in taken:
            unpaired["reference"].append(shared[0])
            continue
        taken.add(partner)
        chosen["reference"][bit] = shared[0]
        chosen["candidate"][partner] = shared[0]
    for bit, labels in sorted(registers["candidate"].items()):
        if bit not in taken:
            unpaired["candidate"].append(preferred(labels)[0] if labels else f"bit {bit}")

    try:
        reference.rename(chosen["reference"], "gold")
        candidate.rename(chosen["candidate"], "gate")
    except ViewError as error:
        sys.exit(f"enable_view: {error}")
    reference.write(args.out_reference)
    candidate.write(args.out_candidate)

    lines.extend(f"assumed never {condition}" for condition in args.never)
    lines.append(f"paired register bits {len(chosen['reference'])}")
    for role in ("reference", "candidate"):
        lines.append(f"{role} register bits without a partner {len(unpaired[role])}")
        lines.extend(f"  {role} only: {label}" for label in sorted(unpaired[role]))
    for role in ("reference", "candidate"):
        lines.extend(f"  {role} gate: {name}" for name in views[role].gate_names)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("  "):
            print(f"enable_view: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

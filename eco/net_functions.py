#!/usr/bin/env python3
# ============================================================================
# net_functions.py  Finds existing nets of a netlist by their logic function
# ============================================================================
import argparse
import fnmatch
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import cell_models  # noqa: E402


def fail(text):
    print(f"net functions: FAIL, {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = plain(net)
        instances[plain(name)] = (cell, connections)
    if not instances:
        fail(f"no instances read from {path}")
    return instances


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
def cell_functions(libs, cells):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    kinds = {}
    for lib in libs:
        text = cell_models.read_text(lib)
        for name, body in cell_models.cell_bodies(text, cells - set(kinds)).items():
            outputs = {}
            inputs = []
            sequential = bool(cell_models.groups(body, "ff") or cell_models.groups(body, "latch")
                              or cell_models.attribute(body, "clock_gating_integrated_cell"))
            for pin, pin_body in cell_models.groups(body, "pin"):
                direction = cell_models.attribute(pin_body, "direction")
                if direction == "input":
                    inputs.append(pin)
                elif direction == "output":
                    outputs[pin] = cell_models.attribute(pin_body, "function")
            kinds[name] = "sequential" if sequential else "logic"
            if not sequential:
                pythonic = {}
                for pin, function in outputs.items():
                    if function is None:
                        fail(f"{name}/{pin} has no function")
                    expression = cell_models.expression(function, set(inputs))
                    expression = expression.replace("1'b0", "ZERO").replace("1'b1", "ONE")
                    pythonic[pin] = compile(expression, f"{name}/{pin}", "eval")
                functions[name] = (inputs, pythonic)
            else:
                functions[name] = (inputs, {pin: None for pin in outputs})
    return functions, kinds


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
class Circuit:
    def __init__(self, instances, functions, kinds):
        self.instances = instances
        self.functions = functions
        self.kinds = kinds
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            if cell not in functions:
                continue
            inputs, outputs = functions[cell]
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_logic(self, inst):
        cell = self.instances[inst][0]
        return self.kinds.get(cell) == "logic"

    def cone(self, nets):
        """Logic cells in the fan-in of nets, in evaluation order."""
        order = []
        seen = set()
        stack = [(net, False) for net in nets]
        while stack:
            net, done = stack.pop()
            driver = self.driver.get(net)
            if driver is None or not self.is_logic(driver[0]):
                continue
            inst = driver[0]
            if done:
                if inst not in seen:
                    seen.add(inst)
                    order.append(inst)
                continue
            if inst in seen:
                continue
            stack.append((net, True))
            cell, pins = self.instances[inst]
            for pin in self.functions[cell][0]:
                if pin in pins:
                    stack.append((pins[pin], False))
        return order

    def evaluate(self, order, sources, words, rng):
        """Values of every net of the cone; unknown sources take random words."""
        values = dict(sources)
        zero = np.zeros(words, dtype=np.uint64)
        one = ~zero
        for inst in order:
            cell, pins = self.instances[inst]
            inputs, outputs = self.functions[cell]
            scope = {"ZERO": zero, "ONE": one}
            for pin in inputs:
                net = pins.get(pin)
                if net is None:
                    scope[pin] = zero
                    continue
                if net not in values:
                    values[net] = rng.integers(0, 2**63, size=words, dtype=np.uint64) * 2 \
                        + rng.integers(0, 2, size=words, dtype=np.uint64)
                scope[pin] = values[net]
            for pin, code in outputs.items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {}, scope)
        return values


# ----------------------------------------------------------------------------
# Registers as variables
# ----------------------------------------------------------------------------
def register_outputs(circuit, pattern):
    """(register, net, inverted) of each flop output whose instance matches."""
    found = []
    for name, (cell, pins) in circuit.instances.items():
        register = name.split("$")[0]
        if circuit.kinds.get(cell) != "sequential" or not (register == pattern or fnmatch.fnmatchcase(name, pattern)):
            continue
        for pin, inverted in (("Q", False), ("QN", True)):
            if pin in pins:
                found.append((name, pins[pin], inverted))
    return found


def exhaustive(count):
    patterns = 1 << count
    words = max(1, patterns // 64)
    columns = []
    index = np.arange(max(patterns, 64), dtype=np.uint64)
    for bit in range(count):
        bits = (index >> np.uint64(bit)) & np.uint64(1)
        if patterns < 64:
            bits[patterns:] = bits[:patterns][np.arange(64 - patterns) % patterns]
        packed = np.zeros(words, dtype=np.uint64)
        for offset in range(64):
            packed |= bits[offset::64][:words] << np.uint64(offset)
        columns.append(packed)
    return columns, words


def equal_to(value, columns, words):
    """Patterns where the variables, least significant first, hold value."""
    result = ~np.zeros(words, dtype=np.uint64)
    for index, column in enumerate(columns):
        result &= column if (value >> index) & 1 else ~column
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--var", action="append", default=[],
                        help="NAME=INSTANCE_PATTERN (one register) or NAME=port:PORT")
    parser.add_argument("--target", action="append", default=[],
                        help="NAME=EXPRESSION over the variables (Python: ~ & | ^)")
    parser.add_argument("--cone", nargs="+", required=True,
                        help="INSTANCE/PIN whose fan-in is searched")
    parser.add_argument("--cubes", action="store_true",
                        help="also list every net that is a product term of the variables")
    parser.add_argument("--trials", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    cells = {cell for cell, _ in instances.values()}
    functions, kinds = cell_functions(args.libs, cells)
    missing = sorted(cells - set(functions) - {"fakeram_256x64"})
    circuit = Circuit(instances, functions, kinds)

    variables = []
    for text in args.var:
        name, pattern = text.split("=", 1)
        if pattern.startswith("port:"):
            variables.append((name, pattern, pattern[5:], False))
            continue
        outputs = register_outputs(circuit, pattern)
        if len(outputs) != 1:
            fail(f"variable {name}: {pattern} matches {len(outputs)} flop outputs")
        variables.append((name, *outputs[0]))
    columns, words = exhaustive(len(variables))
    value_of = {name: columns[index] for index, (name, _, _, _) in enumerate(variables)}

    roots = []
    for text in args.cone:
        inst, pin = text.rsplit("/", 1)
        if inst not in instances or pin not in instances[inst][1]:
            fail(f"no pin {text}")
        roots.append(instances[inst][1][pin])
    order = circuit.cone(roots)
    print(f"net functions: {len(order)} logic cells in the cone of {len(roots)} pins, "
          f"{len(variables)} variables, {words * 64} patterns, {args.trials} trials"
          + (f"; cells without a model: {' '.join(missing)}" if missing else ""))

    # Nets that depend on the variables alone
    rng = np.random.default_rng(args.seed)
    stable = None
    for _ in range(args.trials):
        sources = {}
        for index, (name, register, net, inverted) in enumerate(variables):
            sources[net] = ~columns[index] if inverted else columns[index]
        values = circuit.evaluate(order, sources, words, rng)
        if stable is None:
            stable = values
        else:
            stable = {net: value for net, value in stable.items()
                      if net in values and np.array_equal(values[net], value)}
    nets = {net: value for net, value in stable.items() if circuit.driver.get(net)}

    names = [name for name, _, _, _ in variables]
    total = words * 64
    for text in args.target:
        target_name, expression = text.split("=", 1)
        scope = dict(value_of)
        scope["ONE"] = ~np.zeros(words, dtype=np.uint64)
        scope["eq"] = lambda value, *bits: equal_to(value, [value_of[bit] for bit in bits], words)
        wanted = eval(expression, {}, scope)
        exact = [net for net, value in nets.items() if np.array_equal(value, wanted)]
        complement = [net for net, value in nets.items() if np.array_equal(value, ~wanted)]
        print(f"target {target_name} = {expression}")
        for net in exact:
            print(f"  equal       {net:24s} driven by {'/'.join(circuit.driver[net])}")
        for net in complement:
            print(f"  complement  {net:24s} driven by {'/'.join(circuit.driver[net])}")
        if not exact and not complement:
            print("  none")

    if args.cubes:
        print("product terms (net, polarity, literals):")
        for net, value in sorted(nets.items()):
            for polarity, ones in (("equal", value), ("complement", ~value)):
                count = int(np.unpackbits(ones.view(np.uint8)).sum())
                if count == 0 or count == total or count & (count - 1):
                    continue
                literals = []
                for index, name in enumerate(names):
                    column = columns[index]
                    if np.array_equal(ones & column, ones):
                        literals.append(name)
                    elif np.array_equal(ones & ~column, ones):
                        literals.append("~" + name)
                if (1 << (len(names) - len(literals))) * (total >> len(names)) != count:
                    continue
                if len(literals) >= 2:
                    print(f"  {net:24s} {polarity:10s} {len(literals):2d}  {' '.join(literals)}"
                          f"   ({'/'.join(circuit.driver[net])})")


if __name__ == "__main__":
    main()

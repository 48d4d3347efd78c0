#!/usr/bin/env python3
# ============================================================================
# cell_models.py  Behavioural cell models from Liberty functions
# ============================================================================
import argparse
import fnmatch
import gzip
import re
import sys
from functools import lru_cache
from pathlib import Path

IDENT = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


def fail(text):
    print(f"cell models: FAIL, {text}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


BRACE = re.compile(r"[{}]")


def closing_brace(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    fail("unbalanced braces in a Liberty group")


@lru_cache(maxsize=None)
def top_level(body):
    """Text of a group body without its nested groups."""
    kept = []
    depth = 0
    position = 0
    for match in BRACE.finditer(body):
        if depth == 0:
            kept.append(body[position:match.start()])
        depth += 1 if match.group() == "{" else -1
        position = match.end()
    if depth == 0:
        kept.append(body[position:])
    return "".join(kept)


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", top_level(body))
    return match.group(1).strip() if match else None


def groups(body, kind):
    """(arguments, body) of each group of one kind directly inside body."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", body):
        start = match.end() - 1
        end = closing_brace(body, start)
        found.append((match.group(1).strip().strip('"'), body[start + 1:end]))
    return found


def cell_bodies(text, wanted):
    bodies = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name in wanted and name not in bodies:
            start = match.end() - 1
            bodies[name] = text[start + 1:closing_brace(text, start)]
    return bodies


# ----------------------------------------------------------------------------
# Liberty expressions
# ----------------------------------------------------------------------------
def expression(text, names):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"unparsed Liberty function '{text}'")
    out = []
    previous = None
    for token in tokens:
        operand_start = IDENT.fullmatch(token) or token in "01(!"
        if previous is not None and (IDENT.fullmatch(previous) or previous in "01)'") and operand_start:
            out.append("&")
        if token == "'":
            out.append("~X")
        elif IDENT.fullmatch(token):
            if token not in names:
                fail(f"function names unknown pin {token}")
            out.append(token)
        else:
            out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    text = " ".join(out)
    # postfix complement applies to the operand before it
    while "~X" in text:
        text = re.sub(r"(\([^()]*\)|[A-Za-z_][A-Za-z0-9_]*) ~X", r"(~\1)", text, count=1)
    return text


# ----------------------------------------------------------------------------
# One module
# ----------------------------------------------------------------------------
def cell_module(name, body):
    pins = []
    for pin_name, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output", "inout"):
            pins.append((pin_name, direction, attribute(pin_body, "function"),
                         attribute(pin_body, "state_function")))
    inputs = [pin for pin, direction, _, _ in pins if direction == "input"]
    outputs = [pin for pin, direction, _, _ in pins if direction != "input"]
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    names = set(inputs)

    # Integrated clock gate
    gate_kind = attribute(body, "clock_gating_integrated_cell")
    if gate_kind is not None:
        if gate_kind != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            fail(f"{name}: clock gate kind {gate_kind} has no model")
        lines += ["  reg IQ;",
                  "  always @(*) if (!CLK) IQ <= ENA | SE;",
                  f"  assign {outputs[0]} = CLK & IQ;",
                  "endmodule", ""]
        return "\n".join(lines)

    # State elements
    for kind in ("ff", "latch"):
        for variables, state_body in groups(body, kind):
            state, complement = [part.strip() for part in variables.split(",")]
            names |= {state, complement}
            lines += [f"  reg {state};", f"  wire {complement} = ~{state};"]
            clear = attribute(state_body, "clear")
            preset = attribute(state_body, "preset")
            branches = []
            events = []
            if clear:
                lines.append(f"  wire clear_{state} = {expression(clear, names)};")
                branches.append((f"clear_{state}", "1'b0"))
                events.append(f"posedge clear_{state}")
            if preset:
                lines.append(f"  wire preset_{state} = {expression(preset, names)};")
                branches.append((f"preset_{state}", "1'b1"))
                events.append(f"posedge preset_{state}")
            if kind == "ff":
                clock = attribute(state_body, "clocked_on")
                data = attribute(state_body, "next_state")
                if not clock or not data:
                    fail(f"{name}: ff without clocked_on or next_state")
                clock_text = expression(clock, names)
                if not IDENT.fullmatch(clock_text):
                    lines.append(f"  wire clock_{state} = {clock_text};")
                    clock_text = f"clock_{state}"
                events.insert(0, f"posedge {clock_text}")
                branches.append((None, expression(data, names)))
                lines.append(f"  always @({' or '.join(events)})")
            else:
                enable = attribute(state_body, "enable")
                data = attribute(state_body, "data_in")
                if not enable or not data:
                    fail(f"{name}: latch without enable or data_in")
                branches.append((expression(enable, names), expression(data, names)))
                lines.append("  always @(*)")
            for index, (condition, value) in enumerate(branches):
                keyword = "if" if index == 0 else "else if"
                if condition is None:
                    lines.append(f"    {'else ' if index else ''}{state} <= {value};")
                else:
                    lines.append(f"    {keyword} ({condition}) {state} <= {value};")

    # Outputs
    for pin, direction, function, state_function in pins:
        if direction == "input":
            continue
        function = function or state_function
        if function is None:
            fail(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, names)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--netlist", help="take the cell list from this netlist")
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    parser.add_argument("--physical", nargs="*", default=[], help="patterns of cells without function")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    wanted = set(args.cells)
    if args.netlist:
        text = Path(args.netlist).read_text()
        wanted |= set(re.findall(r"^\s*([A-Za-z0-9_]+)\s+\S+\s*\(", text, re.M)) - {"module"}
    wanted -= set(args.skip)
    physical = {name for name in wanted if any(fnmatch.fnmatch(name, pattern) for pattern in args.physical)}
    wanted -= physical
    if not wanted:
        fail("no cells to model")

    bodies = {}
    for lib in args.libs:
        if not Path(lib).exists():
            fail(f"missing Liberty file {lib}")
        bodies.update(cell_bodies(read_text(lib), wanted - set(bodies)))
    missing = sorted(wanted - set(bodies))
    if missing:
        fail(f"no Liberty cell for {' '.join(missing[:10])}")

    # Taps, fill and decap have no signal pins
    modules = [cell_module(name, bodies[name]) for name in sorted(bodies)]
    modules += [f"module {name} ();\nendmodule\n" for name in sorted(physical)]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("`timescale 1ns/1ps\n\n" + "\n".join(modules))
    print(f"cell models: {len(modules)} cells written to {args.output}")


if __name__ == "__main__":
    main()

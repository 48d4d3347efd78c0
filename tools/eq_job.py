#!/usr/bin/env python3
# ============================================================================
# eq_job.py  eqcheck job for the placed netlist against the RTL
# ============================================================================
"""Writes the candidate netlist and the eqcheck job.

The candidate is a copy of the layout's netlist with the removed output
ports turned into plain wires. The job names every path relative to the
level folder, where eqcheck runs.
"""

import argparse
import os
import re
import sys

# Findings of the reference under which an x of the RTL may take any value
DONT_CARE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def remove_output_ports(text, top, ports):
    module = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit(f"eq_job: no module {top} with a port list in the netlist")
    header = module.group(1)
    names = [name.strip() for name in header.split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"eq_job: the netlist's {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:module.start(1)] + ", ".join(kept) + text[module.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"eq_job: no plain output declaration of {port} in the netlist")
    return text


def read_findings(path):
    kinds = set()
    if not path or not os.path.exists(path):
        return kinds
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#"):
                kinds.add(words[0])
    return kinds


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level-dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--stages", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--findings")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.candidate, "w") as handle:
        handle.write(remove_output_ports(text, args.top, args.remove_port))

    # Paths as the checker sees them from the level folder
    level = os.path.realpath(args.level_dir)

    def local(path):
        relative = os.path.relpath(os.path.realpath(path), level)
        if relative.startswith("..") or os.sep not in relative:
            sys.exit(f"eq_job: {path} must lie in a folder below {args.level_dir}")
        return relative

    reference = local(args.reference)
    boxes = reference + ".boxes"
    libraries = [os.path.realpath(path) for path in args.libs]
    constants = ", ".join(item.replace("=", ": ") for item in args.hold)
    findings = read_findings(args.findings)
    golden_x = "dont_care" if findings & DONT_CARE_FINDINGS else "free"
    job_dir = os.path.relpath(os.path.realpath(os.path.dirname(args.output)), level)

    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([local(args.candidate), boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"hints: {quoted([local(args.stages)])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"report_json: '{job_dir}/report.json'",
        f"log_file: '{job_dir}/detail.log'",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

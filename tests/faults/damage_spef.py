#!/usr/bin/env python3
# ============================================================================
# damage_spef.py  Scales the parasitics of one net in a SPEF
# ============================================================================
import argparse
import re
import sys
from pathlib import Path


def stop(text):
    sys.exit(f"damage_spef.py: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("net")
    parser.add_argument("factor", type=float, help="applied to the net's resistance and capacitance")
    args = parser.parse_args()

    path = Path(args.spef)
    if not path.exists():
        stop(f"missing {path}")
    text = path.read_text()
    mapped = re.search(rf"^(\*\d+) {re.escape(args.net)}$", text, re.M)
    key = mapped.group(1) if mapped else args.net
    block = re.search(rf"^\*D_NET {re.escape(key)} (\S+)\n(.*?)^\*END$", text, re.M | re.S)
    if not block:
        stop(f"no *D_NET of {args.net}")

    # Last field of each *CAP and *RES line is the value
    section = None
    lines = []
    for line in block.group(2).split("\n"):
        if line.startswith("*"):
            section = line.split()[0]
        elif section in ("*CAP", "*RES") and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
            line = " ".join(fields)
        lines.append(line)
    total = f"{float(block.group(1)) * args.factor:.6g}"
    replaced = f"*D_NET {key} {total}\n" + "\n".join(lines) + "*END"
    path.write_text(text[:block.start()] + replaced + text[block.end():])
    print(f"{args.net}: resistance and capacitance scaled by {args.factor:g} in {path}")


if __name__ == "__main__":
    main()

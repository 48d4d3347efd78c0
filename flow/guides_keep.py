#!/usr/bin/env python3
# ============================================================================
# guides_keep.py  Route guides of the nets that a layout still holds
# ============================================================================
import argparse
import re
import sys
from pathlib import Path


def fail(text):
    print(f"guides keep: FAIL, {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True, help="guide file of the layout's global route")
    parser.add_argument("--def", dest="def_path", required=True, help="layout whose nets are kept")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {args.def_path}")
    nets = {name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)", text[start:end], re.M)}
    if not nets:
        fail(f"no net read from {args.def_path}")

    kept = 0
    dropped = []
    lines = Path(args.guides).read_text().splitlines()
    out = []
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        if index + 1 >= len(lines) or lines[index + 1].strip() != "(":
            fail(f"{args.guides} line {index + 1}: expected a net name and '('")
        close = index + 2
        while close < len(lines) and lines[close].strip() != ")":
            close += 1
        if close == len(lines):
            fail(f"{args.guides}: net {name} has no closing ')'")
        if name.replace("\\", "") in nets:
            out.extend(lines[index:close + 1])
            kept += 1
        else:
            dropped.append(name)
        index = close + 1
    if kept == 0:
        fail("no guide kept")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"guides keep: {kept} nets kept, {len(dropped)} dropped as gone from the layout"
          + (f" ({' '.join(dropped[:8])}{' ...' if len(dropped) > 8 else ''})" if dropped else ""))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# view_sdc.py  Constraints for the block's timing views
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

# The timing model counts the clock port's driving cell into every arc, so
# the views are written without the drivers of the slow library. A command
# continued over several lines is dropped whole.
DRIVER = re.compile(r"^\s*set_driving_cell\b")


def main():
    parser = argparse.ArgumentParser(description="SDC copy without driving cells")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.sdc).read_text().splitlines(keepends=True)
    kept = []
    dropped = []
    continued = False
    for line in lines:
        if continued or DRIVER.match(line):
            dropped.append(line.rstrip())
            continued = line.rstrip().endswith("\\")
            continue
        kept.append(line)
    if not dropped:
        sys.exit(f"view_sdc: {args.sdc} has no set_driving_cell line to drop")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    temporary = out.with_suffix(out.suffix + ".tmp")
    temporary.write_text("".join(kept))
    temporary.replace(out)
    for line in dropped:
        print(f"view_sdc: dropped {line.strip()}")
    print(f"view_sdc: wrote {out}, {len(kept)} of {len(lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())

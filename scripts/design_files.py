#!/usr/bin/env python3
# ============================================================================
# design_files.py  Prints the RTL file list of design.json
# ============================================================================
import json
import sys

with open(sys.argv[1] if len(sys.argv) > 1 else "design.json") as handle:
    design = json.load(handle)
files = design.get("files") or []
if not files:
    sys.exit("design_files: design.json lists no files")
print(" ".join(files))

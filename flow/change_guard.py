#!/usr/bin/env python3
# ============================================================================
# change_guard.py  Start checks of the metal-only change and its net list
# ============================================================================
import argparse
import hashlib
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_nets  # noqa: E402

CHANGE_LAYERS = {"M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"}


def fail(text):
    print(f"change guard: FAIL, {text}")
    sys.exit(1)


def read_rows(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 3:
            fail(f"{path} line {number}: expected instance, pin and net, read '{line.strip()}'")
        rows.append((number, *fields))
    if not rows:
        fail(f"{path} holds no connection")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="start DEF")
    parser.add_argument("--checksum", required=True, help="file with the start DEF's SHA-256")
    parser.add_argument("--connections", required=True)
    parser.add_argument("--out", required=True, help="list of the nets that the change routes again")
    parser.add_argument("--release", default=os.environ.get("CHANGE_RELEASE", "release 1.2"),
                        help="release whose final DEF the change starts from")
    args = parser.parse_args()

    # Base checksum
    recorded = None
    for line in Path(args.checksum).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if fields:
            recorded = fields[0]
    if recorded is None or len(recorded) != 64:
        fail(f"no SHA-256 in {args.checksum}")
    digest = hashlib.sha256(Path(args.base).read_bytes()).hexdigest()
    if digest != recorded:
        fail(f"{args.base} has SHA-256 {digest}, not {args.release}'s {recorded}; "
             "the change is made only on the base that the masks have")
    print(f"change guard: {args.base} has {args.release}'s SHA-256 {digest}")

    # Rows against the base
    try:
        base = def_nets.Design(args.base)
    except def_nets.DefError as error:
        fail(str(error))
    components = base.section("COMPONENTS")
    pin_net = {}
    for name in base.order:
        for inst, pin in def_nets.pins(base.entries[name]):
            pin_net[(inst, pin)] = name
    known = set()
    for line in components.splitlines():
        fields = line.split()
        if len(fields) > 2 and fields[0] == "-":
            known.add(def_nets.unescape(fields[1]))

    rows = read_rows(args.connections)
    moved = set()
    touched = {}
    earlier = set()
    for number, inst, pin, net in rows:
        if inst not in known:
            fail(f"line {number}: no instance {inst} in the base")
        if (inst, pin) in moved:
            fail(f"line {number}: {inst}/{pin} is moved twice")
        moved.add((inst, pin))
        old = pin_net.get((inst, pin))
        if net == "-":
            if old is None:
                fail(f"line {number}: {inst}/{pin} is to be left open and is open already")
        elif net.startswith("eco_") and net in base.entries:
            # A net that an earlier change made, in a change on its layout
            earlier.add(net)
            touched.setdefault(net, "gains pins")
        elif net.startswith("eco_"):
            touched.setdefault(net, "new")
        elif net not in base.entries:
            fail(f"line {number}: no net {net} in the base, and new nets are named eco_*")
        else:
            touched.setdefault(net, "gains pins")
        if old is not None:
            if old == net:
                fail(f"line {number}: {inst}/{pin} is already on {net}")
            touched[old] = "loses pins" if touched.get(old) != "gains pins" else "gains and loses pins"
    for net, kind in touched.items():
        if kind == "new":
            continue
        if base.entries[net].split("+ USE", 1)[-1].split()[0] in ("POWER", "GROUND"):
            fail(f"net {net} is a supply net")
        used = def_nets.layers(base.entries[net])
        outside = sorted(used - CHANGE_LAYERS)
        if outside:
            fail(f"net {net} ({kind}) has wires on {' '.join(outside)}, which the change must not touch")

    with open(args.out, "w") as handle:
        for net in sorted(touched):
            handle.write(f"{net} {touched[net].replace(' ', '_')}\n")
    counts = {}
    for kind in touched.values():
        counts[kind] = counts.get(kind, 0) + 1
    print(f"change guard: {len(rows)} pins moved, {len(touched)} nets to route again ("
          + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) + ")")
    if earlier:
        print(f"change guard: {len(earlier)} nets of an earlier change gain pins: {' '.join(sorted(earlier))}")


if __name__ == "__main__":
    main()

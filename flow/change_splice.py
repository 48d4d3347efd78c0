#!/usr/bin/env python3
# ============================================================================
# change_splice.py  Splices the changed nets into release 1.2's final DEF
# ============================================================================
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_nets  # noqa: E402

CHANGE_LAYERS = {"M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"}
HELD_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS")


def fail(text):
    print(f"change splice: FAIL, {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release 1.2's final DEF")
    parser.add_argument("--session", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="nets that the change routes again")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        base = def_nets.Design(args.base)
        session = def_nets.Design(args.session)
    except def_nets.DefError as error:
        fail(str(error))
    changed = []
    for line in Path(args.nets).read_text().splitlines():
        if line.strip():
            changed.append(line.split()[0])
    if not changed:
        fail(f"{args.nets} names no net")
    changed_set = set(changed)

    # Cells, pins and the grid come from the base unchanged
    for name in HELD_SECTIONS:
        if base.section(name) != session.section(name):
            fail(f"the session's {name} differ from the base's")

    # No other net may have moved in the session
    moved = []
    for name in base.order:
        if name in changed_set:
            continue
        if name not in session.entries:
            fail(f"net {name} is missing from the session")
        if session.entries[name] != base.entries[name]:
            moved.append(name)
    extra = [name for name in session.order if name not in base.entries and name not in changed_set]
    if extra:
        fail(f"the session has nets that the change does not name: {' '.join(extra[:5])}")
    if moved:
        fail(f"{len(moved)} nets outside the change were routed again in the session, "
             f"such as {' '.join(moved[:5])}")

    # The changed nets, routed on M1 to M5 alone
    lines = []
    wire_length = {}
    removed = []
    for name in changed:
        if name not in session.entries:
            if name not in base.entries:
                fail(f"new net {name} is missing from the session")
            removed.append(name)
            lines.append(f"{name:32s} removed, no pin left")
            continue
        entry = session.entries[name]
        if not def_nets.wiring(entry):
            fail(f"changed net {name} has no wires")
        used = def_nets.layers(entry)
        outside = sorted(used - CHANGE_LAYERS)
        if outside:
            fail(f"changed net {name} has wires on {' '.join(outside)}")
        length = def_nets.wire_length(entry)
        wire_length[name] = length
        lines.append(f"{name:32s} {len(def_nets.pins(entry)):3d} pins  {length:7.1f} um  "
                     f"{' '.join(sorted(used))}")

    entries = dict(base.entries)
    order = [name for name in base.order if name not in removed]
    for name in changed:
        if name in removed:
            continue
        if name not in entries:
            order.append(name)
        entries[name] = session.entries[name]
    base.write(args.out, entries, order)

    longest = max(wire_length, key=wire_length.get)
    with open(args.report, "w") as handle:
        handle.write(f"# nets routed again by the change: {len(changed) - len(removed)}, removed: {len(removed)}\n")
        handle.write(f"# longest: {longest} {wire_length[longest]:.1f} um\n")
        handle.write("\n".join(lines) + "\n")
    print(f"change splice: {len(changed)} nets spliced into {args.out}, every other net as in the base; "
          f"longest {longest} at {wire_length[longest]:.1f} um")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# formal_proof.py  Runs the enable-view proof within a wall budget
# ============================================================================
"""Proves the two enable views equal and prints one verdict line.

    formal_proof.py --dir DIR --script FILE --wall SECONDS [--registers FILE]
                    [--added NAME ...] [--label TEXT]

Exit 0 only when every compare point is proved. A point left unproved,
a proof that runs past the budget and a missing input all exit 1. With
--added, the candidate's registers without a partner must be exactly the
named ones, and the reference must have none.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time


LABEL = "formal-compare"


def fail(message):
    print(f"{LABEL}: FAIL, {message}")
    sys.exit(1)


def register_word(label):
    return label.split("[")[0]


def main():
    global LABEL
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--registers")
    parser.add_argument("--added", nargs="*", help="candidate registers that have no counterpart")
    parser.add_argument("--label", default=LABEL)
    args = parser.parse_args()
    LABEL = args.label

    if shutil.which("yosys") is None:
        fail("yosys is not on PATH")
    for name in ("reference_view.json", "candidate_view.json"):
        if not os.path.isfile(os.path.join(args.dir, name)):
            fail(f"no {name} in {args.dir}")
    status_file = os.path.join(args.dir, "proof_status.txt")
    if os.path.exists(status_file):
        os.remove(status_file)

    print(f"{LABEL}: proof budget {args.wall} s")
    start = time.monotonic()
    command = ["yosys", "-q", "-l", "proof.log", "-s", os.path.abspath(args.script)]
    try:
        result = subprocess.run(command, cwd=args.dir, stdout=subprocess.DEVNULL,
                                stderr=subprocess.PIPE, text=True, timeout=args.wall)
    except subprocess.TimeoutExpired:
        fail(f"UNDECIDED, the proof ran past its budget of {args.wall} s")
    seconds = time.monotonic() - start
    if result.returncode != 0 or not os.path.isfile(status_file):
        print(result.stderr.strip()[-2000:])
        fail(f"the prover stopped with exit {result.returncode}, see {args.dir}/proof.log")

    with open(status_file) as handle:
        status = handle.read()
    found = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    if not found:
        fail(f"no count of compare points in {status_file}")
    proved, unproved = int(found.group(1)), int(found.group(2))

    paired = "?"
    unpaired = []
    if args.registers:
        with open(args.registers) as handle:
            for line in handle:
                words = line.split()
                if line.startswith("paired register bits"):
                    paired = words[-1]
                elif len(words) == 3 and words[1] == "only:":
                    unpaired.append(f"{words[0]} {words[2]}")
    for entry in unpaired[:20]:
        print(f"{LABEL}: register without a partner, {entry}")
    if unpaired:
        print(f"{LABEL}: {len(unpaired)} register bits have no partner")

    # Registers that only the candidate has must be the listed ones
    added = []
    if args.added is not None:
        if not args.registers or paired == "?":
            fail("no register pairing report to hold the added registers to")
        expected = set(args.added)
        stray = [entry for entry in unpaired
                 if not entry.startswith("candidate ") or register_word(entry.split()[1]) not in expected]
        added = [entry.split()[1] for entry in unpaired if entry not in stray]
        missing = sorted(expected - {register_word(label) for label in added})
        for entry in stray[:20]:
            print(f"{LABEL}: register without a partner that is not listed as added, {entry}")
        for name in missing:
            print(f"{LABEL}: register listed as added is not in the candidate, {name}")
        if stray or missing:
            fail(f"{len(stray)} register bits without a partner beyond the added ones, "
                 f"{len(missing)} added registers missing")
        for label in added:
            print(f"{LABEL}: added register, {label}")

    if unproved:
        points = re.findall(r"Unproven \$equiv \S+ \\?(\S+)_gold(?: (\[\d+\]))?", status)
        for name, index in points[:10]:
            print(f"{LABEL}: not proved equal: {name}{index}")
        fail(f"NOT PROVED, {unproved} of {proved + unproved} compare points can differ one cycle "
             f"after a state of equal registers, which is a real difference or a hold that rests "
             f"on a reachable-state invariant ({seconds:.0f} s)")
    extra = f" ({len(added)} added as listed)" if args.added is not None else ""
    print(f"{LABEL}: EQUIVALENT, {proved} compare points proved, {paired} register bits "
          f"paired by name, {len(unpaired)} without a partner{extra}, in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

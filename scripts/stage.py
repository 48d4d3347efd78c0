#!/usr/bin/env python3
# ============================================================================
# stage.py  Runs a build stage when its inputs' contents change
# ============================================================================
"""Content stamp of one build stage.

    stage.py --name NAME --stamp FILE [--inputs PATH ..] [--option TEXT ..]
             [--outputs PATH ..] [--force] -- COMMAND ..

The stamp holds the SHA-256 of the command, the options and every input's
contents (folders are walked), then the digest of each of these parts, so
that a run can name what changed. The command runs only when that hash differs
from the stamp or an output is missing. The stamp is written after the
command has exited 0 and left every output, and is removed before it runs,
so a failed or interrupted stage always runs again. An output file whose
contents came out the same keeps its old time, so that date-based rules
behind it do not run for nothing.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def hash_path(digest, path):
    if os.path.isdir(path):
        for root, dirs, files in os.walk(path):
            dirs.sort()
            for name in sorted(files):
                hash_path(digest, os.path.join(root, name))
        return
    digest.update(b"file\0" + path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    digest.update(b"\0")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def output_states(paths):
    states = {}
    for path in paths:
        if os.path.isfile(path):
            info = os.stat(path)
            states[path] = (file_digest(path), info.st_atime_ns, info.st_mtime_ns)
    return states


def stage_hash(args, command):
    """The stage's hash, then one line of digest and name for each part."""
    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {args.name}: missing input {' '.join(missing)}")
    # The checkout's own path is left out, so that a copy of the project
    # and its build, as a fault run makes, finds its stages up to date.
    here = os.getcwd()
    command_text = "\0".join(command).replace(here, ".")
    option_text = "\0".join(args.option).replace(here, ".")
    parts = [("command", hashlib.sha256(command_text.encode()).hexdigest())]
    parts.append(("options", hashlib.sha256(option_text.encode()).hexdigest()))
    for path in args.inputs:
        digest = hashlib.sha256()
        hash_path(digest, path)
        parts.append((path, digest.hexdigest()))
    total = hashlib.sha256()
    for name, digest in parts:
        total.update(f"{digest} {name}\n".encode())
    lines = [total.hexdigest()] + [f"{digest} {name}" for name, digest in parts]
    return "\n".join(lines) + "\n"


def changed_parts(old, new):
    before = dict(line.split(" ", 1)[::-1] for line in old.splitlines()[1:] if " " in line)
    after = dict(line.split(" ", 1)[::-1] for line in new.splitlines()[1:] if " " in line)
    return sorted(name for name in after if before.get(name) != after[name])


def main():
    parser = argparse.ArgumentParser(description="content-stamped build stage")
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--option", action="append", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--force", action="store_true")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command
    if command and command[0] == "--":
        command = command[1:]
    if not command:
        sys.exit(f"stage {args.name}: no command given")

    wanted = stage_hash(args, command)
    outputs_there = all(os.path.exists(path) for path in args.outputs)
    reason = "no stamp"
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
        if old.splitlines()[:1] == wanted.splitlines()[:1]:
            reason = "forced" if args.force else "an output is missing"
            if not args.force and outputs_there:
                print(f"stage {args.name}: up to date")
                return 0
        else:
            changed = changed_parts(old, wanted)
            reason = "changed: " + " ".join(changed[:6]) + (" .." if len(changed) > 6 else "")

    # Run the stage
    stamp_dir = os.path.dirname(args.stamp)
    if stamp_dir:
        os.makedirs(stamp_dir, exist_ok=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    print(f"stage {args.name}: running ({reason})", flush=True)
    before = output_states(args.outputs)
    start = time.monotonic()
    result = subprocess.run(command)
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        print(f"stage {args.name}: FAILED with exit code {result.returncode} "
              f"after {elapsed:.0f} s", file=sys.stderr)
        return result.returncode if result.returncode > 0 else 1

    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {args.name}: FAILED, no output {' '.join(missing)}",
              file=sys.stderr)
        return 1

    for path, (digest, atime, mtime) in before.items():
        if os.path.isfile(path) and file_digest(path) == digest:
            os.utime(path, ns=(atime, mtime))

    # The hash from before the run, so an input edited meanwhile runs it again
    with open(args.stamp, "w") as handle:
        handle.write(wanted)
    print(f"stage {args.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

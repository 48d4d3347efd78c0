#!/usr/bin/env python3
# ============================================================================
# released_files.py  Three-lane release files against their checksums
# ============================================================================
import argparse
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# ----------------------------------------------------------------------------
# File set of the three-lane builds
# ----------------------------------------------------------------------------
CONFIGURATIONS = ("signoff/imd.toml", "signoff/imd_r13.toml", "signoff/imd_ir_slow.toml")
SOURCE_FOLDERS = ("rtl", "tb", "tests/cases", "tests/duty", "tests/lockstep", "tests/faults",
                  "constraints", "flow", "tools", "scripts", "eco", "sim")
GENERATED = ("model/imd_tables.py",)
DESIGN_LISTS = (("files",), ("bench", "files"), ("bench", "data"), ("flow", "config"), ("flow", "sdc"))

# Left out, each with the reason that the list repeats in its comments
LEFT_OUT = {
    "Makefile": "The Makefile is not listed, because it gains the derivative's targets.",
    "tools/README.rst": "The tools' README is not listed, because no build reads it.",
    "model/": "The model is not listed apart from its generated tables, because it may change\n"
              "where check-tables regenerates the three-lane generated files byte for byte.",
    "doc/": "The documents, run records and README are not listed, because no build reads them.",
    "runs/": None,
    "README.md": None,
    "signoff/pending": "The list of open items is not listed, because every level keeps its rows there.",
    ".ci/": "The CI script is not listed, because it gains the derivative's steps.",
    ".gitignore": None,
}

LINE = re.compile(r"^([0-9a-f]{64})  (\S+)(?:  ([0-9a-f]{7,40}))?$")


class ListError(Exception):
    pass


def left_out(path):
    if path in GENERATED:
        return False
    return any(path == rule or (rule.endswith("/") and path.startswith(rule)) for rule in LEFT_OUT)


def git(*args, binary=False):
    result = subprocess.run(["git", *args], capture_output=True, text=not binary)
    if result.returncode != 0:
        error = result.stderr if not binary else result.stderr.decode(errors="replace")
        raise ListError(f"git {' '.join(args)}: {error.strip()}")
    return result.stdout


def tree_files(commit):
    return set(git("ls-tree", "-r", "--name-only", commit).split("\n")) - {""}


def named_paths(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, list):
        for item in value:
            yield from named_paths(item)
    elif isinstance(value, dict):
        for item in value.values():
            yield from named_paths(item)


def expand(path, files):
    path = path.rstrip("/")
    if path in files:
        return {path}
    return {name for name in files if name.startswith(path + "/")}


def release_set(commit):
    files = tree_files(commit)
    chosen = set()

    for folder in SOURCE_FOLDERS:
        chosen |= expand(folder, files)
    chosen |= {name for name in GENERATED if name in files}

    # Configurations, their included files and every path that they name
    pending = list(CONFIGURATIONS)
    read = set()
    while pending:
        config = pending.pop()
        if config in read:
            continue
        read.add(config)
        if config not in files:
            raise ListError(f"{config} is not in {commit}")
        chosen.add(config)
        data = tomllib.loads(git("show", f"{commit}:{config}"))
        includes = data.get("include", [])
        pending.extend([includes] if isinstance(includes, str) else includes)
        for path in named_paths(data):
            if path in files and path.endswith(".toml"):
                pending.append(path)
            elif path.endswith(".json") and path in files:
                chosen.add(path)
                design = json.loads(git("show", f"{commit}:{path}"))
                for keys in DESIGN_LISTS:
                    value = design
                    for key in keys:
                        value = value.get(key) if isinstance(value, dict) else None
                    for named in named_paths(value or []):
                        chosen |= expand(named, files)
            else:
                for word in re.findall(r"[\w./-]+", path):
                    chosen |= {word} & files

    return sorted(name for name in chosen if not left_out(name))


# ----------------------------------------------------------------------------
# Writing the list
# ----------------------------------------------------------------------------
def write_list(out, commit, later, command):
    short = git("rev-parse", "--short", commit).strip()
    paths = release_set(commit)
    # Each later commit is compared with the one before it, so that a file
    # is taken at the last commit that changed it.
    taken = {}
    before = commit
    for name in later:
        if subprocess.run(["git", "merge-base", "--is-ancestor", before, name]).returncode != 0:
            raise ListError(f"{name} does not follow {before}")
        changed = git("diff", "--name-only", before, name, "--", *paths).split()
        for path in changed:
            taken[path] = git("rev-parse", "--short", name).strip()
        before = name

    lines = [
        "# " + "=" * 76,
        "# released_files.sha256  Files of the three-lane builds at release 1.3",
        "# " + "=" * 76,
        f"# Generated by {command}",
        f"# Files that did not exist at {short} are not listed.",
    ]
    for reason in LEFT_OUT.values():
        if reason:
            lines.extend("# " + part for part in reason.split("\n"))
    for path, name in sorted(taken.items()):
        lines.append(f"# {path} is taken at {name}, which changed it after the release.")
    for path in paths:
        commit_of_path = taken.get(path, commit)
        digest = hashlib.sha256(git("show", f"{commit_of_path}:{path}", binary=True)).hexdigest()
        lines.append(f"{digest}  {path}" + (f"  {taken[path]}" if path in taken else ""))
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"released files: {len(paths)} files of {short} written to {out}"
          + (f", {len(taken)} taken later" if taken else ""))


# ----------------------------------------------------------------------------
# Checking the list
# ----------------------------------------------------------------------------
def check_list(list_path, root):
    path = Path(list_path)
    if not path.exists():
        raise ListError(f"no list {list_path}")
    entries = []
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            problems.append(f"line {number} not read: {line[:60]}")
            continue
        entries.append(match.groups())
    if not entries:
        problems.append("the list holds no file")

    later = 0
    for digest, name, commit in entries:
        file = Path(root) / name
        if not file.is_file():
            problems.append(f"missing: {name}")
            continue
        if hashlib.sha256(file.read_bytes()).hexdigest() != digest:
            problems.append(f"changed: {name}")
        later += commit is not None

    if problems:
        for problem in problems:
            print(f"released files: {problem}")
        count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
        print(f"released files: FAIL, {count} in {len(entries)} files of {list_path}")
        return 1
    print(f"released files: PASS, {len(entries)} files unchanged"
          + (f" ({later} as taken after the release)" if later else ""))
    return 0


def main():
    parser = argparse.ArgumentParser()
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--list", help="check the files against this list")
    action.add_argument("--write", help="write the list from --commit")
    parser.add_argument("--commit", help="release commit whose files are listed")
    parser.add_argument("--later", action="append", default=[],
                        help="later commit whose changes to listed files are taken")
    parser.add_argument("--root", default=".", help="checkout whose files are checked")
    args = parser.parse_args()
    try:
        if args.write:
            if not args.commit:
                parser.error("--write needs --commit")
            command = "scripts/released_files.py --write " + args.write + " --commit " + args.commit
            command += "".join(f" --later {name}" for name in args.later)
            write_list(args.write, args.commit, args.later, command)
            return 0
        return check_list(args.list, args.root)
    except (ListError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"released files: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

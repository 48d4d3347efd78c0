#!/usr/bin/env python3
# ============================================================================
# prepare.py  Release and working RTL copies for the lockstep run
# ============================================================================
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(?:module|package|interface|program)\s+(?:automatic\s+|static\s+)?([A-Za-z_][A-Za-z0-9_$]*)",
                         re.M)


def fail(text):
    print(f"lockstep prepare: FAIL, {text}")
    sys.exit(1)


def git(repository, *words):
    try:
        run = subprocess.run(["git", "-C", repository, *words], capture_output=True, text=True)
    except FileNotFoundError:
        fail("git is not on PATH")
    if run.returncode != 0:
        fail(f"git {' '.join(words)}: {run.stderr.strip() or 'exit ' + str(run.returncode)}")
    return run.stdout


def declared_names(texts):
    names = set()
    for text in texts.values():
        names |= set(DECLARATION.findall(text))
    return names


def rename(text, names, renamed):
    if not names:
        return text
    pattern = re.compile(r"\b(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: renamed[match.group(1)], text)


# Files are rewritten only when their text changes, so that the simulation
# builds behind them run again only then.
def write_if_changed(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def write_copy(folder, texts):
    paths = [folder / name for name in texts]
    if folder.exists():
        for old in folder.rglob("*"):
            if old.is_file() and old not in paths:
                old.unlink()
    for path, text in zip(paths, texts.values()):
        write_if_changed(path, text)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--repository", default=".")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of every module and package of the release")
    parser.add_argument("--current", nargs="+", required=True, help="working RTL files, as the build lists them")
    parser.add_argument("--top", required=True, help="working top module")
    parser.add_argument("--current-top", required=True, help="its new name")
    parser.add_argument("--patch", nargs="*", default=[], help="patches for patch -p1 on the working copy, in order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Release from git, from this checkout's own history only
    toplevel = Path(git(args.repository, "rev-parse", "--show-toplevel").strip()).resolve()
    if toplevel != Path(args.repository).resolve():
        fail(f"{Path(args.repository).resolve()} is not the top of a git checkout (git finds {toplevel})")
    commit = git(args.repository, "rev-parse", "--verify", "--quiet", f"{args.commit}^{{commit}}").strip()
    try:
        design = json.loads(git(args.repository, "show", f"{commit}:design.json"))
    except json.JSONDecodeError as error:
        fail(f"design.json of {args.commit} does not parse: {error}")
    release_top = design.get("top")
    release_files = design.get("files") or []
    if not release_top or not release_files:
        fail(f"design.json of {args.commit} names no top or no files")
    release = {name: git(args.repository, "show", f"{commit}:{name}") for name in release_files}

    names = declared_names(release)
    if release_top not in names:
        fail(f"release top {release_top} is declared in none of its files")
    renamed = {name: args.prefix + name for name in names}
    release = {name: rename(text, names, renamed) for name, text in release.items()}
    for name, text in release.items():
        left = [word for word in names if re.search(rf"(?<![A-Za-z0-9_$]){re.escape(word)}\b", text)]
        if left:
            fail(f"{name} still names {' '.join(sorted(left))} after the rename")
    release_paths = write_copy(out / "release", release)

    # Working copy, patched if asked
    current = {}
    for name in args.current:
        path = Path(args.repository) / name
        if not path.is_file():
            fail(f"working file {name} is missing")
        current[name] = path.read_text()
    if args.patch:
        scratch = out / "patching"
        if scratch.exists():
            shutil.rmtree(scratch)
        for name, text in current.items():
            (scratch / name).parent.mkdir(parents=True, exist_ok=True)
            (scratch / name).write_text(text)
        for name in args.patch:
            patch = Path(name)
            if not patch.is_file():
                fail(f"patch {name} is missing")
            try:
                run = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                      "-d", str(scratch), "-i", str(patch.resolve())],
                                     capture_output=True, text=True)
            except FileNotFoundError:
                fail("patch is not on PATH")
            if run.returncode != 0:
                fail(f"patch {name} does not apply: {(run.stdout + run.stderr).strip()}")
            print(f"lockstep prepare: {name} applied to the working copy")
        current = {name: (scratch / name).read_text() for name in current}
        shutil.rmtree(scratch)

    current_names = declared_names(current)
    top = args.top
    if top not in current_names:
        fail(f"working top {top} is declared in none of the working files")
    current = {name: rename(text, {top}, {top: args.current_top}) for name, text in current.items()}
    current_paths = write_copy(out / "current", current)
    clash = sorted(current_names & set(renamed.values()))
    if clash:
        fail(f"working modules {' '.join(clash)} clash with the renamed release")

    # File lists, packages first
    def ordered(paths):
        packages = [path for path in paths if re.search(r"^\s*package\b", path.read_text(), re.M)]
        return packages + [path for path in paths if path not in packages]

    write_if_changed(out / "release.f", "\n".join(str(path) for path in ordered(release_paths)) + "\n")
    write_if_changed(out / "current.f", "\n".join(str(path) for path in ordered(current_paths)) + "\n")
    digest = hashlib.sha256(commit.encode())
    for path in release_paths + current_paths:
        digest.update(str(path).encode() + b"\0" + path.read_bytes())
    write_if_changed(out / "sources.sha", digest.hexdigest() + "\n")
    print(f"lockstep prepare: release {args.commit} ({commit[:12]}), {len(release_paths)} files, "
          f"{len(names)} modules and packages as {args.prefix}*, working copy of {len(current_paths)} files "
          f"with top {args.current_top}")


if __name__ == "__main__":
    main()

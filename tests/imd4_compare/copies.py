#!/usr/bin/env python3
# ============================================================================
# copies.py  Release 1.5 and derivative copies for the comparison
# ============================================================================
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "lockstep"))
from prepare import declared_names, rename, write_copy, write_if_changed  # noqa: E402


def fail(text):
    print(f"compare-imd4 prepare: FAIL, {text}")
    sys.exit(1)


def read_design(path):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"design file {path} not read: {error}")
    if not design.get("top") or not design.get("files"):
        fail(f"{path} names no top or no files")
    texts = {}
    for name in design["files"]:
        if not Path(name).is_file():
            fail(f"{name} of {path} is missing")
        texts[name] = Path(name).read_text()
    return design["top"], texts


def apply_patches(texts, patches, scratch):
    if scratch.exists():
        shutil.rmtree(scratch)
    for name, text in texts.items():
        (scratch / name).parent.mkdir(parents=True, exist_ok=True)
        (scratch / name).write_text(text)
    for name in patches:
        if not Path(name).is_file():
            fail(f"patch {name} is missing")
        run = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                              "-d", str(scratch), "-i", str(Path(name).resolve())],
                             capture_output=True, text=True)
        if run.returncode != 0:
            fail(f"patch {name} does not apply: {(run.stdout + run.stderr).strip()}")
        print(f"compare-imd4 prepare: {name} applied to the derivative's copy")
    patched = {name: (scratch / name).read_text() for name in texts}
    shutil.rmtree(scratch)
    return patched


def ordered(paths):
    packages = [path for path in paths if re.search(r"^\s*package\b", path.read_text(), re.M)]
    return packages + [path for path in paths if path not in packages]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release-design", required=True, help="design file of release 1.5's patched copy")
    parser.add_argument("--design", required=True, help="design file of the derivative")
    parser.add_argument("--prefix", required=True, help="prefix of every module and package of the release")
    parser.add_argument("--patch", nargs="*", default=[], help="patches for patch -p1 on the derivative's copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Release 1.5, every module and package renamed
    release_top, release = read_design(args.release_design)
    names = declared_names(release)
    if release_top not in names:
        fail(f"release top {release_top} is declared in none of its files")
    renamed = {name: args.prefix + name for name in names}
    release = {Path(name).name: rename(text, names, renamed) for name, text in release.items()}
    release_paths = write_copy(out / "release", release)

    # Derivative, patched if asked
    top, current = read_design(args.design)
    if args.patch:
        current = apply_patches(current, args.patch, out / "patching")
    current_names = declared_names(current)
    if top not in current_names:
        fail(f"derivative top {top} is declared in none of its files")
    clash = sorted(current_names & set(renamed.values()))
    if clash:
        fail(f"derivative modules {' '.join(clash)} clash with the renamed release")
    current = {Path(name).name: text for name, text in current.items()}
    current_paths = write_copy(out / "current", current)

    write_if_changed(out / "release.f", "\n".join(str(path) for path in ordered(release_paths)) + "\n")
    write_if_changed(out / "current.f", "\n".join(str(path) for path in ordered(current_paths)) + "\n")
    digest = hashlib.sha256()
    for path in release_paths + current_paths:
        digest.update(str(path).encode() + b"\0" + path.read_bytes())
    write_if_changed(out / "sources.sha", digest.hexdigest() + "\n")
    print(f"compare-imd4 prepare: release 1.5 as {args.prefix}{release_top} from {len(release_paths)} files, "
          f"derivative {top} from {len(current_paths)} files")


if __name__ == "__main__":
    main()

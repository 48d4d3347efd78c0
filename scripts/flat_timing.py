#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  Flat timing of both levels against each level's own
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^path (\S+) (\S+) (-?\d+\.\d+) (\S+) (\S+) (\S+) (\S+)$")
EMPTY = re.compile(r"^empty (\S+)$")
HEADER = re.compile(r"^# scope (flat|top|lane) check (max|min) role (\S+) sdc (\S+)$")
LANES = re.compile(r"^# lanes (\d+) registers (\d+)$")
ANNOTATION = re.compile(r"^# unannotated (\d+) partial (\d+) open (\d+)$")
CLOSING = re.compile(r"^# rows (\d+)$")
CHECKS = {"max": "setup", "min": "hold"}


def fail(text):
    print(f"flat timing: FAIL, {text}")
    sys.exit(1)


class Run:
    def __init__(self, mode, check, scope, path):
        self.mode = mode
        self.check = check
        self.scope = scope
        self.path = path
        self.paths = {}
        self.empty = []
        self.lanes = None
        self.unannotated = None


def read_run(mode, check, scope, path):
    if not Path(path).exists():
        fail(f"missing session output {path}")
    run = Run(mode, check, scope, path)
    header = closing = None
    body = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = HEADER.match(line)
        if match:
            header = match.groups()
            continue
        match = LANES.match(line)
        if match:
            run.lanes = int(match.group(1))
            continue
        match = ANNOTATION.match(line)
        if match:
            run.unannotated = tuple(int(value) for value in match.groups())
            continue
        match = CLOSING.match(line)
        if match:
            closing = int(match.group(1))
            continue
        body += 1
        match = ROW.match(line)
        if match:
            name, group, slack, start_level, end_level, start, end = match.groups()
            groups = run.paths.setdefault(name, {})
            if group not in groups or float(slack) < groups[group][0]:
                groups[group] = (float(slack), start_level, end_level, start, end)
            continue
        match = EMPTY.match(line)
        if match:
            run.empty.append(match.group(1))
            continue
        fail(f"unparsed line {number} of {path}: {line[:80]}")
    if header is None or closing is None or run.unannotated is None or run.lanes is None:
        fail(f"{path} lacks its header or closing lines")
    if closing != body:
        fail(f"{path} holds {body} rows, its closing line says {closing}")
    if header[0] != scope or header[1] != check:
        fail(f"{path} holds scope {header[0]} check {header[1]}, expected {scope} {check}")
    return run


def worst(run, name):
    """Worst slack of a set over its groups, with its path, or None."""
    if run is None or name not in run.paths:
        return None
    group, figures = min(run.paths[name].items(), key=lambda item: item[1][0])
    return (figures[0], group) + figures[1:]


def text(value):
    return f"{value:.1f}" if value is not None else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("MODE", "CHECK", "SCOPE", "FILE"))
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--unannotated-max", type=int, default=0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    runs = {}
    for mode, check, scope, path in args.run:
        if check not in CHECKS:
            fail(f"check {check} is not max or min")
        runs[(mode, check, scope)] = read_run(mode, check, scope, path)
    cases = sorted({(mode, check) for mode, check, _ in runs}, key=lambda case: (case[0], case[1] != "max"))

    failures = []
    notes = []
    lines = ["Flat timing of the two levels",
             "Both levels' final netlists linked at the top, each level's parasitics read,",
             "the grade and the top's constraints applied. Setup at SS and hold at FF.",
             "Worst slack in ps of each path set, the worst of its path groups. Each",
             "endpoint's worst path counts for the sets of its two ends (a level alone,",
             "into a lane or out of a lane), so a set shows the worst of the paths that",
             "are worst at their endpoints, and every negative slack shows in some set.",
             "Hierarchical: the lane alone with its own constraints, and the top with the",
             "lanes' timing views. A boundary path is split there, and its hierarchical",
             "figure is the worse of the two sides.",
             "",
             "== summary =="]
    summary = [f"{'mode':<6} {'check':<6} {'flat':>8} {'group':<10} {'top':>8} {'lanes':>8} {'into':>8} "
               f"{'out':>8}  worst path"]
    sections = []
    for mode, check in cases:
        flat = runs.get((mode, check, "flat"))
        top = runs.get((mode, check, "top"))
        lane = runs.get((mode, check, "lane"))
        label = f"{mode}/{CHECKS[check]}"
        if flat is None:
            failures.append(f"{label}: no flat run")
            continue
        for run in (flat, top, lane):
            if run is None:
                continue
            if run.scope != "lane" and run.lanes != args.lanes:
                failures.append(f"{label}: {run.scope} run links {run.lanes} lanes, not {args.lanes}")
            if run.empty:
                failures.append(f"{label}: {run.scope} run has no path in {', '.join(run.empty)}")
            missing, partial, _ = run.unannotated
            if missing + partial > args.unannotated_max:
                failures.append(f"{label}: {run.scope} run has {missing} drivers without parasitics "
                                f"and {partial} with part of them")
        if top is None or lane is None:
            failures.append(f"{label}: hierarchical run missing ({'top' if top is None else 'lane'})")

        # Every group of every flat set
        for name, groups in sorted(flat.paths.items()):
            for group, (slack, _, _, start, end) in sorted(groups.items()):
                if slack < 0:
                    failures.append(f"{label}: {name} {group} {slack:.1f} ps ({start} to {end})")
        overall = worst(flat, "all")
        if overall is None:
            failures.append(f"{label}: no flat path at all")
            continue

        lane_names = [f"lane{k}" for k in range(args.lanes)]
        into_names = [f"into{k}" for k in range(args.lanes)]
        out_names = [f"out{k}" for k in range(args.lanes)]

        def lowest(run, names):
            found = [worst(run, name) for name in names]
            found = [entry for entry in found if entry is not None]
            return min(found)[0] if found else None

        summary.append(f"{mode:<6} {CHECKS[check]:<6} {overall[0]:>8.1f} {overall[1]:<10} "
                       f"{text(lowest(flat, ['top'])):>8} {text(lowest(flat, lane_names)):>8} "
                       f"{text(lowest(flat, into_names)):>8} {text(lowest(flat, out_names)):>8}  "
                       f"{overall[4]} to {overall[5]}")

        # Flat against hierarchical, set by set
        sections += ["", f"== {mode} {CHECKS[check]} ==",
                     f"{'set':<8} {'flat':>8} {'hier':>8} {'flat-hier':>9} {'group':<10} worst flat path"]
        pairs = [("top", top, ["top"])]
        pairs += [(f"lane{k}", lane, ["lane"]) for k in range(args.lanes)]
        pairs += [(f"into{k}", None, [f"into{k}", "into"]) for k in range(args.lanes)]
        pairs += [(f"out{k}", None, [f"out{k}", "out"]) for k in range(args.lanes)]
        for name, hier_run, hier_names in pairs:
            found = worst(flat, name)
            if found is None:
                if not name.startswith(("into", "out")):
                    failures.append(f"{label}: flat set {name} has no path")
                sections.append(f"{name:<8} {'-':>8}  no endpoint has its worst path in this set")
                continue
            if hier_run is not None:
                hier = lowest(hier_run, hier_names)
            else:
                sides = [lowest(top, [hier_names[0]]), lowest(lane, [hier_names[1]])]
                sides = [side for side in sides if side is not None]
                hier = min(sides) if sides else None
            difference = found[0] - hier if hier is not None else None
            sections.append(f"{name:<8} {found[0]:>8.1f} {text(hier):>8} {text(difference):>9} {found[1]:<10} "
                            f"{found[4]} to {found[5]}")
            if hier is not None and hier < 0:
                notes.append(f"{label}: hierarchical {name} {hier:.1f} ps")
        sections += ["", f"{'set':<8} {'group':<10} {'slack':>8}  levels"]
        for name, groups in sorted(flat.paths.items()):
            for group, (slack, start_level, end_level, _, _) in sorted(groups.items()):
                sections.append(f"{name:<8} {group:<10} {slack:>8.1f}  {start_level} to {end_level}")

    if notes:
        sections += ["", "Negative hierarchical slack:"] + [f"  {note}" for note in notes]
    if failures:
        verdict = f"flat timing: FAIL, {len(failures)} faults: " + "; ".join(failures[:5])
    else:
        verdict = (f"flat timing: PASS, no negative slack in {len(cases)} mode and check sessions "
                   f"of {args.lanes} lanes and the top")
    report = lines + summary + sections + ["", verdict]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(summary))
    print(verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

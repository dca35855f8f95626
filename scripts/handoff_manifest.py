#!/usr/bin/env python3
"""Hand-off manifest."""
import argparse
import csv
import hashlib
import json
import pathlib
import re
import subprocess
import sys

LEVELS = {"ibist_tile": "tile", "ibist_top": "top", "tile": "tile", "top": "top"}
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture")
KINDS = {".odb": "database", ".def": "layout exchange", ".gds": "layout", ".lef": "abstract", ".v": "netlist", ".lib": "timing model",
         ".spef": "parasitics", ".sdc": "constraints", ".csv": "pin order"}


def pairs(values, what):
    """Return {key: value} of KEY=VALUE arguments."""
    result = {}
    for value in values:
        key, _, item = value.partition("=")
        if not item:
            sys.exit(f"MANIFEST FAIL: {what} {value!r} is not KEY=VALUE")
        result[key] = item
    return result


WINDOWS = {"whole": "drop over the workload's whole run", "peak": "drop over the plan's 90.7 ns peak window",
           "bank1": "drop over the fail log's bank-1 window", "shift": "drop over the shift workload"}


def git(*args):
    run = subprocess.run(["git", *args], capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"MANIFEST FAIL: git {' '.join(args)}: {run.stderr.strip()}")
    return run.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(name):
    """Return level, view, corner, mode and the run key of one file."""
    path = pathlib.PurePosixPath(name)
    if path.parts[0] == "reports":
        level = path.parts[1]
        timing = re.match(r"timing_(\w+?)_(SS|TT|FF)_(setup|hold)\.rpt$", path.name)
        if timing:
            mode, corner, check = timing.groups()
            return level, f"{check} report", corner, mode, f"{level}-whole"
        power = re.match(r"ir_(whole|peak|bank1|shift)_(VDD|VSS)\.log$", path.name)
        if power:
            window, net = power.groups()
            return level, f"IR report {net}", "SS", "shift" if window == "shift" else "func", f"{level}-{window}"
        sys.exit(f"MANIFEST FAIL: unknown report {name}")
    if path.name == "stitch_pins.csv":
        return "top", "pin order", "", "", "top"
    stem = re.match(r"(ibist_tile|ibist_top|tile|top)(?:_(\w+))?$", path.stem)
    if not stem or path.suffix not in KINDS:
        sys.exit(f"MANIFEST FAIL: unknown view {name}")
    level, tag = LEVELS[stem.group(1)], stem.group(2) or ""
    corner = tag if tag in CORNERS else ""
    mode = tag if tag in MODES else ""
    if path.suffix == ".lib":
        mode = "func"
    return level, KINDS[path.suffix], corner, mode, level


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--views", required=True, help="files of the hand-off, relative to --dir")
    parser.add_argument("--runs", nargs="+", required=True, help="KEY=RUN, KEY being a level or LEVEL-WINDOW")
    parser.add_argument("--signoff", nargs="+", required=True, help="LEVEL-WINDOW=FOLDER of a sign-off run")
    parser.add_argument("--layout", nargs="+", required=True, help="LEVEL=DEF that the level's views come from")
    parser.add_argument("--extracted", default="", help="corners whose parasitics the hand-off extracted")
    parser.add_argument("--runs-table", default="runs/runs.csv", type=pathlib.Path)
    args = parser.parse_args()
    runs = pairs(args.runs, "run")
    signoff = pairs(args.signoff, "sign-off folder")
    layouts = pairs(args.layout, "layout")
    extracted = args.extracted.split()
    problems = []

    # Look up the commit of each run
    with args.runs_table.open() as handle:
        table = {row["run"]: row for row in csv.DictReader(handle)}
    commits = {}
    for key, run in runs.items():
        if run not in table:
            problems.append(f"run {run} ({key}) is not in {args.runs_table}")
            continue
        commits[key] = table[run]["commit"]
        print(f"manifest: {key} from run {run}, commit {commits[key]}")

    # Check that each sign-off run judged the layout handed off
    verdicts = {}
    for key, folder in signoff.items():
        report = pathlib.Path(folder) / "report.json"
        level = key.split("-")[0]
        if not report.is_file():
            problems.append(f"missing {report}")
            continue
        data = json.loads(report.read_text())
        verdicts[key] = data.get("verdict", "no verdict")
        judged = data.get("inputs", {}).get(layouts[level])
        if judged is None:
            problems.append(f"{report} names no input {layouts[level]}")
        elif judged != sha256(layouts[level]):
            problems.append(f"{report} judged another {layouts[level]} than the one handed off")
        else:
            print(f"manifest: {folder} ({verdicts[key]}) judged the {layouts[level]} handed off")

    # List every file with its size and source
    rows = []
    for name in args.views.split():
        path = args.dir / name
        if not path.is_file():
            problems.append(f"missing {path}")
            continue
        size = path.stat().st_size
        if size == 0:
            problems.append(f"empty {path}")
            continue
        level, view, corner, mode, key = describe(name)
        run, commit, notes = runs.get(key, ""), commits.get(key, ""), []
        if view == "constraints":
            source = f"constraints/{path.name}"
            run, commit = "", git("log", "-1", "--format=%h", "--", source)
            if git("status", "--porcelain", "--", source):
                problems.append(f"{source} has changes that are not committed")
        if key in verdicts:
            notes.append(f"sign-off {verdicts[key]}")
        if view.startswith("IR report"):
            notes.append(WINDOWS[key.split("-")[1]])
        if view == "parasitics" and corner in extracted:
            notes.append("extracted at hand-off with the kit's one RC set, so equal to SS")
        elif view == "parasitics":
            notes.append("the final stage's extraction")
        if view in ("timing model", "abstract") and level == "top" or view == "pin order":
            notes.append("written at hand-off from the final layout")
        rows.append([name, level, view, corner, mode, size, run, commit, "; ".join(notes)])

    if problems:
        for problem in problems:
            print(f"manifest: error: {problem}")
        print(f"MANIFEST FAIL: {len(problems)} problems, no manifest written")
        return 1
    head = git("rev-parse", "--short", "HEAD")
    with args.out.open("w", newline="") as handle:
        handle.write(f"# Generated by scripts/handoff_manifest.py at commit {head}; do not edit.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["file", "level", "view", "corner", "mode", "bytes", "run", "commit", "note"])
        writer.writerows(rows)
    print(f"MANIFEST PASS: {len(rows)} files listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Flow gate of one level"""
import argparse
import math
import re
import sys

# A timer's figure when no path was timed
UNTIMED = 1e29

BOUND = re.compile(r"bound\s+(-?\d+(?:\.\d+)?)\s*ps\b")


def read_figures(path, problems):
    """Return the name-value pairs of a figures report, or None when it is unread."""
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error}")
        return None
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 2:
            problems.append(f"unparsed line in {path}: {line!r}")
            continue
        figures[fields[0]] = " ".join(fields[1:])
    return figures


def slack(figures, name, path, problems):
    """Return a slack figure in ps, or None when it is missing or unread."""
    if name not in figures:
        problems.append(f"{path} has no figure {name}")
        return None
    try:
        value = float(figures[name])
    except ValueError:
        problems.append(f"figure {name} is not a number: {figures[name]!r}")
        return None
    if not math.isfinite(value) or abs(value) >= UNTIMED:
        problems.append(f"figure {name} reads {figures[name]}, so no path was timed")
        return None
    return value


def read_bounds(path, step, setup_names, problems):
    """Return the setup bounds that the pending list gives this gate."""
    bounds = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return bounds
    except OSError as error:
        problems.append(f"cannot read {path}: {error}")
        return bounds
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        key, reason = (line.split(None, 1) + [""])[:2]
        reason = reason.strip()
        if key == step:
            problems.append(f"{path} lists the whole step {step}; "
                            f"only a setup figure can be listed, as {step}:FIGURE with its bound")
            continue
        if not key.startswith(step + ":"):
            continue
        name = key[len(step) + 1:]
        if name not in setup_names:
            problems.append(f"{path} lists {name}, but only a setup figure "
                            f"({' '.join(setup_names)}) can be listed; hold and router markers never are")
            continue
        match = BOUND.match(reason)
        if not match:
            problems.append(f"unparsed row in {path}: {line!r}; the reason must begin with 'bound -N ps'")
            continue
        bound = float(match.group(1))
        if bound >= 0:
            problems.append(f"{path} gives {name} a bound of {bound} ps, which is no negative slack")
            continue
        if name in bounds:
            problems.append(f"{path} lists {name} twice")
            continue
        bounds[name] = bound
    return bounds


def count_markers(path, problems):
    """Return the number of router markers, or None when the report is unread."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error}")
        return None

    # Every marker starts at a 'violation type' line, and its details are indented
    markers = 0
    for line in lines:
        if not line.strip():
            continue
        if re.match(r"\s*violation type\b", line, re.I):
            markers += 1
        elif not (line[0].isspace() and markers):
            problems.append(f"unparsed line in {path}: {line!r}")
            return None
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--figures", required=True, help="final figures report")
    parser.add_argument("--setup", required=True, nargs="+", help="names of the setup slack figures")
    parser.add_argument("--hold", required=True, nargs="+", help="names of the hold slack figures")
    parser.add_argument("--drc", required=True, help="router marker report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    step = f"{args.level}_gate"
    problems = []
    opened = []

    # Read the listed bounds
    bounds = read_bounds(args.pending, step, args.setup, problems)
    for name, bound in bounds.items():
        print(f"flow gate: {args.pending} lists {step}:{name} down to {bound} ps")

    # Check setup
    print(f"flow gate: {args.level} figures {args.figures}")
    figures = read_figures(args.figures, problems)
    setup_names = args.setup if figures is not None else []
    hold_names = args.hold if figures is not None else []
    for name in setup_names:
        value = slack(figures, name, args.figures, problems)
        if value is None:
            continue
        print(f"flow gate: {args.level} {name} {value} ps")
        bound = bounds.get(name)
        if bound is None:
            if value < 0:
                problems.append(f"{name} {value} ps is negative and not listed in {args.pending}")
        elif value >= 0:
            problems.append(f"{name} {value} ps meets zero, so remove the row {step}:{name} from {args.pending}")
        elif value < bound:
            problems.append(f"{name} {value} ps is below its listed bound of {bound} ps")
        else:
            opened.append(f"{name} {value} ps within its listed bound of {bound} ps")

    # Check hold
    for name in hold_names:
        value = slack(figures, name, args.figures, problems)
        if value is None:
            continue
        print(f"flow gate: {args.level} {name} {value} ps")
        if value < 0:
            problems.append(f"{name} {value} ps is negative")

    # Check router markers
    markers = count_markers(args.drc, problems)
    if markers is not None:
        print(f"flow gate: {args.level} router markers {markers} in {args.drc}")
        if markers:
            problems.append(f"{markers} router markers in {args.drc}")

    if problems:
        for problem in problems:
            print(f"flow gate: error: {args.level}: {problem}")
        print(f"FLOW-GATE FAIL: {args.level}, {len(problems)} problems")
        return 1
    if opened:
        print(f"FLOW-GATE OPEN: {args.level}: {'; '.join(opened)}, as {args.pending} lists")
        return 0
    print(f"FLOW-GATE PASS: {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

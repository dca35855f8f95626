#!/usr/bin/env python3
"""Hold a level's final flow reports to zero slack misses and router markers."""
import argparse
import fnmatch
import re
import sys


def read_figures(path):
    """Return the name-value pairs of a figures report."""
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FLOW-GATE FAIL: cannot read {path}: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 2:
            sys.exit(f"FLOW-GATE FAIL: unparsed line in {path}: {line!r}")
        figures[fields[0]] = " ".join(fields[1:])
    return figures


def read_pending(path):
    """Return the keys listed in the pending file."""
    keys = []
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    """Tell whether a pending row covers LEVEL:CHECK."""
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatch(level, parts[0]) and fnmatch.fnmatch(check, parts[1]):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--figures", required=True, help="final figures report")
    parser.add_argument("--setup", required=True, help="name of the setup slack figure")
    parser.add_argument("--hold", required=True, help="name of the hold slack figure")
    parser.add_argument("--drc", required=True, help="router marker report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = read_figures(args.figures)
    keys = read_pending(args.pending)
    failures = []

    # Check slack
    for name in (args.setup, args.hold):
        if name not in figures:
            sys.exit(f"FLOW-GATE FAIL: {args.figures} has no figure {name}")
        try:
            value = float(figures[name])
        except ValueError:
            sys.exit(f"FLOW-GATE FAIL: figure {name} is not a number: {figures[name]!r}")
        print(f"flow gate: {args.level} {name} = {value} ps")
        if value < 0 and not listed(keys, args.level, "slack"):
            failures.append(f"{name} {value} ps, not listed in {args.pending}")

    # Check router markers
    try:
        report = open(args.drc).read()
    except OSError as error:
        sys.exit(f"FLOW-GATE FAIL: cannot read {args.drc}: {error}")
    markers = len(re.findall(r"^\s*violation type", report, re.M | re.I))
    print(f"flow gate: {args.level} router markers = {markers}")
    if markers and not listed(keys, args.level, "routing"):
        failures.append(f"{markers} router markers, not listed in {args.pending}")

    if failures:
        for failure in failures:
            print(f"FLOW-GATE FAIL: {args.level}: {failure}")
        sys.exit(1)
    print(f"FLOW-GATE PASS: {args.level}")


if __name__ == "__main__":
    main()

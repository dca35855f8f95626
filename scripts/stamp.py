#!/usr/bin/env python3
"""Content stamps for make."""

import argparse
import hashlib
import pathlib
import sys


def digest(paths, values):
    total = hashlib.sha256()
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    for path in paths:
        total.update(b"file\0" + str(path).encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--value", action="append", default=[],
                        help="a setting that counts like a file, as NAME=VALUE")
    args = parser.parse_args()

    missing = [str(path) for path in args.inputs if not path.is_file()]
    if missing:
        sys.exit(f"stamp: missing input {' '.join(missing)}")

    new = digest(sorted(set(args.inputs)), sorted(args.value))
    old = args.stamp.read_text().strip() if args.stamp.is_file() else ""
    if new != old:
        args.stamp.parent.mkdir(parents=True, exist_ok=True)
        args.stamp.write_text(new + "\n")
        print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()

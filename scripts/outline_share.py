#!/usr/bin/env python3
# Share of the outline without cells
import argparse
import re
import sys

ROW_HEIGHT = 0.27
CELL = re.compile(r"_ASAP7_75t_")


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF of each block or macro master")
    args = parser.parse_args()

    # Read the die, the rows and the blocks
    sizes = read_sizes(args.lef)
    rows = []
    blocks = []
    with open(args.def_file) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    units = float(match.group(1)) if match else None
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    die = [float(value) / units for value in match.groups()] if match and units else None
    if die is None:
        sys.exit(f"OUTLINE-SHARE FAIL: no UNITS or DIEAREA in {args.def_file}")
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        x = float(match.group(1)) / units
        rows.append((x, x + int(match.group(3)) * float(match.group(4)) / units))
    row_area = sum(high - low for low, high in rows) * ROW_HEIGHT
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        master = match.group(2)
        if master in sizes:
            width, height = sizes[master]
            blocks.append((match.group(1), width * height))
        elif not CELL.search(master):
            sys.exit(f"OUTLINE-SHARE FAIL: no LEF given for {match.group(1)} ({master})")
    if not rows or not blocks:
        sys.exit(f"OUTLINE-SHARE FAIL: {len(rows)} rows and {len(blocks)} blocks read from {args.def_file}")

    # Report the shares
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    block_area = sum(area for name, area in blocks)
    empty = die_area - row_area - block_area
    print(f"outline: die {die_area:.0f} um2, rows {row_area:.0f} um2, {len(blocks)} blocks {block_area:.0f} um2")
    print(f"outline: {empty:.0f} um2 ({100 * empty / die_area:.1f}%) holds no row and no block")
    return 0


if __name__ == "__main__":
    sys.exit(main())

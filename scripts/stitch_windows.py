#!/usr/bin/env python3
"""Per-bit setup and hold windows of the stitch paths of a sign-off run."""

import argparse
import json
import pathlib
import re
import statistics
import sys


def read_paths(path):
    """Slack, hold cell delay and end of every stitch path in a report."""
    try:
        checks = json.loads(path.read_text())["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"stitch windows: cannot read {path}: {error}")
    paths = {}
    for check in checks:
        points = check["source_path"]
        hold_cells = 0.0
        for before, after in zip(points, points[1:]):
            if before["instance"] == after["instance"] and before["instance"].startswith("hold"):
                hold_cells += after["arrival"] - before["arrival"]
        port = check["startpoint"] if check["startpoint"].startswith("stitch_rx") else check["endpoint"]
        paths[port] = (check["slack"] * 1e12, hold_cells * 1e12)
    if not paths:
        sys.exit(f"stitch windows: no stitch path in {path}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--cost", type=float, default=2.3,
                        help="ps of setup at SS that a ps of hold at FF costs in hold cells")
    parser.add_argument("--fast-share", type=float, default=0.74,
                        help="ps of clock skew at FF that a ps at SS brings")
    args = parser.parse_args()

    print("Tile  Side  Window median  Window worst  Setup worst  Hold worst  Hold cells median")
    bare = {}
    for side in ("rx", "tx"):
        setup = read_paths(args.folder / f"{side}_SS.json")
        hold = read_paths(args.folder / f"{side}_FF.json")
        if setup.keys() != hold.keys():
            sys.exit(f"stitch windows: the {side} reports name different ports")
        tiles = {}
        for port, (setup_slack, setup_cells) in setup.items():
            hold_slack, hold_cells = hold[port]
            # Take the hold cells out, then pay for the missing hold with them
            bare_setup = setup_slack + setup_cells
            bare_hold = hold_slack - hold_cells
            window = bare_setup + args.cost * min(bare_hold, 0.0)
            tile = int(re.match(r"stitch_[rt]x_(\d)", port).group(1))
            tiles.setdefault(tile, []).append((window, setup_slack, hold_slack, setup_cells))
            bare.setdefault(tile, []).append((side, bare_setup, bare_hold))
        for tile, rows in sorted(tiles.items()):
            windows = [row[0] for row in rows]
            print(f"{tile:4d}  {side:4s}  {statistics.median(windows):13.1f}  {min(windows):12.1f}"
                  f"  {min(row[1] for row in rows):11.1f}  {min(row[2] for row in rows):10.1f}"
                  f"  {statistics.median(row[3] for row in rows):17.1f}")

    # Move each tile's clock by a skew and keep the best worst bit
    # A tile clocked s ps later at SS gains s ps of incoming setup and loses
    # about fast_share times s of incoming hold at FF; outgoing paths the
    # opposite way.
    print()
    print("Tile  Best skew  Worst bit at it")
    for tile, rows in sorted(bare.items()):
        best = None
        for step in range(-800, 801):
            skew = step / 10.0
            worst = min(
                (setup + sign * skew) + args.cost * min(hold - sign * args.fast_share * skew, 0.0)
                for side, setup, hold in rows
                for sign in ((1.0,) if side == "rx" else (-1.0,)))
            if best is None or worst > best[1]:
                best = (skew, worst)
        print(f"{tile:4d}  {best[0]:9.1f}  {best[1]:15.1f}")


if __name__ == "__main__":
    main()

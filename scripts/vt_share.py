#!/usr/bin/env python3
"""Threshold share of the layout's instances."""

import argparse
import sys
from collections import Counter

from layout_cells import LayoutError, is_physical, read_components, threshold

LIMIT_PCT = 32.0


def count_level(name, def_path, macros):
    """Count the standard cells of one level by threshold."""
    counts = Counter()
    skipped = Counter()
    for _instance, master in read_components(def_path):
        if is_physical(master):
            skipped["physical"] += 1
            continue
        if master in macros:
            skipped[master] += 1
            continue
        vt = threshold(master)
        if vt is None:
            raise LayoutError(f"{def_path}: master {master} is neither a macro nor a kit cell")
        counts[vt] += 1
    print(f"vt-share: {name}: {sum(counts.values())} cells from {def_path}, left out {dict(skipped)}")
    return counts


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SLVT"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--macro", action="append", default=["ibist_tile", "fakeram7_128x64"])
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    try:
        tile = count_level("tile", args.tile_def, set(args.macro))
        top = count_level("top", args.top_def, set(args.macro))
    except LayoutError as error:
        print(f"VT-SHARE FAIL: {error}")
        return 1
    if not sum(tile.values()) or not sum(top.values()):
        print("VT-SHARE FAIL: a level has no standard cells")
        return 1

    # Count the whole row as eight copies of the tile
    whole = Counter()
    for vt, count in tile.items():
        whole[vt] += args.tiles * count
    whole.update(top)

    failed = []
    print(f"{'level':<8}{'cells':>9}{'SLVT':>8}{'LVT':>8}{'RVT':>8}{'SLVT %':>9}")
    for name, counts in (("tile", tile), ("top", top), ("whole", whole)):
        pct = share(counts)
        print(f"{name:<8}{sum(counts.values()):>9}{counts['SLVT']:>8}{counts['LVT']:>8}{counts['RVT']:>8}{pct:>9.2f}")
        if pct > args.limit:
            failed.append(f"{name} {pct:.2f}%")
    if failed:
        print(f"VT-SHARE FAIL: SLVT above {args.limit:g}% in {', '.join(failed)}")
        return 1
    print(f"VT-SHARE PASS: SLVT at most {args.limit:g}% at every level (whole design {share(whole):.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

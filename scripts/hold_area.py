#!/usr/bin/env python3
"""Hold-buffer area of the layout."""

import argparse
import glob
import os
import sys

from layout_cells import LayoutError, is_physical, read_components, read_macro_sizes

LIMIT_PCT = 7.0


def measure(name, def_path, sizes, macros, prefix):
    """Sum the standard-cell area and the area of the hold buffers."""
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for instance, master in read_components(def_path):
        if is_physical(master) or master in macros:
            continue
        if master not in sizes:
            raise LayoutError(f"{def_path}: no LEF size for {master}")
        width, height = sizes[master]
        cell_area += width * height
        if instance.startswith(prefix):
            hold_area += width * height
            hold_count += 1
    if hold_count == 0:
        print(f"hold-area: {name}: note: no instance name starts with '{prefix}'")
    print(f"hold-area: {name}: {hold_count} hold buffers, {hold_area:.1f} of {cell_area:.1f} um2 from {def_path}")
    return cell_area, hold_area, hold_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold repair")
    parser.add_argument("--modes", default="func,shift,capture")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    macros = {"ibist_tile", "fakeram7_128x64"}
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    try:
        if not lefs:
            raise LayoutError(f"no cell LEF under {args.platform}/lef")
        sizes = read_macro_sizes(lefs)
        tile = measure("tile", args.tile_def, sizes, macros, args.prefix)
        top = measure("top", args.top_def, sizes, macros, args.prefix)
    except LayoutError as error:
        print(f"HOLD-AREA FAIL: {error}")
        return 1
    if not tile[0] or not top[0]:
        print("HOLD-AREA FAIL: a level has no cell area")
        return 1
    whole = tuple(args.tiles * t + s for t, s in zip(tile, top))

    # One layout serves every mode, so each mode's buffers are among these
    failed = []
    print(f"{'level':<8}{'cell um2':>12}{'hold um2':>11}{'buffers':>9}{'share %':>9}")
    for name, (cell_area, hold_area, count) in (("tile", tile), ("top", top), ("whole", whole)):
        pct = 100.0 * hold_area / cell_area
        print(f"{name:<8}{cell_area:>12.1f}{hold_area:>11.1f}{count:>9}{pct:>9.2f}")
        if pct >= args.limit:
            failed.append(f"{name} {pct:.2f}%")
    if failed:
        print(f"HOLD-AREA FAIL: hold buffers at {args.limit:g}% of cell area or more in {', '.join(failed)}")
        return 1
    print(f"HOLD-AREA PASS: hold buffers under {args.limit:g}% of cell area at every level, "
          f"which bounds each mode ({args.modes})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts."""

import argparse
import pathlib
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--top", default="ibist_tile")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    platform = args.platform.resolve()

    # Load the kit's layer map with absolute LEF paths
    # The template's LEF path counts from the DEF's folder, and a wrong one
    # only drops the vias with a warning.
    tech = kdb.Technology()
    tech.load(str(platform / "KLayout" / "asap7.lyt"))
    options = tech.load_layout_options
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    options.lefdef_config.lef_files = [str(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    # Read the DEF
    print(f"reading {args.def_file}")
    layout = kdb.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Replace the cell abstracts by their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in sorted((platform / "gds").glob("asap7sc7p5t_28_*_220121a.gds")):
        print(f"merging {gds.name}")
        layout.read(str(gds))

    # Keep the top cell and what it uses
    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != args.top]
    orphans = [cell.name for cell in merged.each_cell()
               if cell.name != args.top and cell.parent_cells() == 0]
    if empty or orphans:
        sys.exit(f"cells without layout: {empty[:10]}, cells outside the top: {orphans[:10]}")

    merged.write(str(args.out))
    print(f"wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()

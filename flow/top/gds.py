# Top GDS merge
import glob
import os
import sys

import pya

design = "ibist_top"
platform = os.environ["PLATFORM_DIR"]
def_path = os.environ["GDS_DEF"]
gds_path = os.environ["GDS_OUT"]
tile_gds = os.environ.get("TILE_GDS", "")

# Read the layout with the platform's layer map
# Every LEF is named by its full path, since the technology file's own paths
# count from the DEF's folder and a DEF read from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + \
    [f"{platform}/lef/fakeram7_128x64.lef", os.environ["TILE_LEF"]]
config.macro_resolution_mode = 2
layout = pya.Layout()
print(f"gds: reading {def_path}")
layout.read(def_path, options)

# Merge the cells' own layouts
# The tile's file holds its own copies of the kit's cells, so a cell that is
# already drawn keeps its first layout and only empty cells are filled.
sources = sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds"))
if tile_gds and os.path.exists(tile_gds):
    sources.insert(0, tile_gds)
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in sources:
    print(f"gds: merging {path}")
    layout.read(path, merge)

# Drop the library cells that the design does not use
top = layout.cell(design)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Name the cells left without a layout
empty = sorted({layout.cell(index).name for index in top.called_cells()
                if layout.cell(index).is_empty() or layout.cell(index).bbox().empty()})
print(f"gds: {len(empty)} cells without a layout: {' '.join(empty) or 'none'}")
allowed = ("fakeram7_128x64", "ibist_tile")
if any(not name.startswith(allowed) for name in empty):
    sys.exit(f"gds: a standard cell has no layout")

layout.write(gds_path)
print(f"gds: wrote {gds_path}, {len(list(top.called_cells()))} cells under {design}")

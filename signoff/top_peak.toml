# Shimodan-IBIST top: power and IR drop over the plan's peak window
include = ["signoff/top.toml"]
name = "top_peak"

# Peak window of the workload
# As signoff/tile_peak.toml for the tile. The top counts a hardened tile's
# power from the tile's whole run, which covers the whole workload, so each
# tile is given here its own power over the same window: 21.03 mW, from the
# tile's peak-window run on the tile's released layout (tile-signoff-31,
# signoff/tile_peak.toml).
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw.ibist_tile = 21.03

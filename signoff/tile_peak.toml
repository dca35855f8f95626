# Stitch tile: power and IR drop over the plan's peak window
include = ["signoff/tile.toml"]
name = "tile_peak"

# Peak window of the workload
# The plan's peak workload is the first 2^W - 1 cycles after a count clear,
# with every compare failing, and the bench prints that window's start and
# end as figures. The whole runs of signoff/tile.toml count the workload's
# whole run instead, as every release has; this run judges the window itself.
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

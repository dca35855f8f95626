# Stitch tile: power and IR drop of the shift workload
include = ["signoff/tile.toml"]
name = "tile_shift"

# Shift workload
# The tile's clock runs at the shift group's 10 ns during the shift, and the
# run's core clock gets the same period, because the sign-off command reads
# the clock's period over the whole run, not over the window. The window
# starts after the bundle stagger check (1245.9 ns) and ends with the last
# shift cycle (2248.4 ns), before the resets.
[power]
mode = "shift"
workload = "test=shift,seed=13 +period_ns=10"
from_ns = 1250
to_ns = 2245

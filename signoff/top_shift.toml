# Shimodan-IBIST top: power and IR drop of the shift workload
include = ["signoff/top.toml"]
name = "top_shift"

# Shift workload
# The window holds the 400 shift cycles of random scan data of the shift run,
# after the bundle stagger check and before the resets.
[power]
mode = "shift"
workload = "test=shift,seed=13"
from_ns = 1250
to_ns = 2245

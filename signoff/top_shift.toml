# Shimodan-IBIST top: power and IR drop of the shift workload
include = ["signoff/top.toml"]
name = "top_shift"

# Shift workload
# The window holds the 400 test_clk cycles of random scan data of the shift
# run (255.9 to 1255.9 ns), after the bundle stagger check and before the
# resets. The core clock keeps its own period, since the top's registers in
# this mode run on the group clocks.
[power]
mode = "shift"
workload = "test=shift,shift_phases,seed=13"
from_ns = 256
to_ns = 1255

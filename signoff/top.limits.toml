# Shimodan-IBIST top: limits from the specification
kind = "block"
kit = "asap7"

# Twice the estimate of 28,000 instances of the top's own logic, since synthesis
# settings alone move the count by half.
cells = 56000

[limits]
# 3% per rail at 1.25 times the peak workload is 2.4% at the peak workload,
# since static drop is linear in current. Of that, 2.0% is the top's grid from
# the bumps to the tile pins and 0.4% the tile's own.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and IR drop at the slow corner, like every other target.
# Each SRAM macro counts 8 mW, added to its Liberty's own power. Since
# release 2.0 both memories are built from the 128-word macro alone.
[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 8.0

# Core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# Test clock, asynchronous to the core clock
[[timing.clock]]
name = "test_clk"
modes = ["func", "shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.021]

# Staggered shift-group clocks, divided by four from the test clock
[[timing.clock]]
name = "shift_g*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Stitch bundles. The block across the stitch is this block turned by 180
# degrees, so the hold budget is split at 20 ps: every outgoing wire holds its
# value until 20 ps after the reference edge at the port, and an incoming wire
# may change from 20 ps after it. The stitch wire's own delay adds to that and
# is counted as none. Setup keeps 464 ps on both sides.
[[timing.port]]
name = "stitch_rx_*"
modes = ["func"]
input_ns = [0.020, 0.464]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "stitch_tx_*"
modes = ["func"]
output_ns = [-0.020, 0.464]
load_ff = 20.0

# Configuration and response links
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Test ports, on the test clock
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every incoming wire compared every cycle: 256 wires of each tile at 1.4 GHz
[[goal]]
figure = "bench_tile_compare_gbps"
min = 358.0

# Outline of release 2.0: 1565.568 um wide, as at RTL freeze, and at most
# 86.8 um tall. The height is the 3.24 um port-buffer strip, the 46.656 um tile,
# the 10.26 um interface band and one row of 21.6 um SRAM macros (128 words of
# 64 bits) in whole rows, about 83.7 um, with some 3 um left for the grid. The
# outline at RTL freeze, with the 84 um repair-map SRAM, was 229,110 um2.
[[goal]]
figure = "die_area_um2"
max = 136000.0

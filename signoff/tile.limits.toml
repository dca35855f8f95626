# Stitch tile: limits from the specification
kind = "block"
kit = "asap7"

# Twice the estimate of 33,000 instances a tile, since synthesis settings alone
# move the count by half. The estimate is met through FAIL_COUNT_WIDTH.
cells = 66000

[limits]
# 3% per rail at 1.25 times the peak workload is 2.4% at the peak workload,
# since static drop is linear in current. Of that, 0.4% is the tile's own grid
# and 2.0% the top's, from the bumps to the tile pins.
ir_drop_pct = 0.4

# Power and IR drop at the slow corner, like every other target
[power]
corner = "SS"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# Shift and capture clock of the tile's shift group
[[timing.clock]]
name = "shift_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Every incoming wire compared every cycle: 256 wires at 1.4 GHz
[[goal]]
figure = "bench_tile_compare_gbps"
min = 358.0

# Outline at RTL freeze: 186.624 x 46.656 um, the 4:1 step of the 1.728 um
# outline grid nearest 66% routed utilization (64.0% on the frozen RTL)
[[goal]]
figure = "die_area_um2"
max = 8710.0

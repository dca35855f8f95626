# Shimodan-IBIST top
include = ["signoff/top.limits.toml", "signoff/top_bumps.toml"]
design = "designs/top.json"

# The whole run of the top takes longer than the tools' own time-outs allow.
patience = 3

# Tile views and layout, from the routed tile
# The LEF is the top's own view of the routed tile's database, since the
# tile's abstract blocks its stitch pins.
[vars]
top_build = "build/top"
tile_views = "build/tile/abstract"
tile_lef = "$top_build/tile_view/ibist_tile.lef"
tile_gds = "build/tile/8_final.gds"
tile_report = "build/so_tile/report.json"

[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/top_capture.sdc"]

# Hardened tile, placed eight times
[[macro]]
name = "ibist_tile"
lef = "$tile_lef"
lib = { slow = "$tile_views/ibist_tile_SS.lib", typical = "$tile_views/ibist_tile_TT.lib", fast = "$tile_views/ibist_tile_FF.lib" }
gds = "$tile_gds"
report = "$tile_report"

# SRAM macros of the kit
# The benches take the project's model, which can hold a stuck bit that the
# run's plusargs place at a logical word and bit, so that a BIST can be seen
# to fail in any of the six macros.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# Scan chains of the top's own logic
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's ten chains are stitched after the first global placement, and the RTL ties their outputs low"

# Resets
# The sign-off searches crossings in func and capture, since shift only moves
# the chains.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "shift", "capture"]
reason = "asynchronous core reset, taken through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["test_rst_n"]
modes = ["func", "shift", "capture"]
reason = "asynchronous test-clock reset, taken through its own two-stage synchronizer, which is on no chain; the tester asserts it in shift to restart the shift clocks"

# Scan chains in the functional mode
# scan_en is held low there, so no chain moves data between the clocks. The
# chains' last flops change with every layout, so the second entry names them
# by the ports they reach.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "the tiles' chains take scan_in only while scan_en is high, in the test modes"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the chain ends reach scan_out, which the tester reads only in the test modes"

# Ports that the specification gives no budget
# Clocks, resets and test_mode come from the tester's drivers, the scan ports
# keep their test budget in the functional mode, and the functional ports are
# seen by the tester in the test modes.
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The stitch's hold split holds in the test modes too.
[[timing.port]]
name = "stitch_*"
modes = ["shift", "capture"]
input_ns = [0.020, 1.0]
output_ns = [-0.020, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rsp_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

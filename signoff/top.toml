# Shimodan-IBIST top
include = ["signoff/top.limits.toml", "signoff/top_bumps.toml"]
design = "designs/top.json"

[files]
synth = "build/top/synth.v"
def = "build/top/place.def"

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
lef = "build/tile/abstract/ibist_tile.lef"
lib = { slow = "build/tile/abstract/ibist_tile_SS.lib", typical = "build/tile/abstract/ibist_tile_TT.lib", fast = "build/tile/abstract/ibist_tile_FF.lib" }

# SRAMs of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan chains of the top's own logic
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after placement, and the RTL ties their outputs low"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, taken through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["test_rst_n"]
modes = ["func"]
reason = "asynchronous test-clock reset, taken through its own two-stage synchronizer"

# Resets in the test modes
[[crossing]]
scheme = "other"
from = ["core_rst_n", "test_rst_n"]
modes = ["shift", "capture"]
reason = "the tester holds both resets inactive while the chains shift and capture"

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

[[timing.port]]
name = "stitch_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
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

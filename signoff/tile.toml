# Stitch tile: implementation
include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/1_synth.v"
def = "build/tile/8_final.def"
gds = "build/tile/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tile_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after the first global placement"

# Port budgets, derived from the top's in the constraints
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "stitch_rx*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "stitch_rx*"
modes = ["func"]
input_ns = [0.027, 0.504]

[[timing.port]]
name = "stitch_tx*"
modes = ["func"]
output_ns = [-0.010, 0.528]
load_ff = 3.0

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 9.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.143]
output_ns = [0.0, 0.143]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "stitch_rx*"
modes = ["shift", "capture"]
input_ns = [0.027, 7.643]

[[timing.port]]
name = "stitch_tx*"
modes = ["shift", "capture"]
output_ns = [-0.010, 7.643]
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 7.643]
output_ns = [0.0, 7.643]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

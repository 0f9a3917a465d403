# ------------------------------------------------------------------
# rast_lane.toml : sign-off configuration of the lane partition
# ------------------------------------------------------------------
include = "signoff/rast_lane.limits.toml"
design  = "designs/rast_lane.json"

[files]
synth = "build/rast_lane/synth/rast_lane.v"
def   = "build/rast_lane/final/rast_lane.def"
gds   = "build/rast_lane/final/rast_lane.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rast_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rast_lane.shift.sdc"]

# ------------------------------------------------------------------
# Port budgets from the top's schedule
# ------------------------------------------------------------------
# Every lane port is registered on both sides. The top keeps 60% of the
# period for its register, the strip crossing and the fan-out to eight
# lanes; the lane keeps the rest for its pin-to-register wiring.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5333]
output_ns = [0.0, 0.5333]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------
# Memories of the surrounding top, simulated in the bench
# ------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# ------------------------------------------------------------------
# Scan, added in the layout
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# rast_top.toml : sign-off configuration of the top level
# ------------------------------------------------------------------
include = "signoff/rast_top.limits.toml"
design  = "designs/rast_top.json"

[files]
synth = "build/rast_top/synth/rast_top.v"
def   = "build/rast_top/final/rast_top.def"
gds   = "build/rast_top/final/rast_top.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rast_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rast_top.shift.sdc"]

# ------------------------------------------------------------------
# Scan ports in the functional mode
# ------------------------------------------------------------------
# The chains are idle with scan_en low; their ports keep a budget of a
# fifth of the period so that no port is left without one.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "rast_lane"
lef  = "build/rast_lane/views/rast_lane.lef"
gds  = "build/rast_lane/final/rast_lane.gds"
lib  = { slow = "build/rast_lane/views/rast_lane_ss.lib", typical = "build/rast_lane/views/rast_lane_tt.lib", fast = "build/rast_lane/views/rast_lane_ff.lib" }

# ------------------------------------------------------------------
# Scan, added in the layout
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

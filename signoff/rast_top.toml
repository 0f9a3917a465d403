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
# Power of the lanes in the top's drop analysis
# ------------------------------------------------------------------
# Each lane draws its current through the top's grid. Its power is that of
# the lane's own sign-off run on the sustained workload, with all eight
# lanes busy (3.16 mW at the typical corner, release 1.1's lane).
[power]
macro_mw.rast_lane = 3.16

# ------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["pwdata[14]", "pwdata[15]", "pwdata[30]", "pwdata[31]"]
reason = "the register map has no field in these bits: the scissor coordinates are 14 bits wide in each half-word and CONTROL uses bits 9 to 0, so an APB write ignores them"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.stage1"]
reason = "the core reset enters its three-stage synchronizer only"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_apb_reset.stage1"]
reason = "the APB reset enters its three-stage synchronizer only"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.rearm"]
reason = "four-phase request level and re-arm grant from the APB side, each into a two-flop synchronizer in the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.ack", "u_apb.armed", "u_apb.drop"]
reason = "acknowledge, armed and drop levels from the core into a two-flop synchronizer in the APB clock; after a core reset the armed level rises only on a synchronized re-arm grant seen low since the reset, so the APB side reads it as core-ready"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.commit_enables", "u_apb.commit_cull", "u_apb.commit_scissor", "u_apb.holding_write", "u_apb.holding_word"]
reason = "loaded before the request rises and held until the acknowledge returns; the core samples them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.read_data"]
reason = "loaded by the core before it raises the acknowledge and held until the request falls; the APB side takes it only on the synchronized acknowledge"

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

# ------------------------------------------------------------------
# Faults of the TRI_CULL logic
# ------------------------------------------------------------------
# TRI_CULL steps on every drop, culled or rejected
[[fault]]
patch = "tests/faults/tri_cull_is_drop.patch"
fails = "bench"

# TRI_CULL keeps its count over a core reset
[[fault]]
patch = "tests/faults/tri_cull_no_core_reset.patch"
fails = "bench"

# the cull event fires on bit 16 of beats that are not drops
[[fault]]
patch = "tests/faults/cull_without_drop.patch"
fails = "bench"

# a write to TRI_CULL crosses to the core
[[fault]]
patch = "tests/faults/tri_cull_write_needs_core.patch"
fails = "bench"

# presetn clears TRI_CULL
[[fault]]
patch = "tests/faults/tri_cull_apb_reset.patch"
fails = "bench"

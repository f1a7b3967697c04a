# --------------------------------------------------------------
# hje_top.toml
# Sign-off configuration of the top level
# --------------------------------------------------------------

# The bump feed points are generated (scripts/bump_sources.py)
include = ["signoff/hje_top.limits.toml", "signoff/hje_top.bumps.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/hje_top/synth.v"
odb   = "build/hje_top/final.odb"
gds   = "build/hje_top/final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hje_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hje_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/hje_top_capture.sdc"]

# ------------------------------------------------------------
# Capture mode
# ------------------------------------------------------------
# Stuck-at capture runs at the shift clock with scan_en low, so it takes
# the shift mode's clock and tester budgets.
[[timing.clock]]
name           = ["clk"]
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name      = ["*"]
modes     = ["capture"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

[[macro]]
name  = "vt_sensor"
lef   = "views/vt_sensor.lef"
lib   = { typical = "views/vt_sensor.lib" }
model = ["tb/vt_sensor_model.sv"]

[[macro]]
name = "hje_lane"
lef  = "build/hje_lane/views/hje_lane.lef"
gds  = "build/hje_lane/final.gds"
lib  = { slow = "build/hje_lane/views/hje_lane_ss.lib", typical = "build/hje_lane/views/hje_lane_tt.lib", fast = "build/hje_lane/views/hje_lane_ff.lib" }

[[macro]]
name = "hje_dispatch"
lef  = "build/hje_dispatch/views/hje_dispatch.lef"
gds  = "build/hje_dispatch/final.gds"
lib  = { slow = "build/hje_dispatch/views/hje_dispatch_ss.lib", typical = "build/hje_dispatch/views/hje_dispatch_tt.lib", fast = "build/hje_dispatch/views/hje_dispatch_ff.lib" }

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

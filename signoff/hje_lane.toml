# --------------------------------------------------------------
# hje_lane.toml
# Sign-off configuration of the lane partition
# --------------------------------------------------------------

include = "signoff/hje_lane.limits.toml"
design  = "designs/hje_lane.json"

[files]
synth = "build/hje_lane/synth.v"
odb   = "build/hje_lane/final.odb"
gds   = "build/hje_lane/final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hje_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hje_lane_shift.sdc"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

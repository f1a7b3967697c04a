# --------------------------------------------------------------
# hje_dispatch.toml
# Sign-off configuration of the dispatch partition
# --------------------------------------------------------------

include = "signoff/hje_dispatch.limits.toml"
design  = "designs/hje_dispatch.json"

[files]
synth = "build/hje_dispatch/synth.v"
odb   = "build/hje_dispatch/final.odb"
gds   = "build/hje_dispatch/final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hje_dispatch_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hje_dispatch_shift.sdc"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

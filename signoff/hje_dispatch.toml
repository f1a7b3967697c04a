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
# Port budgets
# ------------------------------------------------------------
# Every partition port is a register at both ends. The partition keeps
# 250 ps of the period for its own side, the top the rest less the setup
# uncertainty: 888.888 - 27 - 250 = 611.888 ps outside in func, and
# 10000 - 27 - 250 = 9723 ps in shift.
# The tuple inputs come from the top's input stage right above their
# pins, so the dispatch keeps 450 ps of the period on its side:
# 888.888 - 27 - 450 = 411.888 ps outside.
[[timing.port]]
name      = ["tup_valid", "tup_data*", "tup_present*", "tup_probe", "tup_last"]
modes     = ["func"]
input_ns  = [0.0, 0.4118]
output_ns = [0.0, 0.6118]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.6118]
output_ns = [0.0, 0.6118]

[[timing.port]]
name      = ["tup_valid", "tup_data*", "tup_present*", "tup_probe", "tup_last"]
modes     = ["shift"]
input_ns  = [0.0, 9.523]
output_ns = [0.0, 9.723]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 9.723]
output_ns = [0.0, 9.723]

# Registers of the top and of the neighbouring partition
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

# The bench is the top's, so it needs the other macros of the top too
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "vt_sensor"
lef   = "views/vt_sensor.lef"
lib   = { typical = "views/vt_sensor.lib" }
model = ["tb/vt_sensor_model.sv"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# --------------------------------------------------------------
# hje_top.toml
# Sign-off configuration of the top level
# --------------------------------------------------------------

# The bump feed points are generated (scripts/bump_sources.py)
include  = ["signoff/hje_top.limits.toml", "signoff/hje_top.bumps.toml"]
design   = "design.json"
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

# ------------------------------------------------------------
# Structure
# ------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "a response is OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each code is always 0 (interface, section 1)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
          "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
          "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "address bits [1:0] are ignored, no register has bits above 15, STAT_CLEAR takes byte 0 and a SENSOR write ignores wstrb (interface, sections 1 and 2)"

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------
# The sensor's view times droop from its clock, which hangs on the control
# tree (ctl_clk, generated from clk), so its synchronizer on clk sees no
# foreign domain there. The comparator part of the alarm stays bounded by
# the SDC's maximum delay through the pin and has no hold check.

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the core reset is asserted asynchronously and released through its synchronizer, and with ctl_rst_n holds the divider (specification, section 3.2)"

[[crossing]]
scheme = "reset"
from   = ["ctl_rst_n"]
reason = "the control reset is asserted asynchronously and released through its synchronizer, and with rst_n holds the divider (specification, section 3.2)"

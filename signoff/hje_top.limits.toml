# --------------------------------------------------------------
# hje_top.limits.toml
# Top-level limits from the specification
# --------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Planned size of the top's own logic: ceiling at twice its synthesized
# count of 7,300, which replaces the first estimate of 10,000
cells = 15000

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------
[[timing.clock]]
name           = ["ctl_clk"]
modes          = ["func"]
period_ns      = 1.777778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.888889
uncertainty_ns = [0.008, 0.027]

# Shift and stuck-at capture run at 100 MHz, with the control domain on
# clk through the test clock mux
[[timing.clock]]
name           = ["clk"]
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------
# AXI4-Lite on the control clock, ahead of the catch-all
[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]

# Scan ports carry no data in func and have no functional budget
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]

# Tuple inputs 355 ps, result outputs 400 ps
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.400]

# Tester budget at the 100 MHz shift and capture clock
[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Neighbouring blocks in the tile
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------
# Power, drop and layers
# ------------------------------------------------------------
# The top's share of the 3% rail limit; each partition holds 0.8%
[limits]
ir_drop_pct = 2.2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
corner              = "SS"
macro_mw.vt_sensor  = 1.5

# ------------------------------------------------------------
# Throughput and latency from the testbench
# ------------------------------------------------------------
[[goal]]
figure = "bench_probe_rate_milli"
min    = 2000

[[goal]]
figure = "bench_max_single_hit_latency_cycles"
max    = 29

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------
# Frozen at RTL freeze: the partitions at their starting utilization
# and channels of at most 12 um, in the tile's 5:1 strip
[[goal]]
figure = "die_area_um2"
max    = 131000

[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 4.95
max    = 5.05

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------
# Power recovery (release 1.3): the workload's power of the whole
# engine at the corner above, partitions included
[[goal]]
figure = "power_mw"
max    = 225.0

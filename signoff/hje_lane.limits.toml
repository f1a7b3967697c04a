# --------------------------------------------------------------
# hje_lane.limits.toml
# Lane partition limits from the specification
# --------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Planned size: ceiling at twice the lane's synthesized count of 14,600
# at CONTEXTS = 16, which replaces the first estimate of 22,000
cells = 30000

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.888889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------
# Power, drop and layers
# ------------------------------------------------------------
# The lane's share of the 3% rail limit; the top holds 2.2%
[limits]
ir_drop_pct = 0.8

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
corner                    = "SS"
macro_mw.fakeram_256x128  = 4.0

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------
# Frozen at RTL freeze: the die that 53% starting utilization gives
[[goal]]
figure = "die_area_um2"
max    = 23000

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------
# Power recovery (release 1.3): the workload's power at the corner
# above, with the 4 mW of each SRAM still added in full
[[goal]]
figure = "power_mw"
max    = 44.0

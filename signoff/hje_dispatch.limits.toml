# --------------------------------------------------------------
# hje_dispatch.limits.toml
# Dispatch partition limits from the specification
# --------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Planned size: ceiling at twice the dispatch's synthesized count of
# 12,000, which replaces the first estimate of 20,000
cells = 24000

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
# The dispatch's share of the 3% rail limit; the top holds 2.2%
[limits]
ir_drop_pct = 0.8

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
corner                    = "SS"
macro_mw.fakeregfile_64x64 = 1.5

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------
# Frozen at RTL freeze: the die that 51% starting utilization gives
[[goal]]
figure = "die_area_um2"
max    = 9050

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------
# Power recovery (release 1.3): the workload's power at the corner
# above, with the 1.5 mW of each register file still added in full
[[goal]]
figure = "power_mw"
max    = 40.0

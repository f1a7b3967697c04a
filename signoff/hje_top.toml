# --------------------------------------------------------------
# hje_top.toml
# Sign-off configuration of the top level: release 1.1's layout with
# its metal-only change (SLVERR on unmapped AXI4-Lite addresses)
# --------------------------------------------------------------

# The bump feed points are generated (scripts/bump_sources.py). make
# eco_copy writes the patched RTL and bench, with their design file,
# into build/eco; make change writes the changed layout into
# build/hje_top_eco.
include  = ["signoff/hje_top.limits.toml", "signoff/hje_top.bumps.toml", "signoff/hje_top.common.toml"]
design   = "build/eco/design.json"
patience = 4

[files]
synth = "build/hje_top_eco/synth.v"
odb   = "build/hje_top_eco/final.odb"
gds   = "build/hje_top_eco/final.gds"

# ------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------
# The start is release 1.1's top, rebuilt from the frozen RTL and
# scripts. The change rewires placed spare gates and routes their nets
# (no spare flop joins the clock), so every cell, pin and the outline
# stay as they were.
[frozen]
start = "build/hje_top/final.odb"
keep  = ["base_layers", "pins", "pin_order", "outline"]

# ------------------------------------------------------------
# Structure
# ------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "a response is OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each code is always 0 (interface, section 1)"

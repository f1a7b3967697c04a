# --------------------------------------------------------------
# hje_top_base.toml
# Sign-off configuration of release 1.1's top, the start of the
# metal-only change, on the frozen RTL
# --------------------------------------------------------------

# The bump feed points are generated (scripts/bump_sources.py)
include  = ["signoff/hje_top.limits.toml", "signoff/hje_top.bumps.toml", "signoff/hje_top.common.toml"]
name     = "hje_top"
design   = "design.json"
patience = 4

[files]
synth = "build/hje_top/synth.v"
odb   = "build/hje_top/final.odb"
gds   = "build/hje_top/final.gds"

# ------------------------------------------------------------
# Structure
# ------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access is answered OKAY (interface, section 1)"

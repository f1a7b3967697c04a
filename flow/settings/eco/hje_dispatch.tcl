# ------------------------------------------------------------------
# hje_dispatch.tcl
# ECO settings of the dispatch
# ------------------------------------------------------------------

# The tuple inputs' hold paths are the dispatch's closest at FF: a port
# buffer and a wire of a few um into the input buffer's registers,
# behind their clock gates (run 29: -2.6 ps at FF and -1.9 ps at SS in
# sign-off, after an ECO that read them positive). Flat timing at the
# top reads hold inside a block a few ps worse than the block alone, so
# the rounds go on until hold reads 3 ps at SS and at FF, and repair to
# 6 ps.
set eco_hold_floor           3.0
set eco_hold_margin          6.0
set fast_hold_target         6.0
set eco_rounds               2

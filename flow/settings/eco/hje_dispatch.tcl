# ------------------------------------------------------------------
# hje_dispatch.tcl
# ECO settings of the dispatch
# ------------------------------------------------------------------

# Sign-off extracts each corner on its own, and in run 29 it read the
# tuple inputs' hold 4.2 ps under the ECO's reading (-1.9 ps at SS and
# -2.6 ps at FF, where the ECO read +2.3 and +1.6 ps). The rounds go on
# until hold reads 6 ps at both corners, and repair to 8 ps.
set eco_hold_floor           6.0
set eco_hold_margin          8.0
set fast_hold_target         8.0
set eco_rounds               2

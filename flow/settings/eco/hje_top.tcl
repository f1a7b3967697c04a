# ------------------------------------------------------------------
# hje_top.tcl
# ECO settings of the top
# ------------------------------------------------------------------

# Run 30's ECO ended on a round that read no slew over the limit at SS,
# while the input stage's accept net (121 loads behind a BUFx12f
# repeater) read 0.308 ns there, inside the top's 10% slew margin, and
# sign-off read 0.3314 ns at FF against 0.32 ns. The ECO ends only once
# the worst pin keeps that margin at SS.
set eco_slew_stop_margin     10.0

# ------------------------------------------------------------------
# hje_top.tcl
# ECO settings of the top
# ------------------------------------------------------------------

# The top's rounds time SS alone, and sign-off reads the slew limit at FF
# too, where a net whose slew comes from its wire reads up to 8% higher:
# run 30's input stage accept net read 0.308 ns at SS and 0.331 ns at FF
# against 0.32 ns, with 121 loads in a box of 24 by 7 um behind one
# BUFx12f. Pins that the extraction puts within 10% of the limit at SS
# (the margin that the round's repair_design keeps on its estimates)
# therefore count as failing for the repeater rules, and the loads of a
# short failing net with more than 32 of them are cut into groups of at
# most 32, each but the nearest behind a repeater.
set eco_repeater_slew_margin 10
set eco_split_fanout         32

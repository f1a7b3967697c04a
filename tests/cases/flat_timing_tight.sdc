# ------------------------------------------------------------------
# flat_timing_tight.sdc
# Func constraints with the clock 300 ps short
# ------------------------------------------------------------------

source constraints/hje_top_func.sdc

# A setup uncertainty of a third of the period leaves every full-cycle
# path short, so the flat timing must fail
set_clock_uncertainty -setup 327.0 [get_clocks {clk ctl_clk}]

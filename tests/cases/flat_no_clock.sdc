# ------------------------------------------------------------------
# flat_no_clock.sdc
# Func mode without its clocks
# ------------------------------------------------------------------

# Nothing is clocked, so no path is constrained and no clock sink has
# an arrival. Flat timing and clock levels must both fail on it.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

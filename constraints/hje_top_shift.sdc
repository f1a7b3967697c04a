# ------------------------------------------------------------------
# hje_top_shift.sdc
# Top constraints in scan shift mode
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================
# The control domain takes clk through the test clock mux, so ctl_clk
# clocks nothing in this mode and is left out
create_clock -name clk -period 10000.0 [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# ==================================================================
# Mode
# ==================================================================
# The control domain takes clk through the test clock mux
set_case_analysis 1 [get_ports test_mode]

# The chains shift, so scan_en is held high
set_case_analysis 1 [get_ports scan_en]

# ==================================================================
# Budgets, derates and asynchronous inputs
# ==================================================================
set core_in_ps      3000.0
set core_out_ps     3000.0
set control_clock   clk
set control_in_ps   3000.0
set control_out_ps  3000.0
source constraints/hje_top_ports.sdc

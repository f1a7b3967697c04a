# ------------------------------------------------------------------
# hje_top_capture.sdc
# Top constraints in stuck-at capture mode
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================
# As in shift, the control domain takes clk through the test clock
# mux. Its flops then launch ahead of the core flops by the mux delay,
# so this mode is timed for setup and hold.
create_clock -name clk -period 10000.0 [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# ==================================================================
# Mode
# ==================================================================
# The control domain takes clk through the test clock mux
set_case_analysis 1 [get_ports test_mode]

# Capture takes functional data, so scan_en is held low
set_case_analysis 0 [get_ports scan_en]

# With scan_en low, a lane's scan_in reaches only the scan data pin of
# its first scan flop, which then takes its functional input, so no path
# through these pins is real in this mode. scripts/scan_false_path.py
# proves it on the lane and top netlists (make scan_false_path). The
# exception names the pins with -through, because the flat timing sees
# them as hierarchical pins, which -to ignores.
set_false_path -through [get_pins {u_lane*/scan_in[*]}]

# ==================================================================
# Budgets, derates and asynchronous inputs
# ==================================================================
set core_in_ps      3000.0
set core_out_ps     3000.0
set control_clock   clk
set control_in_ps   3000.0
set control_out_ps  3000.0
source constraints/hje_top_ports.sdc

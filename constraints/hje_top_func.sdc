# ------------------------------------------------------------------
# hje_top_func.sdc
# Top constraints in functional mode
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================
create_clock -name clk -period 888.888 [get_ports clk]

# The control clock is generated on the buffer after the divider
# register, because the tree builder fails on a clock defined at the
# register output
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_divider.u_buf/Y]

set_clock_uncertainty -setup 27.0 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold  8.0  [get_clocks {clk ctl_clk}]

# ==================================================================
# Mode
# ==================================================================
# The control domain runs on ctl_clk through the test clock mux
set_case_analysis 0 [get_ports test_mode]

# Scan is off, so scan_en is held low
set_case_analysis 0 [get_ports scan_en]

# With scan_en low, a lane's scan_in reaches only the scan data pin of
# its first scan flop, which then takes its functional input, so no path
# through these pins is real in this mode. scripts/scan_false_path.py
# proves it on the lane and top netlists (make scan_false_path). The
# exception names the pins with -through, because the flat timing sees
# them as hierarchical pins, which -to ignores.
set_false_path -through [get_pins {u_lane*/scan_in[*]}]

# Each lane scan_out bit comes from the last flop of its chain, which
# holds functional data in this mode. The scan-out stage captures it,
# and its registers reach only the scan_out ports, which carry no data
# in this mode, so no path through these pins is real here.
# scripts/scan_false_path.py proves it on the top netlist (make
# scan_false_path). Shift and capture keep these paths timed at 10 ns.
# Only setup is released, so that the scan-out stage keeps a hold check
# here and no endpoint is left without a constraint in this mode.
set_false_path -setup -through [get_pins {u_lane*/scan_out[*]}]

# ==================================================================
# Budgets, derates and asynchronous inputs
# ==================================================================
set core_in_ps      355.0
set core_out_ps     400.0
set control_clock   ctl_clk
set control_in_ps   890.0
set control_out_ps  890.0
source constraints/hje_top_ports.sdc

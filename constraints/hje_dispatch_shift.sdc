# ------------------------------------------------------------------
# hje_dispatch_shift.sdc
# Dispatch constraints in scan shift mode
# ------------------------------------------------------------------

# ==================================================================
# Clock
# ==================================================================
create_clock -name clk -period 10000.0 [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# ==================================================================
# Mode
# ==================================================================
# Scan enable is static in this mode
set_case_analysis 1 [get_ports scan_en]

# ==================================================================
# Ports and derates
# ==================================================================
source constraints/partition_ports.sdc

# The tuple inputs keep the same share as in func, because the input
# buffer's clock gates take their enable from tup_valid in this mode too
set tuple_share_ps 450.0
set_input_delay {*}$at_clk -max [expr {$port_period_ps - 27.0 - $tuple_share_ps}] \
    [get_ports {tup_valid tup_data[*] tup_present[*] tup_probe tup_last}]

# The SRAM has a typical view only, so it takes twice the OCV derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------------
# hje_lane_shift.sdc
# Lane constraints in scan shift mode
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

# The SRAM has a typical view only, so it takes twice the OCV derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */fakeram_256x128]

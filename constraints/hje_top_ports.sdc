# ------------------------------------------------------------------
# hje_top_ports.sdc
# Derates, drive, budgets and asynchronous bounds of the top
# ------------------------------------------------------------------

# Each mode file sets its clocks, case analysis and these budgets
# before it sources this one:
#   core_in_ps, core_out_ps     ports on clk
#   control_clock               clock of the AXI4-Lite ports
#   control_in_ps, control_out_ps

# ==================================================================
# On-chip variation
# ==================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The sensor has a typical view only, so it takes twice the derate.
# Its hold check is raised as well, so that no derate eases a check.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */vt_sensor]
set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */vt_sensor]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */vt_sensor]

# A partition's timing view holds, for each arc, the slowest path of its
# corner (write_timing_model writes one table an arc), so the fastest
# path of an arc runs shorter than its view. Run 15's dispatch took
# 160.0 ps from clk to out_data[159] at FF on its fastest path against
# 167.3 ps in its FF view, 4.4% less, and the top's hold at FF on views
# read +3.1 ps where the flat netlist read -2.4 ps. The views' arcs
# therefore take an early derate of 0.90 in place of 0.95; on run 15's
# top that read -5.0 ps on the same path, below the flat figure. The
# flat netlist has no views, so the line applies to none of its cells.
set partition_views [get_lib_cells -quiet {*/hje_lane */hje_dispatch}]
if {[llength $partition_views]} {
    set_timing_derate -early 0.90 -cell_delay $partition_views
}

# ==================================================================
# Port drive and load
# ==================================================================
# The session that writes the timing views leaves the clock port
# undriven, because write_timing_model adds the driver into every arc
if {[info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ==================================================================
# Interfaces on clk
# ==================================================================
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

set core_inputs [get_ports {s_tup_tdata* s_tup_tkeep* s_tup_tuser s_tup_tlast s_tup_tvalid
    m_res_tready scan_in[*]}]
set core_outputs [get_ports {m_res_tdata* m_res_tkeep* m_res_tlast m_res_tvalid
    s_tup_tready ctl_phase scan_out[*]}]
set_input_delay  {*}$at_clk -max $core_in_ps  $core_inputs
set_input_delay  {*}$at_clk -min 0.0          $core_inputs
set_output_delay {*}$at_clk -max $core_out_ps $core_outputs
set_output_delay {*}$at_clk -min 0.0          $core_outputs

# In shift and capture scan_en is held, in func it is held low, so its
# delay only matters while the flow repairs its tree with it free
set_input_delay  {*}$at_clk -max $core_in_ps [get_ports scan_en]
set_input_delay  {*}$at_clk -min 0.0         [get_ports scan_en]

# ==================================================================
# AXI4-Lite slave
# ==================================================================
set at_control [at_mean_arrival $control_clock]
set control_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
    s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
    s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay  {*}$at_control -max $control_in_ps  $control_inputs
set_input_delay  {*}$at_control -min 0.0             $control_inputs
set_output_delay {*}$at_control -max $control_out_ps $control_outputs
set_output_delay {*}$at_control -min 0.0             $control_outputs

# ==================================================================
# Asynchronous inputs
# ==================================================================
# Both resets assert at once and release through their synchronizers,
# and the droop alarm enters a two-flop synchronizer. Each wire is held
# to one core period so that the synchronizers see a bounded skew, and
# has no hold check, because the synchronizer makes the arrival free.
set async_bound_ps [get_property [get_clocks clk] period]
set_max_delay $async_bound_ps -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# The droop paths start at the sensor's clk, through the arc of its
# forced alarm register. The comparator drives the same pin at any
# time, so the bound above replaces the clocked check.
set_max_delay $async_bound_ps -ignore_clock_latency -through [get_pins u_sensor/droop]
set_false_path -hold -through [get_pins u_sensor/droop]

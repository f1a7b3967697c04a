# ------------------------------------------------------------------
# partition_ports.sdc
# Derates, port drive and budgets of a partition
# ------------------------------------------------------------------

# Every partition port is a register at both ends. Each partition keeps
# port_share_ps of the period for its own side (clock to pin, or pin to
# setup), and the top keeps the rest for the channel wire and its
# repeaters, so an outside delay is period - setup uncertainty - share.
set port_share_ps  250.0
set port_period_ps [get_property [get_clocks clk] period]
set port_delay_ps  [expr {$port_period_ps - 27.0 - $port_share_ps}]

# ==================================================================
# On-chip variation
# ==================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ==================================================================
# Port drive and load
# ==================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# The session that writes the timing views leaves the clock port
# undriven, because write_timing_model adds the driver into every arc
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# ==================================================================
# Port budgets against the mean clock arrival
# ==================================================================
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]

set_input_delay  {*}$at_clk -max $port_delay_ps $data_inputs
set_input_delay  {*}$at_clk -min 0.0            $data_inputs
set_output_delay {*}$at_clk -max $port_delay_ps [all_outputs]
set_output_delay {*}$at_clk -min 0.0            [all_outputs]

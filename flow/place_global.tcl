# ------------------------------------------------------------------
# place_global.tcl
# Timing-driven global placement
# ------------------------------------------------------------------

set stage_input scan_swap
source $::env(FLOW_DIR)/load.tcl

# Port buffers
# The settings name inputs that meet registers with no gate between.
# Each takes a buffer at its port, because hold repair buffers only the
# ports that miss hold and every port must have a buffer.
if {[info exists port_buffer_inputs]} {
    foreach port [get_ports -filter "direction == input" $port_buffer_inputs] {
        set bterm [sta::sta_to_db_port $port]
        set box [$bterm getBBox]
        set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
        insert_buffer -buffer_cell $port_buffer_master -net [get_nets [[$bterm getNet] getName]] \
            -location $location -buffer_name portbuf -net_name portnet
    }
}

# One tie cell beside each constant pin, in place of a die-wide tie net
foreach tie [list $tie_hi $tie_lo] {
    repair_tie_fanout -separation 0.5 [join $tie /]
}

global_placement -timing_driven -routability_driven \
    -density $place_density -pad_left $place_padding -pad_right $place_padding

estimate_parasitics -placement
report_design_area
report_worst_slack -max

write_db $::env(BUILD_DIR)/place_global.odb.tmp
file rename -force $::env(BUILD_DIR)/place_global.odb.tmp $::env(BUILD_DIR)/place_global.odb

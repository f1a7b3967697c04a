# ------------------------------------------------------------------
# route_global.tcl
# Global route and repair on its parasitics
# ------------------------------------------------------------------

set stage_input cts
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
set report $::env(BUILD_DIR)/route_global.rpt
file delete $report
set_placement_padding -global -left $place_padding -right $place_padding

# ==================================================================
# Global route
# ==================================================================
# Global route fails on any overflow left after its congestion passes.
# A level may ask for layers by wire resistance on its most critical nets.
set_global_routing_layer_adjustment M2-$route_top_layer $route_layer_adjustment
pin_access
set layer_args {}
if {[info exists route_critical_percent]} {
    set layer_args [list -resistance_aware -critical_nets_percentage $route_critical_percent]
}
global_route -congestion_iterations 50 -verbose {*}$layer_args \
    -congestion_report_file $::env(BUILD_DIR)/route_global_congestion.rpt

estimate_parasitics -global_routing
report_corners route_first $report

# ==================================================================
# Repair on global route parasitics
# ==================================================================
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair_setup_margin

repair_hold

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# ==================================================================
# Antennas
# ==================================================================
# ASAP7 states no antenna rules, and the kit has no diode cell, so a
# violation here stops the flow
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
    error "antenna: $antenna_violations nets break the rules"
}

# ==================================================================
# Reports
# ==================================================================
estimate_parasitics -global_routing
report_corners route_global $report

free_scan_enable
report_corners route_scan $report min
hold_scan_enable

foreach command [subst {
    report_design_area
    report_clock_skew
    {report_checks -path_delay max -corner slow -fields {slew cap fanout}}
    {report_checks -path_delay min -corner [hold_corner] -fields {slew cap fanout}}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}] {
    tee -file $report -append $command
}

write_db $::env(BUILD_DIR)/route_global.odb.tmp
file rename -force $::env(BUILD_DIR)/route_global.odb.tmp $::env(BUILD_DIR)/route_global.odb

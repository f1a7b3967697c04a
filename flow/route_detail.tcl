# ------------------------------------------------------------------
# route_detail.tcl
# Detailed route, fill and extracted timing
# ------------------------------------------------------------------

set stage_input route_global
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
set report $::env(BUILD_DIR)/route_detail.rpt
file delete $report

# ==================================================================
# Detailed route
# ==================================================================
detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(BUILD_DIR)/route_detail_drc.rpt

if {![design_is_routed]} {
    error "route: nets are left unrouted"
}
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
    error "antenna: $antenna_violations nets break the rules"
}

# ==================================================================
# Fill
# ==================================================================
filler_placement $fill_masters
check_placement -verbose
global_connect

# The database is written before extraction, which drops the router's
# patches
write_db $::env(BUILD_DIR)/route_detail.odb.tmp
file rename -force $::env(BUILD_DIR)/route_detail.odb.tmp $::env(BUILD_DIR)/route_detail.odb

# ==================================================================
# Extracted timing
# ==================================================================
extract_corners $::env(BUILD_DIR)/route_detail.spef
report_corners route_detail $report

free_scan_enable
report_corners route_detail_scan $report min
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

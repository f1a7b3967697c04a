# ------------------------------------------------------------------
# finish.tcl
# Final database, DEF and extracted timing
# ------------------------------------------------------------------

set stage_input eco
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
set report $::env(BUILD_DIR)/final.rpt
file delete $report

# Written before extraction, which drops the router's patches
write_def $::env(BUILD_DIR)/final.def
write_db $::env(BUILD_DIR)/final.odb.tmp
file rename -force $::env(BUILD_DIR)/final.odb.tmp $::env(BUILD_DIR)/final.odb

# ==================================================================
# Extracted timing
# ==================================================================
extract_corners $::env(BUILD_DIR)/final.spef
report_corners final $report

free_scan_enable
report_corners final_scan $report min
hold_scan_enable

foreach command [subst {
    report_design_area
    report_cell_usage
    report_clock_skew
    {report_checks -path_delay max -corner slow -fields {slew cap fanout}}
    {report_checks -path_delay min -corner [hold_corner] -fields {slew cap fanout}}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}] {
    tee -file $report -append $command
}

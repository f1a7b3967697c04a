# ------------------------------------------------------------------
# place_global.tcl
# Timing-driven global placement
# ------------------------------------------------------------------

set stage_input scan_swap
source $::env(FLOW_DIR)/load.tcl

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

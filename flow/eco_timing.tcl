# ------------------------------------------------------------------
# eco_timing.tcl
# Timing of the paths that an ECO changed
# ------------------------------------------------------------------

set stage_input final
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
source $::env(ECO_SETTINGS)

set corner [lindex $flow_session_corners 0]
read_spef -corner $corner $::env(BUILD_DIR)/final.spef
set report $::env(BUILD_DIR)/timing_$corner.rpt
file delete $report

# ==================================================================
# Changed points
# ==================================================================
set points [get_ports $eco_points]
if {[llength $points] != [llength $eco_points]} {
    error "eco timing: not every changed point is a port of the layout"
}
foreach delay {max min} {
    tee -file $report -append [list report_checks -path_delay $delay -corner $corner -to $points \
        -group_path_count [llength $eco_points] -fields {slew cap fanout}]
}
set figures {}
foreach point $eco_points {
    set slacks {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths -to [get_ports $point] -path_delay $delay -corner $corner] 0]
        if {$path eq ""} {
            error "eco timing: no $delay path to $point at $corner"
        }
        lappend slacks [format %+.1f [sta::time_sta_ui [$path slack]]]
    }
    lappend figures "$point setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
}
puts "eco timing: $corner, [join $figures {; }]"

# ------------------------------------------------------------------
# fast_hold.tcl
# Hold misses at the fast corner, in a session of that corner alone
# ------------------------------------------------------------------

# Called by fast_hold_misses (load_corners.tcl) with SESSION_CORNERS=fast
# and the mode's constraints in SDC_FUNC. Writes one line per endpoint
# under FAST_HOLD_TARGET ps: its pin and worst hold slack in ps.
#
# The ECO's test-mode port sessions (flow/eco.tcl, slow_test_port_slacks)
# call it with FAST_HOLD_CORNER=slow and FAST_HOLD_FROM, a list of port
# patterns: it then writes one line per matching input port, its name
# and the worst hold slack in ps of the paths that start there.
set stage_input $::env(FAST_HOLD_INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
set hold_corner fast
if {[info exists ::env(FAST_HOLD_CORNER)]} {
    set hold_corner $::env(FAST_HOLD_CORNER)
}
if {$flow_session_corners ne $hold_corner} {
    error "fast hold: the session times $flow_session_corners, not the $hold_corner corner alone"
}
if {$::env(FAST_HOLD_SPEF) ne ""} {
    read_parasitics $::env(FAST_HOLD_SPEF) $hold_corner
} else {
    estimate_parasitics -placement
}

free_scan_enable
set out $::env(FAST_HOLD_OUT)
set channel [open $out.tmp w]
if {[info exists ::env(FAST_HOLD_FROM)]} {
    set ports [get_ports $::env(FAST_HOLD_FROM)]
    if {[llength $ports] == 0} {
        error "fast hold: no port matches $::env(FAST_HOLD_FROM)"
    }
    foreach port $ports {
        set path [lindex [find_timing_paths -path_delay min -from $port] 0]
        if {$path eq ""} {
            continue
        }
        puts $channel [list [get_full_name $port] [get_property $path slack]]
    }
} else {
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $::env(FAST_HOLD_TARGET)] {
        puts $channel [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}
close $channel
file rename -force $out.tmp $out

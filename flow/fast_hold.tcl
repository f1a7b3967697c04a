# ------------------------------------------------------------------
# fast_hold.tcl
# Hold misses at the fast corner, in a session of that corner alone
# ------------------------------------------------------------------

# Called by fast_hold_misses (load_corners.tcl) with SESSION_CORNERS=fast
# and the mode's constraints in SDC_FUNC. Writes one line per endpoint
# under FAST_HOLD_TARGET ps: its pin and worst hold slack in ps.
set stage_input $::env(FAST_HOLD_INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
if {$flow_session_corners ne "fast"} {
    error "fast hold: the session times $flow_session_corners, not the fast corner alone"
}
if {$::env(FAST_HOLD_SPEF) ne ""} {
    read_spef -corner fast $::env(FAST_HOLD_SPEF)
} else {
    estimate_parasitics -placement
}

free_scan_enable
set out $::env(FAST_HOLD_OUT)
set channel [open $out.tmp w]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(FAST_HOLD_TARGET)] {
    puts $channel [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $channel
file rename -force $out.tmp $out

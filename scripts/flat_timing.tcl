# ------------------------------------------------------------------
# flat_timing.tcl
# Flat setup and hold across the levels
# ------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

# ==================================================================
# Slack
# ==================================================================
set failed {}
foreach {check label} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
    if {$worst < 0} {
        lappend failed "negative $label slack"
    }

    # An unconstrained design reads as infinite slack
    if {$worst > 1e6} {
        lappend failed "no constrained $label path"
    }
    puts [format "flat_timing: %s %s %-5s  wns %9.1f ps  tns %11.1f ps" \
        $flat_mode $flat_corner $label $worst $total]
}

# Worst endpoints anywhere
foreach check {max min} {
    report_checks -path_delay $check -group_path_count 5 -format summary -digits 1
}

# ==================================================================
# Paths across a partition port
# ==================================================================
foreach check {max min} {
    if {[llength [find_timing_paths -path_delay $check -through $flat_ports]] == 0} {
        lappend failed "no $check path crosses a partition port"
    }
    report_checks -path_delay $check -through $flat_ports -group_path_count 10 \
        -format summary -digits 1
    report_checks -path_delay $check -through $flat_ports -fields {slew cap fanout} \
        -digits 1
}

# ==================================================================
# Verdict
# ==================================================================
set basis [expr {[llength $flat_estimated] ? "estimated for [join $flat_estimated {, }]" : "extracted"}]
puts "flat_timing: parasitics $basis"
if {!$flat_tree} {
    puts "flat_timing: ideal clocks, the top has no clock tree"
}
if {[llength $failed]} {
    puts "flat_timing: FAIL in $flat_mode at $flat_corner, [join $failed {; }]"
    exit 1
}
puts "flat_timing: pass in $flat_mode at $flat_corner"

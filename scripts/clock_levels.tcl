# ------------------------------------------------------------------
# clock_levels.tcl
# Clock arrival and port alignment across the levels
# ------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

# Arrivals are measured on the built trees even where the top has
# none, so that the partitions' own figures are seen. The top's are
# then those of an unbuffered net and the check fails.
set_propagated_clock [all_clocks]
set failed {}
if {!$flat_tree} {
    lappend failed "the top has no clock tree"
}

# Level of a pin: the partition copy that holds it, or the top
proc level_of {name} {
    global flat_copies
    set first [lindex [split $name /] 0]
    return [expr {[lsearch -exact $flat_copies $first] >= 0 ? $first : "top"}]
}

# ==================================================================
# Sinks
# ==================================================================
# Register clock pins at their active edge, by the measure that the
# port budgets use, and the clock pins of the SRAMs and the sensor.
# Clock gates and the divider are no sinks.
source /opt/signoff/sdc.tcl
set arrival [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        dict set arrival $clock [get_full_name $pin] [lindex [dict values $corners] 0]
    }
}
set macros [get_cells -quiet -hierarchical -filter \
    "ref_name == fakeram_256x128 || ref_name == fakeregfile_64x64 || ref_name == vt_sensor" *]
foreach macro $macros {
    set pins [get_pins -quiet [lmap name {clk rclk wclk} {string cat [get_full_name $macro] / $name}]]
    if {[llength $pins] == 0} {
        lappend failed "[get_full_name $macro] has no clock pin"
    }
    foreach pin $pins {
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict set arrival $clock [get_full_name $pin] [lindex [dict values $corners] 0]
        }
    }
}

set registers [llength [all_registers -clock_pins]]
set counted 0
dict for {clock pins} $arrival {
    incr counted [dict size $pins]
}
puts [format "clock_levels: %d register clock pins, %d macros, %d sinks with an arrival" \
    $registers [llength $macros] $counted]
if {$counted == 0} {
    lappend failed "no clock sink has an arrival"
}

# ==================================================================
# Spread and insertion by level
# ==================================================================
puts ""
puts [format "%-8s %-12s %7s %10s %10s %10s %10s" clock level sinks \
    "min (ps)" "mean (ps)" "max (ps)" "spread"]
dict for {clock pins} $arrival {
    set groups [dict create]
    dict for {pin time} $pins {
        dict lappend groups [level_of $pin] $time
        dict lappend groups chip $time
    }
    foreach level [concat top $flat_copies chip] {
        if {![dict exists $groups $level]} {
            continue
        }
        set times [dict get $groups $level]
        set low  [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
        set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
        set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        puts [format "%-8s %-12s %7d %10.1f %10.1f %10.1f %10.1f" $clock $level \
            [llength $times] $low $mean $high [expr {$high - $low}]]
    }
}

# ==================================================================
# Alignment at the partition ports
# ==================================================================
# For every register pair whose worst path crosses a partition port,
# the capture clock arrival less the launch clock arrival, as the
# setup check takes them
puts ""
puts [format "%-12s %-4s %6s %10s %10s  %s" level way pairs "min (ps)" "max (ps)" "largest"]
set port_registers [dict create]
foreach copy $flat_copies {
    set ends [find_timing_paths -through [get_pins $copy/*] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set pairs [dict create]
    foreach end $ends {
        set launch ""
        foreach pin [lreverse [[$end path] pins]] {
            if {[dict exists $arrival clk [get_full_name $pin]]} {
                set launch [get_full_name $pin]
                break
            }
        }
        set capture [get_full_name [$end pin]]
        if {$launch eq "" || [string first / $capture] < 0} {
            continue
        }
        set way [expr {[level_of $launch] eq $copy ? "out" : "in"}]
        set offset [expr {[$end target_clk_delay] - [$end source_clk_latency]}]
        dict lappend pairs $way [list $offset $launch $capture]
        set instance [string range $capture 0 [string last / $capture]]
        foreach name {CLK clk} {
            if {[dict exists $arrival clk $instance$name]} {
                dict set port_registers $instance$name 1
            }
        }
        dict set port_registers $launch 1
    }
    foreach way {in out} {
        if {![dict exists $pairs $way]} {
            lappend failed "no register pair crosses $copy ($way)"
            continue
        }
        set sorted [lsort -real -index 0 [dict get $pairs $way]]
        set low [lindex $sorted 0]
        set high [lindex $sorted end]
        set largest [expr {abs([lindex $low 0]) > abs([lindex $high 0]) ? $low : $high}]
        puts [format "%-12s %-4s %6d %10.1f %10.1f  %s to %s" $copy $way [llength $sorted] \
            [sta::time_sta_ui [lindex $low 0]] [sta::time_sta_ui [lindex $high 0]] \
            [lindex $largest 1] [lindex $largest 2]]
    }
}

# ==================================================================
# Port registers against their mean
# ==================================================================
# The specification holds every register on a port path, at either
# level, within 5% of the period of the mean arrival over all of them
set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
set times [lmap pin [dict keys $port_registers] {dict get $arrival clk $pin}]
if {[llength $times]} {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst ""
    set worst_offset 0.0
    foreach pin [dict keys $port_registers] {
        set offset [sta::time_sta_ui [expr {[dict get $arrival clk $pin] - $mean}]]
        if {abs($offset) >= abs($worst_offset)} {
            set worst $pin
            set worst_offset $offset
        }
    }
    puts ""
    puts [format "clock_levels: %d port registers, mean %.1f ps, worst %+.1f ps at %s (limit %.1f)" \
        [llength $times] [sta::time_sta_ui $mean] $worst_offset $worst $limit]
    if {abs($worst_offset) > $limit} {
        lappend failed [format "port register %s is %+.1f ps from the mean, over %.1f" \
            $worst $worst_offset $limit]
    }
} else {
    lappend failed "no port register has an arrival"
}

# ==================================================================
# Verdict
# ==================================================================
puts ""
set basis [expr {[llength $flat_estimated] ? "estimated for [join $flat_estimated {, }]" : "extracted"}]
puts "clock_levels: parasitics $basis"
if {[llength $failed]} {
    puts "clock_levels: FAIL at $flat_corner, [join $failed {; }]"
    exit 1
}
puts "clock_levels: pass at $flat_corner"

# ------------------------------------------------------------------
# load_corners.tcl
# Slow and fast libraries, database and constraints
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl

# Repair margins in percent of the slew and capacitance limits, where a
# level's estimated parasitics read lower than its extracted ones
set repair_slew_margin       0
set repair_cap_margin        0

# SRAM clock pins go on a register leaf net, or this many tree levels
# above one
set cts_sram_clock_level     0

source $::env(SETTINGS)

# ==================================================================
# Corners
# ==================================================================
# The SRAMs have a typical view only, so it is read into both corners.
#
# A session times both corners unless the level's settings name fewer in
# flow_session_corners, and SESSION_CORNERS in the environment names
# the corners of a session of its own. With both loaded, OpenSTA gives a
# divided clock the slow corner's latency up to its divider at the fast
# corner too: on run 14's routed top a control register's clock read
# 633.6 ps at FF in a session of both corners and 416.4 ps in one of
# the fast corner alone, so hold repair at every stage met false misses
# of up to 190 ps at FF, gave up on the real ones at SS (RSZ-0064) and
# left the sign-off miss of -75.4 ps. Such a level times the slow
# corner in its stages and the fast corner's hold in sessions of its
# own (fast_hold_targets below).
if {![info exists flow_session_corners]} {
    set flow_session_corners {slow fast}
}
if {[info exists ::env(SESSION_CORNERS)]} {
    set flow_session_corners $::env(SESSION_CORNERS)
}
define_corners {*}$flow_session_corners
foreach {corner kit_corner} {slow SS fast FF} {
    if {[lsearch -exact $flow_session_corners $corner] < 0} {
        continue
    }
    foreach lib [concat [corner_libs $kit_corner] $macro_libs] {
        # A partition's timing view is written one file a corner
        set lib [string map [list _ss.lib _[string tolower $kit_corner].lib] $lib]
        read_liberty -corner $corner $lib
    }
}

# Corner of the stage reports' hold paths
proc hold_corner {} {
    return [lindex $::flow_session_corners end]
}
read_db $::env(BUILD_DIR)/$stage_input.odb

# ==================================================================
# Constraints
# ==================================================================
# With ::clock_tree_built set, the port budgets count from the mean
# clock arrival of the built tree at each corner. A warning, such as a
# name that matches nothing, stops the stage.
proc read_constraints {} {
    tee -quiet -variable sdc_messages "read_sdc $::env(SDC_FUNC)"
    if {[string trim $sdc_messages] ne ""} {
        error "constraints: $sdc_messages"
    }
}
read_constraints

# ==================================================================
# Parasitics and layers
# ==================================================================
# The platform estimates clock wires at 51 ohm/um, while the tree runs
# on M5 at 19 ohm/um
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$route_top_layer -clock M4-$route_top_layer
set_dont_use $dont_use_cells

# ==================================================================
# Extracted parasitics
# ==================================================================
# Slack straight after extraction in a session of two corners read
# about 20 ps away from sign-off, while the SPEF read back into each
# corner matched it.
#
# The port budgets count from a reference register that the constraints
# choose on the clock arrivals of the session at the time they are read
# (at_mean_arrival): the register whose arrival, midway between early
# and late, lies nearest the mean. Sign-off reads the extraction first
# and the constraints after it. A session that reads a SPEF therefore
# reads the constraints again after it: on run 29's routed dispatch the
# register chosen on the stage's estimates started the tuple inputs'
# hold paths 4.2 ps later at FF than the one chosen on the extraction,
# and the ECO read +1.6 ps of hold where sign-off read -2.6 ps.
proc read_parasitics {spef {corners {}}} {
    if {$corners eq ""} {
        set corners $::flow_session_corners
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    read_constraints
}

proc extract_corners {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_parasitics $spef
}

# ==================================================================
# Slack summary
# ==================================================================
# One line a corner in ps, printed and appended to the stage report.
# With checks min, only hold is given.
proc report_corners {label report {checks {max min}}} {
    set channel [open $report a]
    foreach corner $::flow_session_corners {
        set scene [sta::find_scene $corner]
        set line [format "timing: %-14s %-4s" $label $corner]
        foreach check $checks {
            append line [format "  %-5s %8.1f  tns %9.1f" [dict get {max setup min hold} $check] \
                [expr {1e12 * [sta::worst_slack_scene $scene $check]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]]
        }
        puts $line
        puts $channel $line
    }
    close $channel
}

# ==================================================================
# Scan enable
# ==================================================================
# Repair and the hold reports leave scan_en free, so that shift paths
# count as much as the functional ones. Its own paths to the SE pins
# are cut meanwhile, because it is static in every mode.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

proc hold_scan_enable {} {
    unset_path_exceptions -from [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
}

# Electrical repair with the level's margins, scan_en free
proc repair_electrical {} {
    global repair_slew_margin repair_cap_margin
    free_scan_enable
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    hold_scan_enable
}

proc repair_hold {} {
    global repair_hold_margin repair_buffer_percent
    free_scan_enable
    repair_timing -hold -hold_margin $repair_hold_margin -setup_margin 0 \
        -max_buffer_percent $repair_buffer_percent
    hold_scan_enable
}

# ==================================================================
# Hold at the fast corner in sessions of its own
# ==================================================================
# A level whose stages time the slow corner alone (flow_session_corners
# {slow}) measures its hold at FF in a session of the fast corner for
# each mode in fast_hold_modes, with scan_en free, as sign-off times one
# corner a session. Each register that misses the target there takes a
# raised hold uncertainty at its clock pin while hold is repaired at SS,
# so that the repair adds the delay that FF lacks, times fast_hold_ratio
# (a hold buffer's delay at SS over its delay at FF, with room). An
# endpoint that is no register's is listed in the log and left alone.
# The target at FF is fast_hold_target where a level sets it, else the
# stage's own hold margin.
proc fast_hold_target {stage_margin} {
    return [expr {[info exists ::fast_hold_target] ? $::fast_hold_target : $stage_margin}]
}

proc fast_hold_wanted {} {
    return [expr {[lsearch -exact $::flow_session_corners fast] < 0 && [info exists ::fast_hold_modes]}]
}

# Misses at FF of the database BUILD_DIR/<input>.odb as a dict of
# endpoint pin and worst slack in ps over the modes. With no SPEF the
# sessions estimate the parasitics from placement.
proc fast_hold_misses {input spef target} {
    set build $::env(BUILD_DIR)
    set modes $::fast_hold_modes
    set port_modes {}
    if {[info exists ::fast_hold_port_modes]} {
        set port_modes $::fast_hold_port_modes
        set modes [lsort -unique [concat $modes $port_modes]]
    }
    set threads [expr {max(1, $::env(THREADS) / [llength $modes])}]
    set jobs {}
    foreach mode $modes {
        set sdc constraints/$::env(LEVEL)_$mode.sdc
        if {![file exists $sdc]} {
            error "fast hold: no constraints $sdc for the mode $mode"
        }
        file delete $build/fast_hold_$mode.txt $build/fast_hold_$mode.status
        lappend jobs "{ SESSION_CORNERS=fast SDC_FUNC=$sdc FAST_HOLD_INPUT=$input FAST_HOLD_SPEF='$spef'\
            FAST_HOLD_TARGET=$target FAST_HOLD_OUT=$build/fast_hold_$mode.txt\
            openroad -no_init -no_splash -threads $threads -exit $::env(FLOW_DIR)/fast_hold.tcl\
            > $build/fast_hold_$mode.log 2>&1; echo \$? > $build/fast_hold_$mode.status; } &"
    }
    exec sh -c "[join $jobs { }] wait"
    set misses [dict create]
    foreach mode $modes {
        # A mode named only in fast_hold_port_modes gives its port
        # endpoints alone
        set ports_only [expr {[lsearch -exact $::fast_hold_modes $mode] < 0}]
        set status [string trim [read_file $build/fast_hold_$mode.status]]
        if {$status ne "0" || ![file exists $build/fast_hold_$mode.txt]} {
            error "fast hold: the session of the mode $mode failed (status $status, $build/fast_hold_$mode.log)"
        }
        set count 0
        set worst {}
        foreach line [split [string trim [read_file $build/fast_hold_$mode.txt]] \n] {
            if {$line eq ""} {
                continue
            }
            if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
                error "fast hold: unparsed line '$line' in $build/fast_hold_$mode.txt"
            }
            lassign $line name slack
            if {$ports_only && [string first / $name] >= 0} {
                continue
            }
            incr count
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
                dict set misses $name $slack
            }
        }
        puts [format "fast hold: %s, %d endpoints under %.1f ps at FF%s" $mode $count $target \
            [expr {$count ? [format ", worst %.1f ps" $worst] : ""}]]
    }
    return $misses
}

proc read_file {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# Raises the hold uncertainty at the clock pin of each register that
# misses at FF, so that a repair to ss_target at SS adds ratio times the
# FF shortfall. Returns the raised clock pins.
proc raise_fast_hold_targets {misses fast_target ss_target} {
    if {[dict size $misses] == 0} {
        return {}
    }
    set register_clocks [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne ""} {
            dict set register_clocks [[$iterm getInst] getName] $pin
        }
    }
    set extra [dict create]
    set others 0
    dict for {name slack} $misses {
        set pin [get_pins -quiet $name]
        set iterm [expr {[llength $pin] == 1 ? [sta::sta_to_db_pin $pin] : "NULL"}]
        if {$iterm eq "NULL" || $iterm eq "" || ![dict exists $register_clocks [[$iterm getInst] getName]]} {
            puts [format "fast hold: %s at %.1f ps is no register's pin, left alone" $name $slack]
            incr others
            continue
        }
        set clock_pin [dict get $register_clocks [[$iterm getInst] getName]]
        set ss_slack [get_property $pin slack_min]
        set need [expr {$::fast_hold_ratio * ($fast_target - $slack) + $ss_slack - $ss_target}]
        set key [get_full_name $clock_pin]
        if {$need > 0 && (![dict exists $extra $key] || $need > [lindex [dict get $extra $key] 1])} {
            dict set extra $key [list $name $need]
        }
    }
    # The clock's own hold uncertainty is read from the slack at each
    # endpoint with the pin's set to zero, all pins at once, because
    # every change of a constraint times the design again
    set before [dict create]
    dict for {key entry} $extra {
        dict set before $key [get_property [get_pins [lindex $entry 0]] slack_min]
    }
    set raised {}
    dict for {key entry} $extra {
        set_clock_uncertainty -hold 0.0 [get_pins $key]
        lappend raised [get_pins $key]
    }
    set finals {}
    dict for {key entry} $extra {
        lassign $entry name need
        set base [expr {[get_property [get_pins $name] slack_min] - [dict get $before $key]}]
        lappend finals $key [expr {$base + $need}]
    }
    foreach {key uncertainty} $finals {
        set_clock_uncertainty -hold $uncertainty [get_pins $key]
    }
    puts [format "fast hold: %d register clock pins raised for repair at SS, %d other endpoints left alone" \
        [llength $raised] $others]
    return $raised
}

# Extra hold target at SS, in ps, of each output port among the given
# ones that misses at FF, in the same terms as the registers' raise.
# The caller applies them as minimum output delays.
proc fast_hold_port_extras {misses fast_target ss_target ports} {
    set names {}
    foreach port [get_ports $ports] {
        lappend names [get_full_name $port]
    }
    set extras [dict create]
    dict for {name slack} $misses {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1 || [get_property $port direction] ne "output"
                || [lsearch -exact $names $name] < 0} {
            continue
        }
        set path [lindex [find_timing_paths -path_delay min -to $port] 0]
        if {$path eq ""} {
            continue
        }
        set need [expr {$::fast_hold_ratio * ($fast_target - $slack) + [get_property $path slack] - $ss_target}]
        if {$need > 0} {
            dict set extras $name $need
        }
    }
    puts [format "fast hold: %d output ports take extra hold targets at SS" [dict size $extras]]
    return $extras
}

proc lower_fast_hold_targets {raised} {
    foreach clock_pin $raised {
        unset_clock_uncertainty -hold $clock_pin
    }
}

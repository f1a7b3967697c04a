# ------------------------------------------------------------------
# eco.tcl
# Repair round on the routed database
# ------------------------------------------------------------------

set stage_input route_detail
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
set eco_settings $::env(FLOW_DIR)/settings/eco/$::env(LEVEL).tcl
if {[file exists $eco_settings]} {
    source $eco_settings
}
set report $::env(BUILD_DIR)/eco.rpt
file delete $report
set block [ord::get_db_block]

# The round works on the extracted parasitics, which match sign-off, so
# it aims only a little above zero and leaves the rest of the layout.
# A level's settings may raise the hold margin where the reroute of the
# round moves hold by more.
if {![info exists eco_setup_margin]} {
    set eco_setup_margin 5.0
}
if {![info exists eco_hold_margin]} {
    set eco_hold_margin 2.0
}

# Hold that a round must read before the ECO ends, at SS in the round
# and at FF in its fast sessions
if {![info exists eco_hold_floor]} {
    set eco_hold_floor 0.0
}

# Setup slack that a hold buffer must leave on its path. A new buffer's
# net has no extracted parasitics in the round, and at SS a BUFx2 reads
# three to four times its FF delay, so a margin of 0 let six hold
# buffers onto a tuple input path that then missed setup by 56 ps.
if {![info exists eco_hold_setup_margin]} {
    set eco_hold_setup_margin 0.0
}

# The first electrical pass reads the extraction too, so a level may give
# it a smaller slew margin than the stages on estimates
if {![info exists eco_slew_margin]} {
    set eco_slew_margin $repair_slew_margin
}

# ==================================================================
# Repeaters on long failing nets
# ==================================================================
# Estimates take a net straight across an SRAM, which blocks M1 to M4,
# while the router takes it round the end of the SRAM row or over it on
# M5 and M6. repair_design buffers along the estimated tree, so it
# leaves such a net as it is (run 10 lane: 202 um of wire and 8.4 kohm
# where the estimate saw 24 um). A net with a failing pin further than
# eco_repeater_length along its routed wire from the driver therefore
# gets a repeater halfway along that wire, off the SRAMs, which takes
# every load beyond it.
if {![info exists eco_repeater_length]} {
    set eco_repeater_length 60.0
}
if {![info exists eco_repeater]} {
    set eco_repeater BUFx6f_ASAP7_75t_R
}

# The round times SS alone where a level's settings say so, while
# sign-off reads the slew limit at FF too, where a net whose slew comes
# from its wire reads higher: on run 30's top the input stage's accept
# net read 0.308 ns at SS and 0.331 ns at FF against 0.32 ns.
# repair_design keeps its margin only on its own estimates of the wires,
# so a level may name a margin in percent of the limit here: pins that
# the extraction puts within it count as failing for the rules below.
if {![info exists eco_repeater_slew_margin]} {
    set eco_repeater_slew_margin 0
}

# A failing net whose pins all lie within eco_repeater_length along its
# wire gets no repeater from the length rule, though its slew may come
# from many loads on thin wire: run 30's accept net took 121 loads in a
# box of 24 by 7 um behind one BUFx12f, with 10.4 kohm of M1 to M3 in
# the extraction. A level may name a fanout here (0 leaves it off): the
# loads of such a net are cut into groups of at most that many along
# the longer side of their box, and every group but the one nearest the
# driver gets a repeater at its centre.
if {![info exists eco_split_fanout]} {
    set eco_split_fanout 0
}

# Pins that fail the slew limit, or with a margin in percent, that come
# within that share of it. The report lists pins by slack, so it is read
# again with a longer list while its last row is still inside the margin;
# a line that is no row, header or rule stops the round.
proc slew_violators {{margin 0}} {
    if {$margin <= 0} {
        tee -quiet -variable text {report_check_types -max_slew -violators}
        set names {}
        foreach line [split $text \n] {
            if {[string match "*(VIOLATED)*" $line] && [regexp {^\s*(\S+)} $line -> name]} {
                lappend names $name
            }
        }
        return [lsort -unique $names]
    }
    set count 1000
    while {1} {
        tee -quiet -variable text "report_check_types -max_slew -max_count $count"
        set names {}
        set rows 0
        set last_inside 0
        foreach line [split $text \n] {
            if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} \
                    $line -> name limit slew slack]} {
                incr rows
                set last_inside [expr {$slack < $margin / 100.0 * $limit}]
                if {$last_inside} {
                    lappend names $name
                }
            } elseif {[string trim $line] ni {"" "max slew"} && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
                    && ![regexp {^-+$} $line]} {
                error "eco: slew report line not read: $line"
            }
        }
        if {$rows < $count || !$last_inside} {
            break
        }
        set count [expr {4 * $count}]
    }
    return [lsort -unique $names]
}

# Wire of a net as a graph of points in database units, with edges
# split wherever another segment ends on them
proc wire_graph {wire} {
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne "" && $point ne $previous} {
                lappend segments [concat $previous $point]
            }
            set previous $point
        } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set previous {}
        }
    }

    set points {}
    foreach segment $segments {
        dict set points [lrange $segment 0 1] 1
        dict set points [lrange $segment 2 3] 1
    }
    set edges {}
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        set on [list [list $x1 $y1] [list $x2 $y2]]
        foreach point [dict keys $points] {
            lassign $point x y
            if {($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2))
                    || ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
                lappend on $point
            }
        }
        set axis [expr {$x1 == $x2 ? 1 : 0}]
        set on [lsort -unique -integer -index $axis $on]
        for {set i 1} {$i < [llength $on]} {incr i} {
            set a [lindex $on [expr {$i - 1}]]
            set b [lindex $on $i]
            set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            dict lappend edges $a [list $b $length]
            dict lappend edges $b [list $a $length]
        }
    }
    return $edges
}

proc nearest_point {edges xy} {
    set best {}
    foreach point [dict keys $edges] {
        set gap [expr {abs([lindex $point 0] - [lindex $xy 0]) + abs([lindex $point 1] - [lindex $xy 1])}]
        if {$best eq "" || $gap < $best_gap} {
            set best $point
            set best_gap $gap
        }
    }
    return $best
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc inside_box {point boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[lindex $point 0] >= $x1 && [lindex $point 0] <= $x2 && [lindex $point 1] >= $y1 && [lindex $point 1] <= $y2} {
            return 1
        }
    }
    return 0
}

# Loads of a short net cut into groups along the longer side of their
# box; every group but the one whose centre lies nearest the driver gets
# a repeater at its centre, unless that centre lies on a macro or its
# row round it, where the group stays on the driver
proc split_loads {round sta_net driver loads macro_boxes dry} {
    global eco_repeater eco_split_fanout
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set points {}
    foreach {iterm pin} $loads {
        lappend points [concat [iterm_xy $iterm] [list $pin]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set count [llength $points]
    set groups [expr {($count + $eco_split_fanout - 1) / $eco_split_fanout}]
    set centres {}
    set members {}
    for {set g 0} {$g < $groups} {incr g} {
        set group [lrange $points [expr {$g * $count / $groups}] [expr {($g + 1) * $count / $groups - 1}]]
        set x [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]] / double([llength $group])}]]}]
        set y [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / double([llength $group])}]]}]
        lappend centres [list $x $y]
        lappend members [lmap p $group {lindex $p 2}]
    }
    lassign [iterm_xy $driver] dx dy
    set nearest 0
    for {set g 1} {$g < $groups} {incr g} {
        lassign [lindex $centres $g] x y
        lassign [lindex $centres $nearest] nx ny
        if {abs($x - $dx) + abs($y - $dy) < abs($nx - $dx) + abs($ny - $dy)} {
            set nearest $g
        }
    }
    set net_name [get_full_name $sta_net]
    set inserted 0
    for {set g 0} {$g < $groups} {incr g} {
        if {$g == $nearest || [inside_box [lindex $centres $g] $macro_boxes]} {
            continue
        }
        incr inserted
        if {$dry} {
            continue
        }
        lassign [lindex $centres $g] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        insert_buffer -buffer_cell $eco_repeater -net $sta_net -load_pins [lindex $members $g] -location $location \
            -buffer_name eco${round}_repeater -net_name eco${round}_repeater_net
        puts [format "eco: round %d, repeater on %s at (%.1f, %.1f) for a group of %d of its %d loads" \
            $round $net_name {*}$location [llength [lindex $members $g]] $count]
    }
    return $inserted
}

# With dry set, the repeaters that the rules would insert are counted
# and none is inserted
proc insert_repeaters {round {dry 0}} {
    global eco_repeater_length eco_repeater row_height eco_repeater_slew_margin eco_split_fanout
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {round($eco_repeater_length * $dbu)}]

    # Macro outlines and a row around them, where no repeater can stand
    set margin [expr {round($row_height * $dbu)}]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }

    # Failing input pins by net, and every load of a driver that fails.
    # Clock nets are left to the tree, as repair_design leaves them,
    # because a repeater there shifts the latency that the tree stage
    # balanced.
    set clock_nets {}
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets $net 1
    }
    set failing {}
    set sta_nets {}
    foreach name [slew_violators $eco_repeater_slew_margin] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [dict exists $clock_nets $net]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            dict lappend failing $net $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    dict lappend failing $net $load
                }
            }
        } else {
            continue
        }
        dict set sta_nets $net [get_nets -of_objects $pin]
    }

    set inserted 0
    dict for {net failing_iterms} $failing {
        set sta_net [dict get $sta_nets $net]
        set driver {}
        set loads {}
        foreach pin [get_pins -of_objects $sta_net] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm $pin
            }
        }
        if {$driver eq ""} {
            continue
        }

        # Wire length from the driver to every point
        set edges [wire_graph [$net getWire]]
        set source [nearest_point $edges [iterm_xy $driver]]
        set distance [dict create $source 0]
        set previous [dict create]
        set open [list $source]
        while {[llength $open] > 0} {
            set best_index 0
            for {set i 1} {$i < [llength $open]} {incr i} {
                if {[dict get $distance [lindex $open $i]] < [dict get $distance [lindex $open $best_index]]} {
                    set best_index $i
                }
            }
            set point [lindex $open $best_index]
            set open [lreplace $open $best_index $best_index]
            foreach edge [dict get $edges $point] {
                lassign $edge next length
                set through [expr {[dict get $distance $point] + $length}]
                if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                    if {![dict exists $distance $next]} {
                        lappend open $next
                    }
                    dict set distance $next $through
                    dict set previous $next $point
                }
            }
        }

        # Furthest failing pin
        set far {}
        set far_length 0
        foreach iterm $failing_iterms {
            set point [nearest_point $edges [iterm_xy $iterm]]
            if {[dict exists $distance $point] && [dict get $distance $point] > $far_length} {
                set far $point
                set far_length [dict get $distance $point]
            }
        }
        if {$far_length <= $limit} {
            if {$eco_split_fanout > 0 && [llength $loads] / 2 > $eco_split_fanout} {
                incr inserted [split_loads $round $sta_net $driver $loads $macro_boxes $dry]
            }
            continue
        }

        # Path point nearest half the length and off the SRAMs
        set path {}
        for {set point $far} {$point ne $source} {set point [dict get $previous $point]} {
            lappend path $point
        }
        set split {}
        foreach point $path {
            if {[inside_box $point $macro_boxes]} {
                continue
            }
            set gap [expr {abs([dict get $distance $point] - $far_length / 2.0)}]
            if {$split eq "" || $gap < $split_gap} {
                set split $point
                set split_gap $gap
            }
        }
        if {$split eq ""} {
            continue
        }

        # Loads whose wire runs through the split point
        set moved {}
        foreach {iterm pin} $loads {
            set point [nearest_point $edges [iterm_xy $iterm]]
            if {![dict exists $distance $point]} {
                continue
            }
            while {$point ne $source && $point ne $split} {
                set point [dict get $previous $point]
            }
            if {$point eq $split} {
                lappend moved $pin
            }
        }
        if {[llength $moved] == 0} {
            continue
        }

        if {$dry} {
            incr inserted
            continue
        }
        # Nets are named apart from the buffers, because a SPEF node of
        # a net that bears an instance's name reads as a pin of it
        set net_name [get_full_name $sta_net]
        set location [list [expr {double([lindex $split 0]) / $dbu}] [expr {double([lindex $split 1]) / $dbu}]]
        insert_buffer -buffer_cell $eco_repeater -net $sta_net -load_pins $moved -location $location \
            -buffer_name eco${round}_repeater -net_name eco${round}_repeater_net
        incr inserted
        puts [format "eco: round %d, repeater on %s at (%.1f, %.1f) after %.0f of %.0f um, %d loads" \
            $round $net_name {*}$location [expr {[dict get $distance $split] / double($dbu)}] \
            [expr {$far_length / double($dbu)}] [llength $moved]]
    }
    return $inserted
}

# ==================================================================
# Control ports in the test modes
# ==================================================================
# In shift and capture the control registers take the core clock through
# the test clock mux, while their ports are timed against the core
# clock's mean arrival. Where the control tree comes earlier, the outputs
# need more hold; where it comes later, the inputs do. This session times
# func alone, so a level's settings may name those ports, and their hold
# targets are then raised by the offsets while hold is repaired. The
# offsets are measured on the built tree with the test clocking set, each
# at the corner where it is largest.
proc test_clock_offsets {} {
    global eco_test_port eco_test_clock eco_control_clock
    set control_pins {}
    foreach pin [all_registers -clock $eco_control_clock -clock_pins] {
        dict set control_pins [get_full_name $pin] 1
    }
    set_case_analysis 1 [get_ports $eco_test_port]
    lassign [::clock_arrival::measure $eco_test_clock] name pins means
    set_case_analysis 0 [get_ports $eco_test_port]

    set early 0.0
    set late 0.0
    dict for {corner mean} $means {
        set total 0.0
        set count 0
        dict for {pin times} $pins {
            if {[dict exists $control_pins [get_full_name $pin]]} {
                set total [expr {$total + [dict get $times $corner]}]
                incr count
            }
        }
        if {$count > 0} {
            set early [expr {max($early, $mean - $total / $count)}]
            set late [expr {max($late, $total / $count - $mean)}]
        }
    }
    return [list [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
}

# The delays keep the reference pin that the constraints chose, because
# OpenSTA fails after a referenced port delay is deleted
proc control_hold_targets {output_target input_target} {
    global eco_control_clock eco_control_outputs eco_control_inputs
    set key [lsearch -inline -glob [array names ::clock_arrival::chosen] "$eco_control_clock,*"]
    set_output_delay -clock $eco_control_clock -reference_pin $::clock_arrival::chosen($key) \
        -min [expr {-$output_target}] [get_ports $eco_control_outputs]
    if {[info exists eco_control_inputs]} {
        set_input_delay -clock $eco_control_clock -reference_pin $::clock_arrival::chosen($key) \
            -min [expr {-$input_target}] [get_ports $eco_control_inputs]
    }
}

# Raised minimum output or input delays (command set_output_delay or
# set_input_delay) of single control ports, on top of the test
# clocking's target
proc control_delay_extras {command target extras} {
    global eco_control_clock
    set key [lsearch -inline -glob [array names ::clock_arrival::chosen] "$eco_control_clock,*"]
    dict for {name extra} $extras {
        $command -clock $eco_control_clock -reference_pin $::clock_arrival::chosen($key) \
            -min [expr {-($target + $extra)}] [get_ports $name]
    }
}

# Whether a port's worst setup path at SS keeps the hold setup margin
# after a delay in ps; a port without room is named and left alone
proc setup_room {label port delay} {
    set path [lindex [find_timing_paths -path_delay max -from [get_ports $port]] 0]
    set setup [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
    if {$setup < $delay + $::eco_hold_setup_margin} {
        puts [format "%s: %s left alone, %.1f ps of setup at SS for %.1f ps of delay" $label $port $setup $delay]
        return 0
    }
    return 1
}

# Input ports whose paths miss hold at FF in a mode that the FF sessions
# time for ports alone (fast_hold_port_modes), in the same terms as the
# registers' raise: the worst path from an input port to each register
# that misses there, as this session times it at SS, gives its port an
# extra hold target. The test modes count the tuple inputs from a port
# reference that stood about 26 ps earlier at FF than func's (run 15),
# so their registers miss only there; raising those registers' clock
# pins in every mode also raised the scan paths into them (run 15: 120
# registers, and a global route that did not end). Control inputs keep
# the test clocking's own targets.
proc fast_hold_input_extras {target ss_target} {
    global eco_control_inputs
    set extras [dict create]
    if {![info exists ::fast_hold_port_modes]} {
        return $extras
    }
    set control {}
    if {[info exists eco_control_inputs]} {
        foreach port [get_ports $eco_control_inputs] {
            dict set control [get_full_name $port] 1
        }
    }
    set inputs [all_inputs -no_clocks]
    set endpoints 0
    set delays [dict create]
    foreach mode $::fast_hold_port_modes {
        if {[lsearch -exact $::fast_hold_modes $mode] >= 0} {
            continue
        }
        foreach line [split [string trim [read_file $::env(BUILD_DIR)/fast_hold_$mode.txt]] \n] {
            if {$line eq ""} {
                continue
            }
            if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
                error "fast hold: unparsed line '$line' in fast_hold_$mode.txt"
            }
            lassign $line name slack
            if {[string first / $name] < 0} {
                continue
            }
            set path [lindex [find_timing_paths -path_delay min -from $inputs -to [get_pins $name]] 0]
            if {$path eq ""} {
                continue
            }
            set port [get_full_name [get_property $path startpoint]]
            if {[dict exists $control $port]} {
                continue
            }
            incr endpoints
            set delay [expr {$::fast_hold_ratio * ($target - $slack)}]
            set need [expr {$delay + [get_property $path slack] - $ss_target}]
            if {$need > 0 && (![dict exists $extras $port] || $need > [dict get $extras $port])} {
                dict set extras $port $need
                dict set delays $port $delay
            }
        }
    }

    # A port whose setup slack at SS would not keep the hold setup margin
    # after that delay is left alone, because the repair would put its
    # delay on the port's own net: in a trial of run 16, m_res_tready,
    # which enables 512 output-stage registers, took three BUFx2 in its
    # buffer tree, each driving 8 to 11 fF, and read -93.9 ps of setup.
    set kept [dict create]
    set worst 0.0
    dict for {port need} $extras {
        if {![setup_room "fast hold" $port [dict get $delays $port]]} {
            continue
        }
        dict set kept $port $need
        set worst [expr {max($worst, $need)}]
    }
    puts [format "fast hold: %d input ports take extra hold targets at SS for %d register endpoints, up to %.1f ps" \
        [dict size $kept] $endpoints $worst]
    return $kept
}

# Minimum input delays of the core clock's inputs, with the reference
# pin that the constraints chose: the extras applied, or 0 again
proc core_input_hold_targets {extras {restore 0}} {
    set key [lsearch -inline -glob [array names ::clock_arrival::chosen] "$::eco_test_clock,*"]
    if {$key eq ""} {
        error "eco: no reference pin of $::eco_test_clock for the input delays"
    }
    dict for {name extra} $extras {
        set value [expr {$restore ? 0.0 : -$extra}]
        set_input_delay -clock $::eco_test_clock -reference_pin $::clock_arrival::chosen($key) \
            -min $value [get_ports $name]
    }
}

# Hold of the control inputs in the test modes at SS. There the AXI4-Lite
# inputs count from a clk register's pin, and the control registers take
# the clock through the test clock mux's own chain, so that the two clock
# paths share nothing below the port buffer and the derates open the
# whole window; the targets of the test clocking are means without
# derates. In a trial of run 23's partitions with the arms' spacing rule,
# the ECO's input target was 24.8 ps and sign-off still read -31.6 ps at
# SS in shift and capture on s_axil_bready. A session of each mode in
# slow_hold_port_modes at SS alone, on the round's database, gives each
# control input its worst hold slack there (flow/fast_hold.tcl).
proc slow_test_port_slacks {input spef} {
    set build $::env(BUILD_DIR)
    set jobs {}
    set modes $::slow_hold_port_modes
    set threads [expr {max(1, $::env(THREADS) / [llength $modes])}]
    foreach mode $modes {
        set sdc constraints/$::env(LEVEL)_$mode.sdc
        if {![file exists $sdc]} {
            error "slow hold: no constraints $sdc for the mode $mode"
        }
        file delete $build/slow_hold_$mode.txt $build/slow_hold_$mode.status
        lappend jobs "{ SESSION_CORNERS=slow FAST_HOLD_CORNER=slow SDC_FUNC=$sdc FAST_HOLD_INPUT=$input\
            FAST_HOLD_SPEF='$spef' FAST_HOLD_TARGET=0 FAST_HOLD_FROM='$::eco_control_inputs'\
            FAST_HOLD_OUT=$build/slow_hold_$mode.txt\
            openroad -no_init -no_splash -threads $threads -exit $::env(FLOW_DIR)/fast_hold.tcl\
            > $build/slow_hold_$mode.log 2>&1; echo \$? > $build/slow_hold_$mode.status; } &"
    }
    exec sh -c "[join $jobs { }] wait"
    set slacks [dict create]
    foreach mode $modes {
        set status [string trim [read_file $build/slow_hold_$mode.status]]
        if {$status ne "0" || ![file exists $build/slow_hold_$mode.txt]} {
            error "slow hold: the session of the mode $mode failed (status $status, $build/slow_hold_$mode.log)"
        }
        set count 0
        foreach line [split [string trim [read_file $build/slow_hold_$mode.txt]] \n] {
            if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
                error "slow hold: unparsed line '$line' in $build/slow_hold_$mode.txt"
            }
            lassign $line name slack
            incr count
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
                dict set slacks $name $slack
            }
        }
        if {$count == 0} {
            error "slow hold: the session of the mode $mode timed no control input"
        }
    }
    return $slacks
}

# Control inputs under the target in a test mode at SS take an extra
# minimum input delay on top of the test clocking's target, so that the
# repair in this session adds their shortfall: the extra is this
# session's slack on the port's worst path less the test mode's. A port
# whose setup slack at SS would not keep the hold setup margin after the
# shortfall is left alone and named.
proc control_input_extras {slacks target} {
    set extras [dict create]
    dict for {name slack} $slacks {
        if {$slack >= $target} {
            continue
        }
        set port [get_ports $name]
        set path [lindex [find_timing_paths -path_delay min -from $port] 0]
        if {$path eq ""} {
            continue
        }
        set extra [expr {[get_property $path slack] - $slack}]
        if {$extra <= 0} {
            continue
        }
        if {[setup_room "slow hold" $name [expr {$target - $slack}]]} {
            dict set extras $name $extra
        }
    }
    puts [format "slow hold: %d control inputs under %.1f ps in the test modes at SS take extra targets, up to %.1f ps" \
        [dict size $extras] $target [tcl::mathfunc::max 0.0 {*}[dict values $extras]]]
    return $extras
}

# Pins of a net, to tell the nets that a round changed
proc pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $names]
}

# Buffers that a level's settings keep out of electrical and setup
# repair. Hold repair keeps them, as its delay cells.
if {![info exists eco_weak_buffers]} {
    set eco_weak_buffers {}
}
proc bar_weak_buffers {} {
    if {[llength $::eco_weak_buffers]} {
        set_dont_use $::eco_weak_buffers
    }
}
proc free_weak_buffers {} {
    if {[llength $::eco_weak_buffers]} {
        unset_dont_use $::eco_weak_buffers
    }
}

# ==================================================================
# Repair rounds
# ==================================================================
# Each round reads the parasitics of the routed database, repairs what
# fails on them and routes the changes. Nets that a round makes are
# routed only in that round, so their misses show only in the next one.
# A level's settings may ask for more than one round, or hold the rounds
# back while its misses are not the last few that an ECO is for.
if {![info exists eco_repair]} {
    set eco_repair 1
}
if {![info exists eco_rounds]} {
    set eco_rounds 1
}
set spef $::env(BUILD_DIR)/route_detail.spef
# Rounds that an earlier session routed, where the rounds go on in a new
# session after a crash (the Makefile's ECO recipe). Such a session
# numbers its rounds from 1 again; eco_rounds bounds the rounds of both
# sessions together, and the rules below that depend on a round's place
# read its place over both.
set eco_rounds_before 0
if {[info exists ::env(ECO_ROUNDS_BEFORE)]} {
    set eco_rounds_before $::env(ECO_ROUNDS_BEFORE)
}

for {set round 1} {$round + $eco_rounds_before <= $eco_rounds} {incr round} {
    set overall [expr {$round + $eco_rounds_before}]
    read_parasitics $spef
    report_corners eco_before_$round $report

    # Hold, slew and capacitance as the shift mode sees them too
    set setup_slack [sta::worst_slack_cmd max]
    free_scan_enable
    set hold_slack [sta::worst_slack_cmd min]
    set slew_violations [sta::max_slew_violation_count]
    set cap_violations [sta::max_capacitance_violation_count]
    hold_scan_enable

    set summary [format "eco: round %d, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
        $round [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}] $slew_violations $cap_violations]
    puts $summary
    set channel [open $report a]
    puts $channel $summary
    close $channel

    if {!$eco_repair} {
        puts "eco: rounds held back by the level's settings, database unchanged"
        break
    }
    # Where SS is clean, a level whose FF hold is measured in sessions of
    # its own stops only if those read no miss in any mode either, on
    # the database that this round starts from. Run 16's ECO stopped
    # when its second round started clean at SS, and sign-off then read
    # hold misses at FF of -1.4 ps in func and -1.8 ps (tuple inputs)
    # and -4.1 ps (AXI4-Lite outputs) in shift and capture.
    if {$setup_slack >= 0 && $hold_slack >= 1e-12 * $eco_hold_floor && $slew_violations == 0 && $cap_violations == 0} {
        set fast_left 0
        if {[fast_hold_wanted]} {
            set round_modes $::fast_hold_modes
            if {[info exists ::fast_hold_port_modes]} {
                set ::fast_hold_modes [lsort -unique [concat $::fast_hold_modes $::fast_hold_port_modes]]
            }
            set start [expr {$round == 1 ? "route_detail" : "eco_round[expr {$round - 1}]"}]
            set fast_left [dict size [fast_hold_misses $start $spef $eco_hold_floor]]
            set ::fast_hold_modes $round_modes
        }
        if {[info exists ::slow_hold_port_modes] && [info exists eco_control_inputs]} {
            set start [expr {$round == 1 ? "route_detail" : "eco_round[expr {$round - 1}]"}]
            set slow_left 0
            dict for {name slack} [slow_test_port_slacks $start $spef] {
                if {$slack < 0.0} {
                    incr slow_left
                }
            }
            puts "eco: round $round, $slow_left control inputs under 0 ps of hold at SS in the test modes"
            incr fast_left $slow_left
        }
        # Pins within the level's slew margin go on to a round of their
        # own where the repeater rules take them: run 30's accept net
        # read under the margin at SS on the routed database and within
        # it after the first round's reroute, when no pin failed.
        set margin_left 0
        if {$eco_repeater_slew_margin > 0} {
            set margin_left [insert_repeaters $round 1]
            puts "eco: round $round, $margin_left repeaters for pins within the slew margin of $eco_repeater_slew_margin%"
        }
        if {$fast_left == 0 && $margin_left == 0} {
            puts "eco: no violation, no further round"
            break
        }
        set summary "eco: round $round, no violation at SS, $fast_left endpoints under 0 ps of hold at FF or control inputs under 0 ps at SS in the test modes, $margin_left repeaters for pins within the slew margin"
        puts $summary
        set channel [open $report a]
        puts $channel $summary
        close $channel
    }

    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }

    set pins_before {}
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [pin_names $net]
    }

    set_global_routing_layer_adjustment M2-$route_top_layer $route_layer_adjustment
    global_route -start_incremental
    set repeaters [insert_repeaters $round]
    bar_weak_buffers
    free_scan_enable
    repair_design -slew_margin $eco_slew_margin -cap_margin $repair_cap_margin
    hold_scan_enable
    # Setup repair leaves buffers in place in every round after the
    # first, counted over a new session too (ECO_ROUNDS_BEFORE). Run 17's
    # third round stopped with signal 11 in the resizer's buffer removal
    # (UnbufferMove) on the database that the second round had routed,
    # so the hold repair that its FF misses needed never ran. The
    # buffers that such a round would remove are mostly the repeaters
    # and hold buffers that the rounds before it placed and routed.
    set setup_options {}
    if {$overall > 1} {
        lappend setup_options -skip_buffer_removal
        puts "eco: round $round, setup repair without buffer removal"
    }
    repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_options
    free_weak_buffers

    # Hold, with the control ports' targets of the test modes
    if {[info exists eco_control_outputs]} {
        lassign [test_clock_offsets] early late
        puts [format "eco: round %d, control hold targets %.1f ps at the outputs and %.1f ps at the inputs for the test clocking" \
            $round $early $late]
        control_hold_targets $early $late
    }
    # Hold at FF from sessions of their own, where the level's ECO times
    # the slow corner alone. They read the round's database as repaired
    # so far, because its repeaters and setup repair moved FF hold by up
    # to 28 ps (run 14, tuple inputs in shift): nets in the SPEF keep
    # their extraction, new nets have none.
    set raised {}
    if {[fast_hold_wanted]} {
        # Later rounds may time their registers at FF in more modes
        # (fast_hold_late_modes, from round fast_hold_late_round on, by
        # default the last), since by then the misses they measure are
        # the few that the earlier rounds' reroutes left
        if {![info exists fast_hold_round_modes]} {
            set fast_hold_round_modes $::fast_hold_modes
        }
        set ::fast_hold_modes $fast_hold_round_modes
        if {![info exists ::fast_hold_late_round]} {
            set ::fast_hold_late_round $eco_rounds
        }
        if {$overall >= $::fast_hold_late_round && [info exists ::fast_hold_late_modes]} {
            set ::fast_hold_modes $::fast_hold_late_modes
        }
        puts "eco: round $round, registers timed at FF in [join $::fast_hold_modes {, }]"
        write_db $::env(BUILD_DIR)/eco_fast_hold.odb
        set fast_misses [fast_hold_misses eco_fast_hold $spef [fast_hold_target $eco_hold_margin]]
        set channel [open $report a]
        puts $channel [format "eco: round %d, %d endpoints under %.1f ps of hold at FF in sessions of their own" \
            $round [dict size $fast_misses] [fast_hold_target $eco_hold_margin]]
        close $channel
        set raised [raise_fast_hold_targets $fast_misses [fast_hold_target $eco_hold_margin] $eco_hold_margin]

        # Control outputs that miss at FF in the test modes add their FF
        # shortfall to the targets of the test clocking, which this
        # session measures at SS alone
        if {[info exists eco_control_outputs]} {
            set extras [fast_hold_port_extras $fast_misses [fast_hold_target $eco_hold_margin] \
                $eco_hold_margin $eco_control_outputs]
            control_delay_extras set_output_delay $early $extras
        }

        # Input ports of the core clock whose registers miss at FF in
        # those modes alone
        if {[info exists eco_test_clock]} {
            set input_extras [fast_hold_input_extras [fast_hold_target $eco_hold_margin] $eco_hold_margin]
            core_input_hold_targets $input_extras
        }
    }
    # Control inputs that miss in the test modes at SS
    # (slow_test_port_slacks), on the round's database as repaired so far
    if {[info exists ::slow_hold_port_modes] && [info exists eco_control_inputs] && [info exists eco_control_outputs]} {
        write_db $::env(BUILD_DIR)/eco_slow_hold.odb
        set control_extras [control_input_extras [slow_test_port_slacks eco_slow_hold $spef] $eco_hold_margin]
        control_delay_extras set_input_delay $late $control_extras
    }
    free_scan_enable
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin \
        -max_buffer_percent $repair_buffer_percent
    hold_scan_enable
    lower_fast_hold_targets $raised
    if {[info exists eco_control_outputs]} {
        control_hold_targets 0.0 0.0
    }
    if {[info exists input_extras]} {
        core_input_hold_targets $input_extras 1
        unset input_extras
    }

    # Nets that the repair made have no parasitics in the SPEF, so a
    # last pass sees them on placement estimates. The SPEF is not read
    # again, because it no longer matches the netlist and timing repair
    # then stops in the router (GRT-0703).
    # Nets whose pins are unchanged keep their extracted timing, which
    # the first pass already judged, so they are held out.
    set held {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [pin_names $net]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "eco: round $round, last electrical pass on [expr {[llength [$block getNets]] - [llength $held]}] new or changed nets"
    estimate_parasitics -placement
    bar_weak_buffers
    repair_electrical
    free_weak_buffers
    foreach net $held {
        $net setDoNotTouch 0
    }

    # Only new and resized cells move
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && ![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -global -left $place_padding -right $place_padding
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # A new cell that found no room among the locked ones is left on top
    # of a neighbour (three such at the top in run 09), so the round then
    # legalizes once more with the cells within 10 um of a new or resized
    # one free. Freeing every cell also undid the mirroring of the tree
    # stage, and the wires of unchanged nets then missed their pins.
    set_placement_padding -global -left 0 -right 0
    if {[catch {check_placement} message]} {
        puts "eco: round $round, overlaps after legalization, placed again around the new cells"
        set margin [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
        set new_boxes {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name] || [lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} {
                lappend new_boxes [$inst getBBox]
            }
        }
        foreach inst [$block getInsts] {
            if {[$inst isFixed]} {
                continue
            }
            set box [$inst getBBox]
            set near 0
            foreach new_box $new_boxes {
                if {[$box xMax] >= [$new_box xMin] - $margin && [$box xMin] <= [$new_box xMax] + $margin
                        && [$box yMax] >= [$new_box yMin] - $margin && [$box yMin] <= [$new_box yMax] + $margin} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                $inst setPlacementStatus LOCKED
            }
        }
        set_placement_padding -global -left $place_padding -right $place_padding
        detailed_placement
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
    }

    # Fill closes the padding gaps, so the check after it runs without
    set_placement_padding -global -left 0 -right 0

    # The router keeps old wires, so nets on changed cells lose theirs.
    # A changed cell can also cover the access points of a neighbour's
    # pin, whose old wire then stops the router (DRT-1231), so the nets of
    # cells within two rows of a changed one lose theirs too.
    set changed 0
    set changed_boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
            continue
        }
        incr changed
        lappend changed_boxes [$inst getBBox]
    }
    set margin [expr {round(2 * $row_height * [$block getDbUnitsPerMicron])}]

    # A pin that an earlier try of this round found without an access
    # point (DRT-1231) counts as a changed cell, so that the wires around
    # it are taken too
    if {[info exists ::env(ECO_REROUTE_PINS)]} {
        set channel [open $::env(ECO_REROUTE_PINS)]
        foreach name [split [string trim [read $channel]] \n] {
            set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "eco: no instance for the pin $name of an earlier try"
            }
            lappend changed_boxes [$inst getBBox]
            puts "eco: round $round, wires around $name taken, after DRT-1231 in an earlier try"
        }
        close $channel
    }

    # ECO_REROUTE=all takes the wires of every signal and clock net and
    # keeps their guides, for a round whose earlier tries still stopped
    # on DRT-1231
    set rerouted 0
    if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"} {
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set near 0
        foreach changed_box $changed_boxes {
            if {[$box xMax] >= [$changed_box xMin] - $margin && [$box xMin] <= [$changed_box xMax] + $margin
                    && [$box yMax] >= [$changed_box yMin] - $margin && [$box yMin] <= [$changed_box yMax] + $margin} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }

    # Nets on long pins
    # The router cuts old wires at the edges of its workers. Where one runs
    # along a long pin shape above M1 (the 1.02 um M2 strip of an SDFH
    # flop's SE) and an edge crosses the strip, the worker beyond the edge
    # holds a piece of the pin without any of its access points and stops
    # on DRT-1231 (run 22: SE of u_contexts.g_context[12].probe_fp[3], 28 um
    # from the nearest changed cell). The nets on such pins are therefore
    # rerouted in every round, in a level whose settings give the length.
    if {[info exists eco_long_pin]} {
        set dbu [$block getDbUnitsPerMicron]
        set long_limit [expr {$eco_long_pin * $dbu}]
        set long_terms {}
        set long_nets 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
                    continue
                }
                set mterm [$iterm getMTerm]
                set key "[$master getName]/[$mterm getName]"
                if {![dict exists $long_terms $key]} {
                    set long 0
                    foreach mpin [$mterm getMPins] {
                        foreach shape [$mpin getGeometry] {
                            set layer [$shape getTechLayer]
                            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2
                                    && max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) >= $long_limit} {
                                set long 1
                            }
                        }
                    }
                    dict set long_terms $key $long
                }
                if {[dict get $long_terms $key]} {
                    odb::dbWire_destroy [$net getWire]
                    incr rerouted
                    incr long_nets
                }
            }
        }
        puts "eco: round $round, $long_nets nets on pins with shapes of $eco_long_pin um or more above M1 rerouted"
    }

    set removed 0
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    puts "eco: round $round, $changed cells new, moved or resized, $removed removed, $rerouted nets rerouted, $repeaters repeaters on long nets"

    global_route -end_incremental

    detailed_route -droute_end_iter 64 -verbose 1 \
        -output_drc $::env(BUILD_DIR)/eco_drc_$round.rpt
    if {![design_is_routed]} {
        error "route: nets are left unrouted"
    }
    filler_placement $fill_masters
    check_placement -verbose
    global_connect

    # Parasitics of the routed round for the next one. Extraction
    # reorders the wires of the database it runs on, and a database
    # written after it lost 3 wires and broke 9,000 minimum-area and
    # corner-spacing rules at sign-off, so it runs on a copy in a
    # session of its own.
    if {$overall < $eco_rounds} {
        set copy $::env(BUILD_DIR)/eco_round$round.odb
        set spef $::env(BUILD_DIR)/eco_round$round.spef
        write_db $copy
        set script $::env(BUILD_DIR)/eco_extract.tcl
        set channel [open $script w]
        puts $channel "read_db $copy"
        puts $channel "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
        puts $channel "write_spef $spef"
        close $channel
        exec openroad -no_init -no_splash -exit $script > $::env(BUILD_DIR)/eco_extract_$round.log 2>@1
    }
}

write_db $::env(BUILD_DIR)/eco.odb.tmp
file rename -force $::env(BUILD_DIR)/eco.odb.tmp $::env(BUILD_DIR)/eco.odb

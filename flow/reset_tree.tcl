# ------------------------------------------------------------------
# reset_tree.tcl
# Planned buffer trees of the synchronized resets
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reset_die [list 0.0 0.0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# ==================================================================
# Placement outside the macros
# ==================================================================
# A buffer location inside a partition or the sensor moves to the
# nearest free side
set reset_obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set clearance [expr {[$inst getName] eq $sensor_instance ? $sensor_halo + 0.5 : $reset_tree_clearance}]
    lappend reset_obstacles [list \
        [expr {[$box xMin] / double($dbu) - $clearance}] \
        [expr {[$box yMin] / double($dbu) - $clearance}] \
        [expr {[$box xMax] / double($dbu) + $clearance}] \
        [expr {[$box yMax] / double($dbu) + $clearance}]]
}

proc reset_blocked {x y} {
    foreach box $::reset_obstacles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return {}
}

proc reset_snap {x y} {
    lassign $::reset_die dx0 dy0 dx1 dy1
    set x [expr {min(max($x, $dx0 + 1.0), $dx1 - 1.0)}]
    set y [expr {min(max($y, $dy0 + 1.0), $dy1 - 1.0)}]
    set box [reset_blocked $x $y]
    if {$box eq ""} {
        return [list $x $y]
    }
    lassign $box x0 y0 x1 y1
    set best [list $x $y]
    set best_distance inf
    foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
        lassign $point px py
        if {$px <= $dx0 || $px >= $dx1 || $py <= $dy0 || $py >= $dy1 || [reset_blocked $px $py] ne ""} {
            continue
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

proc reset_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc reset_pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc reset_sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ==================================================================
# Loads of the present nets
# ==================================================================
# The reset's loads are found through the buffers that placement put
# on it. An inverter reached through buffers alone drives the other
# polarity and moves beside the register. Scan inputs stay on the
# register's own net.
proc reset_collect {net polarity} {
    foreach bterm [$net getBTerms] {
        error "reset_tree: port [$bterm getName] on [$net getName]"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$inst getFirstOutput]
        if {[string match BUF* $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend ::reset_removed $inst
            reset_collect [$output getNet] $polarity
        } elseif {[string match INV* $master] && $polarity == 0 && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend ::reset_inverters $iterm
            reset_collect [$output getNet] 1
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend ::reset_scan $iterm
        } else {
            dict lappend ::reset_sinks $polarity $iterm
        }
    }
}

# ==================================================================
# Tree
# ==================================================================
# Loads split at the widest gap along the longer side of their box
# until a leaf is small and short enough, so that a far group of loads
# never shares a box with a near one. A node is {leaf sinks} or
# {node child child}, and a sink is {pin x y}.
proc reset_split {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $::reset_tree_leaf_size && $width + $height <= $::reset_tree_leaf_span} {
        return [list leaf $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set split 1
    set widest -1.0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
        if {$gap > $widest} {
            set split $index
            set widest $gap
        }
    }
    return [list node [reset_split [lrange $sorted 0 $split-1]] [reset_split [lrange $sorted $split end]]]
}

# A buffer stands at the corner of its loads' box nearest the driver,
# so that branches share their trunk and the reset reaches every load on
# a shortest path
proc reset_clamp {root points} {
    lassign $root x y
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    return [reset_snap $x $y]
}

proc reset_add_buffer {load_pins location} {
    set net_args {}
    if {[llength $load_pins] > 1} {
        set net_args [list -net [get_nets $::reset_net]]
    }
    insert_buffer -buffer_cell $::reset_tree_buffer {*}$net_args \
        -load_pins $load_pins -location $location \
        -buffer_name rsttree -net_name rstnet
    set inst [[[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] getFirstOutput]
    lappend ::reset_buffers [$inst getInst]
    return [get_pins "[[$inst getInst] getName]/A"]
}

# A branch carries the pins at its lower end and the length of wire
# that they still hang on unbuffered. Going up to its parent it takes a
# repeater wherever that wire reaches one segment, on the path round
# the corner that stays off the macros. A repeater that would stand on
# a macro is left out, so the wire across it runs unbuffered.
proc reset_branch {pins wire from to} {
    set length [reset_distance $from $to]
    if {$wire + $length <= $::reset_tree_segment} {
        return [list $pins [expr {$wire + $length}]]
    }
    lassign $from x0 y0
    lassign $to x1 y1
    set corner [list $x0 $y1]
    if {[reset_blocked {*}$corner] ne "" && [reset_blocked $x1 $y0] eq ""} {
        set corner [list $x1 $y0]
    }
    set first [reset_distance $from $corner]
    set last ""
    for {set distance [expr {$::reset_tree_segment - $wire}]} {$distance < $length} \
            {set distance [expr {$distance + $::reset_tree_segment}]} {
        if {$distance <= $first} {
            set a $from
            set b $corner
            set fraction [expr {$first > 0 ? $distance / $first : 0.0}]
        } else {
            set a $corner
            set b $to
            set fraction [expr {($distance - $first) / ($length - $first)}]
        }
        set x [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $fraction}]
        set y [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $fraction}]
        if {[reset_blocked $x $y] ne ""} {
            continue
        }
        set pins [list [reset_add_buffer $pins [reset_snap $x $y]]]
        set last $distance
    }
    if {$last eq ""} {
        return [list $pins [expr {$wire + $length}]]
    }
    return [list $pins [expr {$length - $last}]]
}

# Built from the leaves up. Returns the node's location, the pins there
# that its parent drives and their unbuffered wire. A node whose
# branches together pass one segment of wire takes a buffer.
proc reset_build {node root} {
    if {[lindex $node 0] eq "leaf"} {
        set sinks [lindex $node 1]
        set location [reset_clamp $root [lmap sink $sinks {lrange $sink 1 2}]]
        set pin [reset_add_buffer [lmap sink $sinks {lindex $sink 0}] $location]
        return [list $location [list $pin] 0.0]
    }
    set children [lmap child [lrange $node 1 end] {reset_build $child $root}]
    set location [reset_clamp $root [lmap child $children {lindex $child 0}]]
    set pins {}
    set wire 0.0
    foreach child $children {
        lassign $child from branch_pins branch_wire
        lassign [reset_branch $branch_pins $branch_wire $from $location] branch_pins branch_wire
        lappend pins {*}$branch_pins
        set wire [expr {$wire + $branch_wire}]
    }
    if {$wire > $::reset_tree_segment} {
        return [list $location [list [reset_add_buffer $pins $location]] 0.0]
    }
    return [list $location $pins $wire]
}

# ==================================================================
# Trees of each register
# ==================================================================
set die_middle_y [expr {[lindex $reset_die 3] / 2.0}]
foreach register $reset_tree_registers {
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        error "reset_tree: no register $register"
    }
    set output [$inst getFirstOutput]
    set root_net [$output getNet]
    set root [reset_pin_location $output]

    set reset_removed {}
    set reset_inverters {}
    set reset_scan {}
    set reset_sinks {}
    reset_collect $root_net 0
    foreach polarity {0 1} {
        if {![dict exists $reset_sinks $polarity]} {
            dict set reset_sinks $polarity {}
        }
    }
    if {[llength $reset_inverters] > 1} {
        error "reset_tree: $register drives [llength $reset_inverters] inverters"
    }

    # A register named for it moves to the point whose farthest load is
    # nearest, the middle of the loads' box turned by 45 degrees
    if {$register in $reset_tree_centred} {
        set sums {}
        set differences {}
        foreach iterm [concat [dict get $reset_sinks 0] [dict get $reset_sinks 1]] {
            lassign [reset_pin_location $iterm] x y
            lappend sums [expr {$x + $y}]
            lappend differences [expr {$x - $y}]
        }
        set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
        set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2.0}]
        lassign [reset_snap [expr {($sum + $difference) / 2.0}] [expr {($sum - $difference) / 2.0}]] x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set root [reset_pin_location $output]
        puts [format "reset_tree: %s moved to (%.1f, %.1f) um" $register $x $y]
    }

    # Every load and the inverter go onto the register's net, and the
    # old buffers go
    foreach iterm [concat $reset_scan $reset_inverters [dict get $reset_sinks 0]] {
        if {[$iterm getNet] ne $root_net} {
            $iterm disconnect
            $iterm connect $root_net
        }
    }
    set inverted_net ""
    if {[llength $reset_inverters]} {
        set inverter [[lindex $reset_inverters 0] getInst]
        set inverted_net [[$inverter getFirstOutput] getNet]
        foreach iterm [dict get $reset_sinks 1] {
            if {[$iterm getNet] ne $inverted_net} {
                $iterm disconnect
                $iterm connect $inverted_net
            }
        }
        set location [$inst getLocation]
        $inverter setLocation [expr {[lindex $location 0] + [[$inst getMaster] getWidth]}] [lindex $location 1]
        $inverter setPlacementStatus PLACED
    }
    foreach buffer $reset_removed {
        set nets [lmap iterm [$buffer getITerms] {$iterm getNet}]
        odb::dbInst_destroy $buffer
        foreach net $nets {
            if {$net ne "NULL" && $net ne $root_net && $net ne $inverted_net && [llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }

    # North and south halves hang on the driver apart, so that no
    # branch crosses the partitions twice
    set reset_buffers {}
    set longest 0.0
    foreach polarity {0 1} net [list $root_net $inverted_net] {
        if {![llength [dict get $reset_sinks $polarity]]} {
            continue
        }
        set reset_net [$net getName]
        set driver [reset_pin_location [$net getFirstOutput]]
        set halves {}
        foreach iterm [dict get $reset_sinks $polarity] {
            set location [reset_pin_location $iterm]
            set longest [expr {max($longest, [reset_distance $root $location])}]
            dict lappend halves [expr {[lindex $location 1] > $die_middle_y}] \
                [list [reset_sta_pin $iterm] {*}$location]
        }
        set pins {}
        dict for {half sinks} $halves {
            lassign [reset_build [reset_split $sinks] $driver] location branch_pins branch_wire
            lappend pins {*}[lindex [reset_branch $branch_pins $branch_wire $location $driver] 0]
        }

        # One buffer beside the driver takes both halves, which keeps
        # the register's output and the inverter lightly loaded
        reset_add_buffer $pins $driver
    }
    puts [format "reset_tree: %s %d loads, %d inverted, %d buffers removed, %d placed, farthest load %.0f um" \
        $register [llength [dict get $reset_sinks 0]] [llength [dict get $reset_sinks 1]] \
        [llength $reset_removed] [llength $reset_buffers] $longest]
}

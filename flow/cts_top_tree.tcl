# ------------------------------------------------------------------
# cts_top_tree.tcl
# Balanced buffer tree of the top level's clock
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list 0.0 0.0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# ==================================================================
# Placement outside the macros
# ==================================================================
# Tree buffers stand in the channels. A location inside a partition or
# the sensor moves to the nearest of its four sides.
set obstacles {}
set partition_top 0.0
set partition_bottom inf
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set clearance [expr {[$inst getName] eq $sensor_instance ? $sensor_halo + 0.5 : $cts_tree_clearance}]
    set obstacle [list \
        [expr {[$box xMin] / double($dbu) - $clearance}] \
        [expr {[$box yMin] / double($dbu) - $clearance}] \
        [expr {[$box xMax] / double($dbu) + $clearance}] \
        [expr {[$box yMax] / double($dbu) + $clearance}]]
    lappend obstacles $obstacle
    if {[$inst getName] eq $sensor_instance} {
        set sensor_box $obstacle
    } else {
        set partition_top [expr {max($partition_top, [$box yMax] / double($dbu))}]
        set partition_bottom [expr {min($partition_bottom, [$box yMin] / double($dbu))}]
    }
}

proc blocked {x y} {
    foreach box $::obstacles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return {}
}

proc snap {x y} {
    lassign $::die_box dx0 dy0 dx1 dy1
    set x [expr {min(max($x, $dx0 + 1.0), $dx1 - 1.0)}]
    set y [expr {min(max($y, $dy0 + 1.0), $dy1 - 1.0)}]
    set box [blocked $x $y]
    if {$box eq ""} {
        return [list $x $y]
    }
    lassign $box x0 y0 x1 y1
    set best {}
    set best_distance inf
    foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
        lassign $point px py
        if {$px <= $dx0 || $px >= $dx1 || $py <= $dy0 || $py >= $dy1 || [blocked $px $py] ne ""} {
            continue
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        return [list $x $y]
    }
    return $best
}

# ==================================================================
# Register sinks
# ==================================================================
set clock_net [$block findNet clk]
set sinks {}
set hung_pins {}
foreach pin [get_pins -of_objects [get_nets clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} {
        continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![string match *DF* [$master getName]]} {
        lappend hung_pins $iterm
        continue
    }
    set box [$iterm getBBox]
    lappend sinks [list $pin \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ==================================================================
# Bisection
# ==================================================================
# Sinks split at the median of the longer side of their box until a
# leaf is small and short enough. A node is {leaf sinks} or
# {node child child}.
proc bisect {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $::cts_tree_leaf_size && $width + $height <= $::cts_tree_leaf_span} {
        return [list leaf $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [list node [bisect [lrange $sorted 0 $half-1]] [bisect [lrange $sorted $half end]]]
}

proc depth {node} {
    if {[lindex $node 0] eq "leaf"} {
        return 0
    }
    return [expr {1 + max([depth [lindex $node 1]], [depth [lindex $node 2]])}]
}

# ==================================================================
# Spine taps
# ==================================================================
# Taps stand in the north and south channels at equal pitch about the
# middle of the die. Registers in the channels take the nearest tap of
# their own channel, those of the west and east channels the end tap of
# the nearer one. The logic south of the dispatch takes the south taps
# below it.
set north_y [expr {($partition_top + [lindex $die_box 3]) / 2.0}]
set south_y [expr {$partition_bottom / 2.0}]
set middle_x [expr {[lindex $die_box 2] / 2.0}]
set middle_y [expr {[lindex $die_box 3] / 2.0}]
set tap_count [expr {1 << $cts_tree_spine_levels}]
set pitch [expr {[lindex $die_box 2] / $tap_count}]

proc tap_of {x y} {
    global tap_count pitch middle_y partition_top south_y
    set column [expr {min($tap_count - 1, max(0, int(floor($x / $pitch))))}]
    if {$y > $partition_top} {
        return [list north $column]
    }
    if {$y < 2 * $south_y} {
        return [list south $column]
    }
    return [list [expr {$y > $middle_y ? "north" : "south"}] $column]
}

set tap_sinks {}
foreach sink $sinks {
    dict lappend tap_sinks [tap_of [lindex $sink 1] [lindex $sink 2]] $sink
}

# ==================================================================
# Local trees
# ==================================================================
# Below every tap its registers are bisected into leaves. All local
# trees are padded to the height of the deepest, so that every register
# sits the same number of buffers below its tap.
set local_depth 0
set local_trees {}
dict for {tap members} $tap_sinks {
    set node [bisect $members]
    dict set local_trees $tap $node
    set local_depth [expr {max($local_depth, [depth $node])}]
}

# A leaf stands at the middle of its sinks and a node midway between
# its children, so that both branches of a node are equally long
proc pad {placed from to} {
    for {set level $from} {$level < $to} {incr level} {
        set placed [list node [lindex $placed 1] $placed]
    }
    return $placed
}

proc place_tree {node} {
    if {[lindex $node 0] eq "leaf"} {
        set sinks [lindex $node 1]
        set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
        return [list leaf [snap $x $y] $sinks]
    }
    set height [depth $node]
    set children {}
    foreach child [lrange $node 1 end] {
        lappend children [pad [place_tree $child] [depth $child] [expr {$height - 1}]]
    }
    lassign [lindex $children 0 1] x0 y0
    lassign [lindex $children 1 1] x1 y1
    return [list node [snap [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] {*}$children]
}

# The longest edge at each height sets the repeaters of every edge there
proc edge_lengths {node height} {
    if {[lindex $node 0] eq "leaf"} {
        return
    }
    lassign [lindex $node 1] x y
    foreach child [lrange $node 2 end] {
        lassign [lindex $child 1] cx cy
        set length [expr {abs($cx - $x) + abs($cy - $y)}]
        dict set ::longest_edge $height [expr {max([dict get $::longest_edge $height], $length)}]
        edge_lengths $child [expr {$height - 1}]
    }
}

set longest_edge {}
for {set height 1} {$height <= $local_depth} {incr height} {
    dict set longest_edge $height 0.0
}
dict for {tap node} $local_trees {
    set placed [pad [place_tree $node] [depth $node] $local_depth]
    dict set local_trees $tap $placed
    edge_lengths $placed $local_depth
}
set local_repeaters {}
dict for {height length} $longest_edge {
    dict set local_repeaters $height [expr {max(0, int(ceil($length / $cts_tree_segment)) - 1)}]
    puts [format "cts: local height %d longest edge %.1f um, %d repeaters" \
        $height $length [dict get $local_repeaters $height]]
}

# ==================================================================
# Buffers
# ==================================================================
# The tree is built from the leaves up. Each new buffer takes its loads
# off the tree's root net, which then drives it.
set tree_buffers {}
set tree_net clk
set tree_name clktree
set tree_list tree_buffers

proc add_buffer {load_pins x y} {
    insert_buffer -buffer_cell $::cts_buffer -net [get_nets $::tree_net] \
        -load_pins $load_pins -location [list $x $y] \
        -buffer_name $::tree_name -net_name clknet_[string map {clkbuf_ {} clk {}} $::tree_name]
    set net [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet]
    set inst [[$net getFirstOutput] getInst]
    lappend ::$::tree_list $inst
    return [get_pins "[$inst getName]/A"]
}

proc path_length {points} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    return $length
}

proc point_along {points distance} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        if {$distance <= $length} {
            set fraction [expr {$length > 0 ? $distance / $length : 0.0}]
            return [snap [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $fraction}] \
                [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $fraction}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [snap {*}[lindex $points end]]
}

# Repeaters along a path from a child up to its parent, evenly spaced
proc add_repeaters {pin points count} {
    set length [path_length $points]
    for {set index 1} {$index <= $count} {incr index} {
        set pin [add_buffer [list $pin] {*}[point_along $points [expr {$length * $index / double($count + 1)}]]]
    }
    return $pin
}

proc build {node height repeaters} {
    lassign [lindex $node 1] x y
    if {[lindex $node 0] eq "leaf"} {
        return [add_buffer [lmap sink [lindex $node 2] {lindex $sink 0}] $x $y]
    }
    set inputs {}
    foreach child [lrange $node 2 end] {
        set pin [build $child [expr {$height - 1}] $repeaters]
        lassign [lindex $child 1] cx cy
        lappend inputs [add_repeaters $pin [list [list $cx $cy] [list $x $y]] \
            [dict get $repeaters $height]]
    }
    return [add_buffer $inputs $x $y]
}

# ==================================================================
# Spine
# ==================================================================
# A binary spine in each long channel joins its taps in pairs, with
# every node midway between its children. The south spine's root stands
# north of the sensor, and both of its branches step round it alike.
set sensor_jog [expr {([lindex $sensor_box 2] - [lindex $sensor_box 0]) / 2.0 + 1.0}]
set south_root_y [expr {[lindex $sensor_box 3] + 1.0}]

proc spine_path {child_x child_y parent_x parent_y} {
    if {$child_y == $parent_y} {
        return [list [list $child_x $child_y] [list $parent_x $parent_y]]
    }
    set jog_x [expr {$child_x < $parent_x ? $parent_x - $::sensor_jog : $parent_x + $::sensor_jog}]
    return [list [list $child_x $child_y] [list $jog_x $child_y] [list $jog_x $parent_y] [list $parent_x $parent_y]]
}

set spine_levels $cts_tree_spine_levels
set longest 0.0
dict for {tap placed} $local_trees {
    lassign $tap side column
    lassign [lindex $placed 1] root_x root_y
    set side_y [expr {$side eq "north" ? $north_y : $south_y}]
    set longest [expr {max($longest, abs($root_x - ($column + 0.5) * $pitch) + abs($root_y - $side_y))}]
}
set tap_repeaters [expr {max(0, int(ceil($longest / $cts_tree_segment)) - 1)}]
puts [format "cts: taps longest edge %.1f um, %d repeaters" $longest $tap_repeaters]

foreach side {north south} side_y [list $north_y $south_y] {
    set items {}
    for {set column 0} {$column < $tap_count} {incr column} {
        set x [expr {($column + 0.5) * $pitch}]
        if {[dict exists $local_trees [list $side $column]]} {
            set placed [dict get $local_trees [list $side $column]]
            set pin [build $placed $local_depth $local_repeaters]
            lassign [lindex $placed 1] root_x root_y
            set pin [add_repeaters $pin [list [list $root_x $root_y] [list $x $side_y]] $tap_repeaters]
            lappend items [list $x $side_y [add_buffer [list $pin] {*}[snap $x $side_y]]]
        } else {
            lappend items [list $x $side_y {}]
        }
    }
    dict set spines $side $items
}

# Equal repeaters on every edge of a level
for {set level 1} {$level <= $spine_levels} {incr level} {
    set longest 0.0
    foreach side {north south} side_y [list $north_y $south_y] {
        set items [dict get $spines $side]
        set x0 [lindex $items 0 0]
        set x1 [lindex $items 1 0]
        set parent_x [expr {($x0 + $x1) / 2.0}]
        set parent_y [expr {$level == $spine_levels && $side eq "south" ? $south_root_y : $side_y}]
        if {$level == $spine_levels && $side eq "south"} {
            set parent_x $middle_x
        }
        set longest [expr {max($longest, [path_length [spine_path $x0 $side_y $parent_x $parent_y]])}]
    }
    set count [expr {max(0, int(ceil($longest / $cts_tree_segment)) - 1)}]
    puts [format "cts: spine level %d longest edge %.1f um, %d repeaters" $level $longest $count]
    foreach side {north south} side_y [list $north_y $south_y] {
        set parents {}
        foreach {left right} [dict get $spines $side] {
            set parent_x [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}]
            set parent_y $side_y
            if {$level == $spine_levels} {
                set parent_x $middle_x
                if {$side eq "south"} {
                    set parent_y $south_root_y
                }
            }
            set inputs {}
            foreach child [list $left $right] {
                lassign $child child_x child_y pin
                if {$pin ne ""} {
                    lappend inputs [add_repeaters $pin [spine_path $child_x $child_y $parent_x $parent_y] $count]
                }
            }
            set pin {}
            if {[llength $inputs]} {
                set pin [add_buffer $inputs {*}[snap $parent_x $parent_y]]
            }
            lappend parents [list $parent_x $parent_y $pin]
        }
        dict set spines $side $parents
    }
}

# ==================================================================
# Arms to the port
# ==================================================================
# Both spine roots hang on one buffer beside the port, through arms of
# equal buffer count along the west and the long channels
set port_box [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set split_x $cts_tree_trunk_offset
set arms [dict create \
    north [list [list $middle_x $north_y] [list $split_x $north_y] [list $split_x $port_y]] \
    south [list [list $middle_x $south_root_y] [list [expr {$middle_x - $sensor_jog}] $south_root_y] \
        [list [expr {$middle_x - $sensor_jog}] $south_y] [list $split_x $south_y] [list $split_x $port_y]]]
set longest [tcl::mathfunc::max [path_length [dict get $arms north]] [path_length [dict get $arms south]]]
set count [expr {max(0, int(ceil($longest / $cts_tree_segment)) - 1)}]
set arm_first [llength $tree_buffers]
set inputs {}
foreach side {north south} {
    lappend inputs [add_repeaters [lindex [dict get $spines $side] 0 2] [dict get $arms $side] $count]
}
add_buffer $inputs {*}[snap $split_x $port_y]
set port_buffer [lindex $tree_buffers end]

# The arms' nets, the port buffer's among them, run up to 200 um beside
# the channels' signal bundles. Their coupling set the north arm's delay
# at FF 11 ps apart between two routings of one placement (run 23), and
# so the skew between the north and south halves. A spacing rule keeps
# a free track on each side of them, so that their extraction no longer
# rests on the neighbours that the router puts there.
if {[info exists cts_arm_spacing]} {
    create_ndr -name arm_spacing -spacing $cts_arm_spacing
    set arm_nets {}
    foreach inst [lrange $tree_buffers $arm_first end] {
        set net [[$inst findITerm Y] getNet]
        assign_ndr -ndr arm_spacing -net [$net getName]
        lappend arm_nets [$net getName]
    }
    puts "cts: spacing rule on [llength $arm_nets] arm nets: $arm_nets"
}
puts [format "cts: arms %.0f and %.0f um with %d repeaters, %d tree buffers" \
    [path_length [dict get $arms north]] [path_length [dict get $arms south]] $count [llength $tree_buffers]]

# ==================================================================
# Control clock tree
# ==================================================================
# The test clock mux and its select inverter stand beside the divider's
# output buffer, so that the divided clock and the select stay short.
# Below the mux the control registers are bisected into leaves like the
# registers below a tap.
set divider_box [[$block findInst $cts_divider_buffer] getBBox]
set mux_x [expr {[$divider_box xMin] / double($dbu)}]
set mux_y [expr {[$divider_box yMin] / double($dbu)}]
foreach {name offset} [list $cts_control_mux -1 $cts_control_select -2] {
    set inst [$block findInst $name]
    $inst setLocation [expr {int([$divider_box xMin])}] \
        [expr {int([$divider_box yMin] + $offset * $row_height * $dbu)}]
    $inst setPlacementStatus PLACED
}

set control_sinks {}
foreach iterm [[$block findNet $cts_control_net] getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        continue
    }
    set box [$iterm getBBox]
    lappend control_sinks [list [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The west channel and the rest are bisected apart, because a leaf
# that spans the corner into the south channel has long wires and comes
# late. Both trees are padded to one depth and hang on the mux.
set control_groups {}
foreach sink $control_sinks {
    dict lappend control_groups [expr {[lindex $sink 1] < $channel_west ? "west" : "rest"}] $sink
}
set control_depth 0
set control_trees {}
dict for {group members} $control_groups {
    set node [bisect $members]
    dict set control_trees $group $node
    set control_depth [expr {max($control_depth, [depth $node])}]
}
set longest_edge {}
for {set height 1} {$height <= $control_depth} {incr height} {
    dict set longest_edge $height 0.0
}
dict for {group node} $control_trees {
    set placed [pad [place_tree $node] [depth $node] $control_depth]
    dict set control_trees $group $placed
    edge_lengths $placed $control_depth
}
set control_repeaters {}
dict for {height length} $longest_edge {
    dict set control_repeaters $height [expr {max(0, int(ceil($length / $cts_tree_segment)) - 1)}]
}

set control_buffers {}
set tree_net $cts_control_net
set tree_name clkbuf_control
set tree_list control_buffers
dict for {group placed} $control_trees {
    set pin [build $placed $control_depth $control_repeaters]
    lassign [lindex $placed 1] root_x root_y
    set length [expr {abs($root_x - $mux_x) + abs($root_y - $mux_y)}]
    add_repeaters $pin [list [list $root_x $root_y] [list $mux_x $mux_y]] \
        [expr {max(0, int(ceil($length / $cts_tree_segment)) - 1)}]
}
set tree_net clk
set tree_name clktree
set tree_list tree_buffers
puts [format "cts: control tree of %d registers, %d levels, %d buffers" \
    [llength $control_sinks] $control_depth [llength $control_buffers]]

# ==================================================================
# Leaf balance
# ==================================================================
# Leaves next to their tap have short wires and come early, and those
# at the end of long ones late. Each leaf gains buffers right in front
# of it, or loses pads above it, one buffer delay at a time, until its
# registers' mean lies within half of one of the target. The clk
# tree's target is the mean of its registers, since the partitions hang
# to that. The control tree's is its latest leaf, because the divider
# alone sets its mean and its late leaves have few pads above them.
proc leaf_registers {inst} {
    set pins {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

proc leaf_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# A pad is a tree buffer that stands beside the leaf and drives it alone
proc pad_above {inst list_name} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
        return {}
    }
    set pad [$driver getInst]
    if {[lsearch -exact [set ::$list_name] $pad] < 0} {
        return {}
    }
    set a [$inst getLocation]
    set b [$pad getLocation]
    if {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) > 2 * $::dbu} {
        return {}
    }
    return $pad
}

proc leaves_below {inst list_name} {
    set found {}
    set pending [list $inst]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [leaf_registers $current]]} {
            lappend found $current
        }
        foreach iterm [[[$current getFirstOutput] getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [lsearch -exact [set ::$list_name] [$iterm getInst]] >= 0} {
                lappend pending [$iterm getInst]
            }
        }
    }
    return $found
}

proc remove_pad {inst pad list_name} {
    set input [[$inst findITerm A] getNet]
    set upper [[$pad findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$pad findITerm A] disconnect
    [$inst findITerm A] connect $upper
    set index [lsearch -exact [set ::$list_name] $pad]
    set ::$list_name [lreplace [set ::$list_name] $index $index]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $input
}

proc balance_leaves {list_name label mode} {
    global tree_net tree_name tree_list
    estimate_parasitics -placement
    set leaves {}
    set total 0.0
    set count 0
    set step {}
    foreach inst [set ::$list_name] {
        set pins [leaf_registers $inst]
        if {[llength $pins] == 0} {
            continue
        }
        set mean [leaf_mean $pins]
        lappend leaves [list $inst $pins $mean]
        set total [expr {$total + $mean * [llength $pins]}]
        incr count [llength $pins]
        set pad [pad_above $inst $list_name]
        if {$pad ne "" && [llength $step] < 20} {
            lappend step [expr {[get_property [get_pins "[$inst getName]/A"] arrival_max_rise] \
                - [get_property [get_pins "[$pad getName]/A"] arrival_max_rise]}]
        }
    }
    set target [expr {$total / $count}]
    if {$mode eq "latest"} {
        set target [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 2}]]
    }
    set step [expr {[llength $step] ? [tcl::mathop::+ {*}$step] / [llength $step] : 25.0}]

    set tree_list $list_name
    set tree_name [expr {$list_name eq "tree_buffers" ? "clktree" : "clkbuf_control"}]
    set added 0
    set removed 0
    set late {}
    foreach leaf $leaves {
        lassign $leaf inst pins mean
        set shift [expr {int(round(($target - $mean) / $step))}]
        set box [$inst getBBox]
        set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
        for {} {$shift > 0} {incr shift -1} {
            set tree_net [[[$inst findITerm A] getNet] getName]
            add_buffer [list [get_pins "[$inst getName]/A"]] {*}$location
            incr added
        }
        if {$shift < 0} {
            dict set late $inst $shift
        }
    }

    # A late leaf loses the nearest pad above it under which every leaf
    # is late as well
    set changed 1
    while {$changed} {
        set changed 0
        dict for {inst shift} $late {
            if {$shift >= 0} {
                continue
            }
            set node $inst
            while {!$changed} {
                set below [leaves_below $node $list_name]
                if {[llength [lmap leaf $below {expr {[dict exists $late $leaf] && [dict get $late $leaf] < 0 ? [continue] : $leaf}}]]} {
                    break
                }
                set pad [pad_above $node $list_name]
                if {$pad ne ""} {
                    remove_pad $node $pad $list_name
                    incr removed
                    foreach leaf $below {
                        dict incr late $leaf
                    }
                    set changed 1
                    break
                }
                set driver [[[$node findITerm A] getNet] getFirstOutput]
                if {$driver eq "NULL" || [lsearch -exact [set ::$list_name] [$driver getInst]] < 0} {
                    break
                }
                set node [$driver getInst]
            }
            if {$changed} {
                break
            }
        }
    }
    set tree_net clk
    set tree_name clktree
    set tree_list tree_buffers

    estimate_parasitics -placement
    set low inf
    set high -inf
    foreach leaf $leaves {
        set offset [expr {[leaf_mean [lindex $leaf 1]] - $target}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
    }
    puts [format "cts: %s leaves %d, step %.1f ps, %d buffers added and %d removed, %+.1f to %+.1f ps from %.1f ps" \
        $label [llength $leaves] $step $added $removed $low $high $target]
}


# ==================================================================
# Partition and control clock pins
# ==================================================================
# Each pin goes on the tree buffer whose clock, after the pin's own
# delay down to its registers, comes nearest the registers' mean. A
# partition's delay is the midpoint of its view's clock tree path arcs
# at the slow corner. The control domain's is measured from the mux.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

proc slow_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_register_arrival {clock} {
    set total 0.0
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Insertion delay of each partition at SS. A routed partition hands
# off its netlist and parasitics, and its registers' mean clock arrival
# is timed from them in an sta session of its own, with the clock port
# ideal as in its timing view. The view's clock tree path arcs read 45
# ps below that mean on the lane, so their midpoint serves only where
# no netlist has been handed off yet.
set insertion_libs [corner_libs SS]
foreach lib $macro_libs {
    if {$lib ni $flow_macro_libs} {
        lappend insertion_libs $lib
    }
}

foreach lib $flow_macro_libs {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell_name
    set netlist [file join [file dirname $lib] $cell_name.v]
    set spef [string map {.lib .spef} $lib]
    if {[file exists $netlist] && [file exists $spef]} {
        set output [exec -ignorestderr env INSERTION_LIBS=$insertion_libs INSERTION_NETLIST=$netlist \
            INSERTION_CELL=$cell_name INSERTION_SPEF=$spef \
            sta -no_init -no_splash -threads $::env(THREADS) -exit $::env(FLOW_DIR)/partition_insertion.tcl]
        if {![regexp {insertion: ([0-9.]+) ([0-9]+)} $output -> value registers] || $registers == 0} {
            error "cts: no insertion delay of $cell_name from its netlist"
        }
        set cts_partition_delay($cell_name) $value
        puts [format "cts: %s insertion %.1f ps, mean of %d registers" $cell_name $value $registers]
        continue
    }
    set arcs {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
        if {![regexp $pattern $text -> value]} {
            error "cts: no $type arc in $lib"
        }
        lappend arcs $value
    }
    set cts_partition_delay($cell_name) [expr {([lindex $arcs 0] + [lindex $arcs 1]) / 2.0}]
    puts [format "cts: %s insertion %.1f ps, midpoint of its view's arcs" $cell_name $cts_partition_delay($cell_name)]
}

# Each pin takes the latest tree buffer within reach whose clock comes
# before the pin's target, and a chain of buffers beside the pin makes
# up the rest, one buffer delay at a time. A pin wired straight to a
# deep buffer far away loaded the spine and delayed the pins hung
# before it. Chains of an earlier call are taken out first.
set hang_buffers {}
set divider_chain {}

proc hang_pins {} {
    global hung_pins tree_buffers divider_chain hang_buffers cts_partition_delay \
        cts_buffer cts_hang_reach dbu
    foreach iterm $hung_pins {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    set nets [lmap inst $hang_buffers {[$inst getFirstOutput] getNet}]
    foreach inst $hang_buffers {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
    set hang_buffers {}

    estimate_parasitics -placement
    set register_mean [mean_register_arrival clk]
    set control_delay [expr {[mean_register_arrival ctl_clk] - [slow_arrival u_clock_mux.u_mux/A1]}]
    set sources {}
    foreach inst [concat $tree_buffers $divider_chain] {
        set box [$inst getBBox]
        lappend sources [list $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [slow_arrival "[$inst getName]/Y"]]
    }

    foreach iterm $hung_pins {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set delay $cts_partition_delay([[$inst getMaster] getName])
        } else {
            set delay $control_delay
        }
        set target [expr {$register_mean - $delay}]
        set box [$iterm getBBox]
        set location [snap [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        lassign $location x y

        # Latest source before the target, the reach doubled until one is found
        set reach $cts_hang_reach
        set source {}
        while {$source eq ""} {
            if {$reach > [lindex $::die_box 2] + [lindex $::die_box 3]} {
                error "cts: no tree buffer clocks before $target ps for [$inst getName]"
            }
            set latest -inf
            foreach row $sources {
                lassign $row buffer bx by arrival
                if {abs($bx - $x) + abs($by - $y) <= $reach && $arrival < $target && $arrival > $latest} {
                    set source $buffer
                    set latest $arrival
                }
            }
            set reach [expr {2 * $reach}]
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        $iterm connect [[$source getFirstOutput] getNet]
        estimate_parasitics -placement

        # Chain beside the pin
        set step 0.0
        set count 0
        while {1} {
            set arrival [slow_arrival $name]
            if {$arrival >= $target - $step / 2.0} {
                break
            }
            insert_buffer -buffer_cell $cts_buffer -net [get_nets -of_objects [get_pins $name]] \
                -load_pins [get_pins $name] -location $location \
                -buffer_name clkhang -net_name clknet_hang
            lappend hang_buffers [[[$iterm getNet] getFirstOutput] getInst]
            estimate_parasitics -placement
            set step [expr {[slow_arrival $name] - $arrival}]
            incr count
        }
        puts [format "cts: %s on %s with %d buffers, %.1f ps from the register mean" $name \
            [$source getName] $count [expr {[slow_arrival $name] + $delay - [mean_register_arrival clk]}]]
    }
}

# The leaves are balanced with the hung pins off the tree, and the pins
# then placed against the balanced mean
foreach iterm $hung_pins {
    $iterm disconnect
}
balance_leaves tree_buffers clk mean
balance_leaves control_buffers control latest
hang_pins

# ------------------------------------------------------------------
# clock_trim.tcl
# Threshold-voltage trim of the routed clock tree
# ------------------------------------------------------------------

set stage_input route_detail
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
set report $::env(BUILD_DIR)/clock_trim.rpt
file delete $report
set block [ord::get_db_block]

# The tree is balanced on placement estimates. On the routed top the
# spine's stages in the north channel carry 10 to 22 fF of coupling
# each, which the estimates do not see, and the partitions' clock pins
# came 31 to 36 ps apart (runs 22 and 25). Every register on a port path
# must stand within 5% of the period of their mean, and a lane keeps 36
# ps of that for its own port registers. The trim therefore measures
# the routed arrivals at both corners and swaps the flavour of tree
# buffers (R slower, SL faster than the L of the tree), which leaves
# every wire and pin where it was.
if {[lsort $flow_session_corners] ne {fast slow}} {
    error "clock trim: the session times $flow_session_corners, not both corners"
}
foreach corner $flow_session_corners {
    read_spef -corner $corner $::env(BUILD_DIR)/route_detail.spef
}
set_propagated_clock [all_clocks]

# ==================================================================
# Arrivals by corner
# ==================================================================
proc corner_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} {
            dict set found $corner [expr {1e12 * [$path arrival]}]
        }
    }
    $paths finish
    if {[dict size $found] != 2} {
        error "clock trim: [get_full_name $pin] has no clk arrival at both corners"
    }
    return $found
}

# ==================================================================
# Port registers of the partitions
# ==================================================================
# A partition's port registers and their clock insertion from its clock
# port are timed in an sta session a corner, from its handed-off netlist
# and parasitics

set partition_insertion [dict create]
foreach lib $flow_macro_libs {
    set channel [open $lib]
    regexp {cell\s*\(\s*"?(\w+)"?\s*\)} [read $channel] -> cell_name
    close $channel
    foreach {corner kit_corner} {slow SS fast FF} {
        set libs [corner_libs $kit_corner]
        foreach macro_lib $macro_libs {
            if {$macro_lib ni $flow_macro_libs} {
                lappend libs $macro_lib
            }
        }
        set spef [string map [list _ss.lib _[string tolower $kit_corner].spef] $lib]
        set netlist [file join [file dirname $lib] $cell_name.v]
        set output [exec -ignorestderr env INSERTION_LIBS=$libs INSERTION_NETLIST=$netlist \
            INSERTION_CELL=$cell_name INSERTION_SPEF=$spef INSERTION_PORT_REGISTERS=1 \
            sta -no_init -no_splash -threads $::env(THREADS) -exit $::env(FLOW_DIR)/partition_insertion.tcl]
        set times [lmap {all value} [regexp -all -inline -line {^insertion: \S+ ([-0-9.e]+)$} $output] {
            set value}]
        if {[llength $times] == 0} {
            error "clock trim: no port register of $cell_name at $kit_corner"
        }
        dict set partition_insertion $cell_name $corner $times
        puts [format "clock trim: %s %s %d port registers, insertion %.1f to %.1f ps" $cell_name $kit_corner \
            [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}

# ==================================================================
# Port registers of the top
# ==================================================================
# Registers that launch into a partition's input or capture from its
# output, the partitions' clock, mode and scan enable pins aside
set top_clock_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![dict exists $partition_insertion [get_property $cell ref_name]]} {
        dict set top_clock_pins [get_full_name $cell] $pin
    }
}
set partitions {}
set partition_inputs {}
set partition_outputs {}
foreach inst [$block getInsts] {
    if {![dict exists $partition_insertion [[$inst getMaster] getName]]} {
        continue
    }
    lappend partitions [$inst getName]
    foreach pin [get_pins [$inst getName]/*] {
        set name [get_property $pin lib_pin_name]
        if {$name in {clk scan_en test_mode}} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend partition_inputs $pin
        } else {
            lappend partition_outputs $pin
        }
    }
}
sta::worst_slack_cmd max
set top_registers [dict create]
proc add_top_register {pin} {
    global top_clock_pins top_registers
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $top_clock_pins $cell]} {
        dict set top_registers $cell [dict get $top_clock_pins $cell]
        return 1
    }
    return 0
}
foreach end [find_timing_paths -to $partition_inputs -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [[$end path] pins] {
        if {[add_top_register $pin]} {
            break
        }
    }
}
foreach end [find_timing_paths -through $partition_outputs -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    add_top_register [$end pin]
}
puts "clock trim: [dict size $top_registers] top port registers, partitions $partitions"

# ==================================================================
# Share of a buffer
# ==================================================================
# Sinks of the penalty below a tree buffer: a top port register counts
# one, a partition's clock pin its port registers
set sink_weight [dict create]
dict for {name pin} $top_registers {
    dict set sink_weight [[[sta::sta_to_db_pin $pin] getInst] getName] 1
}
foreach partition $partitions {
    set master [[[$block findInst $partition] getMaster] getName]
    dict set sink_weight $partition [llength [dict get $partition_insertion $master slow]]
}
set total_weight [tcl::mathop::+ {*}[dict values $sink_weight]]

proc subtree_weight {inst} {
    global sink_weight
    set weight 0
    set net [[$inst getFirstOutput] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
            incr weight [subtree_weight $load]
        } elseif {[dict exists $sink_weight [$load getName]]} {
            incr weight [dict get $sink_weight [$load getName]]
        }
    }
    return $weight
}

# ==================================================================
# Offsets from the mean
# ==================================================================
# Every port register's arrival at each corner less the mean over all
# of them, a partition's as its clock pin plus its insertion

proc offsets {} {
    global top_registers partitions partition_insertion block
    # Path iterators read the arrivals as they stand, so the search is
    # brought up to date first
    sta::worst_slack_cmd max
    set top_arrivals [dict create]
    dict for {name pin} $top_registers {
        dict set top_arrivals $name [corner_arrivals $pin]
    }
    set pin_arrivals [dict create]
    foreach partition $partitions {
        dict set pin_arrivals $partition [corner_arrivals [get_pins $partition/clk]]
    }
    set result {}
    foreach corner {slow fast} {
        set sinks {}
        dict for {name arrivals} $top_arrivals {
            lappend sinks [list [dict get $arrivals $corner] [dict get $top_registers $name]]
        }
        set pins {}
        foreach partition $partitions {
            set master [[[$block findInst $partition] getMaster] getName]
            set pin_arrival [dict get $pin_arrivals $partition $corner]
            dict set pins $partition $pin_arrival
            set clock_pin [get_pins $partition/clk]
            foreach insertion [dict get $partition_insertion $master $corner] {
                lappend sinks [list [expr {$pin_arrival + $insertion}] $clock_pin]
            }
        }
        set times [lmap sink $sinks {lindex $sink 0}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set result $corner [list $mean $sinks $pins]
    }
    return $result
}

# Penalty: the square of every offset beyond the goal, at both corners
proc penalty {result} {
    set total 0.0
    foreach corner {slow fast} {
        lassign [dict get $result $corner] mean sinks
        foreach sink $sinks {
            set time [lindex $sink 0]
            set excess [expr {abs($time - $mean) - $::clock_trim_goal}]
            if {$excess > 0} {
                set total [expr {$total + $excess * $excess}]
            }
        }
    }
    return $total
}

proc worst_offset {result corner} {
    lassign [dict get $result $corner] mean sinks
    set worst 0.0
    foreach sink $sinks {
        set time [lindex $sink 0]
        if {abs($time - $mean) > abs($worst)} {
            set worst [expr {$time - $mean}]
        }
    }
    return $worst
}

# Clock pin of the sink furthest from the mean, at either corner, and
# the sign of its offset
proc worst_sink {result stuck} {
    set worst_pin ""
    set worst 0.0
    foreach corner {slow fast} {
        lassign [dict get $result $corner] mean sinks
        foreach sink $sinks {
            lassign $sink time pin
            set offset [expr {$time - $mean}]
            if {abs($offset) > abs($worst) && [stuck_key $pin $offset] ni $stuck} {
                set worst $offset
                set worst_pin $pin
            }
        }
    }
    return [list $worst_pin $worst]
}

# Sinks under one tree buffer share their candidates, so a sink that no
# swap helps sets aside its buffer in that direction
proc stuck_key {pin offset} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    return [list [[[$net getFirstOutput] getInst] getName] [expr {$offset > 0}]]
}

# ==================================================================
# Flavour swaps
# ==================================================================
# Tree buffers on the worst sink's clock path are tried one flavour step
# in the direction that brings it toward the mean, and the one that
# lowers the penalty most is kept if it gains at least a set share of
# it. The share keeps the port buffer, which moves every sink alike,
# from being swapped for a gain in slew alone. Buffers above more than
# clock_trim_share of the sinks, the arms and the spines' upper nodes,
# are left as built: a trial that swapped the north arm to SL moved the
# tuple input registers 2 to 4 ps earlier at FF against their port
# reference, and the ECO's third round, repairing 17 input hold misses
# in shift and capture, ended in global route congestion. A sink that
# no swap helps is set aside and the next worst is taken.
proc tree_path {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL"} {
            break
        }
        lappend buffers $inst
        set net [$input getNet]
    }
    return $buffers
}

proc flavour_step {inst direction} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
        return ""
    }
    set order {R L SL}
    set index [expr {[lsearch -exact $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    return $base[lindex $order $index]
}

set result [offsets]
set penalty [penalty $result]
set start_slow [worst_offset $result slow]
set start_fast [worst_offset $result fast]
puts [format "clock trim: start, worst offset %+.1f ps at SS and %+.1f ps at FF, penalty %.0f" \
    $start_slow $start_fast $penalty]

set swaps {}
set stuck {}
for {set step 1} {$step <= $clock_trim_steps && $penalty > 0} {incr step} {
    lassign [worst_sink $result $stuck] sink offset
    if {$sink eq "" || abs($offset) <= $clock_trim_goal} {
        break
    }
    set direction [expr {$offset > 0 ? "faster" : "slower"}]
    set best ""
    set best_penalty $penalty
    foreach inst [tree_path $sink] {
        if {[subtree_weight $inst] > $clock_trim_share * $total_weight} {
            continue
        }
        set master [[$inst getMaster] getName]
        set trial [flavour_step $inst $direction]
        if {$trial eq ""} {
            continue
        }
        replace_cell [$inst getName] $trial
        set trial_penalty [penalty [offsets]]
        replace_cell [$inst getName] $master
        if {$trial_penalty < $best_penalty - max(1.0, $clock_trim_gain * $penalty)} {
            set best [list $inst $master $trial]
            set best_penalty $trial_penalty
        }
    }
    if {$best eq ""} {
        puts [format "clock trim: no swap on the path of %s (%+.1f ps) lowers the penalty" [get_full_name $sink] $offset]
        lappend stuck [stuck_key $sink $offset]
        continue
    }
    lassign $best inst master trial
    replace_cell [$inst getName] $trial
    set result [offsets]
    set penalty [penalty $result]
    lappend swaps [list [$inst getName] $master $trial]
    puts [format "clock trim: %2d %-16s %s to %s for %s (%+.1f ps), worst %+.1f / %+.1f ps, penalty %.0f" \
        $step [$inst getName] $master $trial [get_full_name $sink] $offset [worst_offset $result slow] \
        [worst_offset $result fast] $penalty]
}

# ==================================================================
# Result
# ==================================================================
set channel [open $report w]
puts $channel [format "clock trim: worst port register offset %+.1f ps at SS and %+.1f ps at FF before, %+.1f and %+.1f after, %d swaps" \
    $start_slow $start_fast [worst_offset $result slow] [worst_offset $result fast] [llength $swaps]]
foreach swap $swaps {
    puts $channel "swap: [join $swap { }]"
}
foreach corner {slow fast} {
    lassign [dict get $result $corner] mean sinks pins
    dict for {partition pin_arrival} $pins {
        set master [[[$block findInst $partition] getMaster] getName]
        set insertions [dict get $partition_insertion $master $corner]
        set total [tcl::mathop::+ {*}$insertions]
        puts $channel [format "partition: %-4s %-12s pin %6.1f ps, port registers %+.1f ps from the mean" \
            $corner $partition $pin_arrival [expr {$pin_arrival + $total / [llength $insertions] - $mean}]]
    }
}
close $channel
puts [read [open $report]]

write_db $::env(BUILD_DIR)/route_detail.odb.tmp
file rename -force $::env(BUILD_DIR)/route_detail.odb.tmp $::env(BUILD_DIR)/route_detail.odb

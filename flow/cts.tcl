# ------------------------------------------------------------------
# cts.tcl
# Clock tree and timing repair at both corners
# ------------------------------------------------------------------

set stage_input place_detail
source $::env(FLOW_DIR)/load_corners.tcl
set report $::env(BUILD_DIR)/cts.rpt
file delete $report
set block [ord::get_db_block]

# ==================================================================
# SRAM clock pins
# ==================================================================
# The tree builder puts macros on a tree of their own, clocked well
# apart from the registers. The SRAMs' clock pins, and any others that
# a level's settings name, are taken off before the tree is built and
# hung on a register leaf afterwards.
if {![info exists cts_detached_masters]} {
    set cts_detached_masters {fakeram_256x128 fakeregfile_64x64}
}
# An SRAM clock behind a clock gate of its own takes the gate's clock
# pin off in its place, so that the gate stays beside the SRAM.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $cts_detached_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match *clk [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        set gated 0
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set iterm [[$driver getInst] findITerm CLK]
            set net [$iterm getNet]
            set gated 1
            if {$net eq "NULL"} {
                continue
            }
        }
        lappend sram_clock_pins $iterm $net [$inst getName] $gated
        $iterm disconnect
    }
}

# ==================================================================
# Spare flop clock pins
# ==================================================================
# Spare flops join the tree only once it is built, each on the register
# leaf nearest it, so that they change no cluster of the tree. As sinks
# of the builder they regrouped the lane's leaves and clocked the port
# register result_credit 23 ps early.
set spare_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    lappend spare_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
}

# ==================================================================
# Clock tree
# ==================================================================
# A level's settings may name a script that builds the tree its own way
repair_clock_inverters
if {[info exists flow_cts_tree_script]} {
    source $flow_cts_tree_script
} else {
    set cluster_args {}
    if {[info exists cts_cluster_diameter]} {
        set cluster_args [list -sink_clustering_max_diameter $cts_cluster_diameter]
    }
    clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer \
        -sink_clustering_enable -repair_clock_nets {*}$cluster_args
}

# ==================================================================
# SRAM clock leaves
# ==================================================================
# Leaf nets below the old clock net, found through the tree buffers,
# that drive register clock pins. Each SRAM takes the nearest one, or
# with a level above zero the net that many buffers above it, so that
# the SRAM is clocked earlier and its clock wire loads no leaf.
proc register_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set master [[[$load getInst] getMaster] getName]
            set output [[$load getInst] getFirstOutput]
            if {[string match BUF* $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } elseif {[string match *DF* $master]} {
                set registers 1
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Nearest net by the distance from its driver to a pin
proc nearest_net {nets iterm} {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach net $nets {
        set box [[[$net getFirstOutput] getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# A gate in front of an SRAM drives its clock pin, so the gate's own
# clock pin needs no buffer of its own. The gate takes the level's
# stronger master, because its delay adds to the SRAM's clock and an
# SRAM input needs 50 ps of hold.
set own_buffers {}
set dbu [$block getDbUnitsPerMicron]
foreach {iterm root sram gated} $sram_clock_pins {
    if {$gated} {
        if {[info exists cts_sram_gate_master]} {
            [$iterm getInst] swapMaster [[ord::get_db] findMaster $cts_sram_gate_master]
            set iterm [[$iterm getInst] findITerm CLK]
        }
        set leaf [nearest_net [register_leaves $root] $iterm]
        set net $leaf
        for {set level 0} {$level < $cts_sram_clock_level} {incr level} {
            set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        }
        $iterm connect $net
        puts "cts: [[$iterm getInst] getName]/CLK on [$net getName]"
        continue
    }
    if {[dict exists $own_buffers $sram]} {
        lassign [dict get $own_buffers $sram] net leaf
    } else {
        set leaf [nearest_net [register_leaves $root] $iterm]
        set net $leaf
        for {set level 0} {$level < $cts_sram_clock_level} {incr level} {
            set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        }
    }
    $iterm connect $net
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$cts_sram_clock_level > 0} {
        dict set own_buffers $sram [list $net $leaf]
        dict lappend sram_pins $sram $name
    }
    puts "cts: $name on [$net getName]"
}

# Above the leaves an SRAM gets a buffer of its own, because the 25 fF
# of each clock pin would slow a shared net. By default it stands beside
# the leaf buffer, so that the net above keeps its length. A level whose
# SRAMs sit far from every leaf buffer places it beside the SRAM's clock
# pin instead, in the channel, so that the wire into the SRAM stays short.
if {![info exists cts_sram_buffer_site]} {
    set cts_sram_buffer_site leaf
}
dict for {inst_name nets} $own_buffers {
    lassign $nets net leaf
    if {$cts_sram_buffer_site eq "pin"} {
        set sram [$block findInst $inst_name]
        set macro_box [$sram getBBox]
        foreach iterm [$sram getITerms] {
            if {[string match *clk [[$iterm getMTerm] getName]]} {
                set pin_box [$iterm getBBox]
            }
        }
        set offset [expr {round(($macro_halo + 1.0) * $dbu)}]
        set y [$pin_box yMin]
        if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
            set x [expr {[$macro_box xMin] - $offset}]
        } else {
            set x [expr {[$macro_box xMax] + $offset}]
        }
    } else {
        set box [[[$leaf getFirstOutput] getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    insert_buffer -buffer_cell $cts_buffer -net [get_nets [$net getName]] \
        -load_pins [get_pins [string map {\\ {}} [dict get $sram_pins $inst_name]]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_sram -net_name clknet_sram
    puts [format "cts: %s on a buffer of its own at (%.1f, %.1f) um" $inst_name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Spare flops on their nearest register leaf
foreach {iterm root} $spare_clock_pins {
    set leaf [nearest_net [register_leaves $root] $iterm]
    if {$leaf eq ""} {
        error "cts: no register leaf below [$root getName] for [[$iterm getInst] getName]"
    }
    $iterm connect $leaf
}
puts "cts: [expr {[llength $spare_clock_pins] / 2}] spare flops on register leaves"

# ==================================================================
# Constraints on the built tree
# ==================================================================
set ::clock_tree_built 1
read_constraints

# ==================================================================
# Divided clock
# ==================================================================
# The divider register hangs on a register leaf, so the divided clock
# reaches its registers later than the undivided one by the divider's
# own delay and the second tree. Its clock pin moves up the tree to the
# together.
proc mean_clock_arrival {clock} {
    set total 0.0
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc align_divided_clock {register divided_clock} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $register] findITerm CLK]

    # The nets above the register's own leaf, up to the clock port
    set candidates {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend candidates $net
        set output [$net getFirstOutput]
        if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
            break
        }
        set net [[[$output getInst] findITerm A] getNet]
    }

    # Each is tried in turn, because the wire to a net far up the tree
    # adds its own delay, and the one whose divided clock comes nearest
    # the undivided one is kept
    set best ""
    set best_shift inf
    foreach net $candidates {
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        set shift [expr {[mean_clock_arrival $divided_clock] - [mean_clock_arrival clk]}]
        if {abs($shift) < abs($best_shift)} {
            set best $net
            set best_shift $shift
        }
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "cts: %s on %s, %s %.1f ps from clk" $register [$best getName] \
        $divided_clock $best_shift]
}

if {[info exists cts_divider_register]} {
    align_divided_clock $cts_divider_register $cts_divided_clock
}

# Balancing of the built tree, where a level's settings name a script
if {[info exists flow_cts_balance_script]} {
    source $flow_cts_balance_script
}

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
estimate_parasitics -placement
report_corners cts_tree $report

# ==================================================================
# Timing repair
# ==================================================================
repair_timing -setup -setup_margin $repair_setup_margin

# Hold at FF from a session of its own, where the level's stages time
# the slow corner alone
set raised {}
if {[fast_hold_wanted]} {
    write_db $::env(BUILD_DIR)/fast_hold_input.odb
    set raised [raise_fast_hold_targets \
        [fast_hold_misses fast_hold_input "" [fast_hold_target $repair_hold_margin]] \
        [fast_hold_target $repair_hold_margin] $repair_hold_margin]
}
repair_hold
lower_fast_hold_targets $raised

detailed_placement
optimize_mirroring

# Mirroring breaks ties between equal wire lengths in an order that
# differs from run to run. A level's settings may name the cells of such
# ties with the orientation that its release has, and each is set back
# to it in place.
if {[info exists cts_kept_orientations]} {
    set block [ord::get_db_block]
    foreach {name orientation} $cts_kept_orientations {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "cts: no cell $name to keep the orientation of"
        }
        set box [$inst getBBox]
        set left [$box xMin]
        set bottom [$box yMin]
        $inst setOrient $orientation
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        $inst setLocation [expr {$x + $left - [$box xMin]}] [expr {$y + $bottom - [$box yMin]}]
    }
}
check_placement -verbose

# ==================================================================
# Reports
# ==================================================================
estimate_parasitics -placement
report_corners cts $report

free_scan_enable
report_corners cts_scan $report min
hold_scan_enable

foreach command [subst {
    report_design_area
    report_clock_skew
    {report_clock_min_period}
    {report_checks -path_delay max -corner slow -fields {slew cap fanout}}
    {report_checks -path_delay min -corner [hold_corner] -fields {slew cap fanout}}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}] {
    tee -file $report -append $command
}

write_db $::env(BUILD_DIR)/cts.odb.tmp
file rename -force $::env(BUILD_DIR)/cts.odb.tmp $::env(BUILD_DIR)/cts.odb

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
# apart from the registers. Their clock pins are taken off before the
# tree is built and hung on a register leaf afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[string match *clk [[$iterm getMTerm] getName]] && $net ne "NULL"} {
            lappend sram_clock_pins $iterm $net
            $iterm disconnect
        }
    }
}

# ==================================================================
# Clock tree
# ==================================================================
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer \
    -sink_clustering_enable -repair_clock_nets

# ==================================================================
# SRAM clock leaves
# ==================================================================
# Leaf nets below the old clock net, found through the tree buffers,
# that drive register clock pins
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

foreach {iterm root} $sram_clock_pins {
    set leaf [nearest_net [register_leaves $root] $iterm]
    $iterm connect $leaf
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}

# ==================================================================
# Constraints on the built tree
# ==================================================================
set ::clock_tree_built 1
tee -quiet -variable sdc_messages "read_sdc $::env(SDC_FUNC)"
if {[string trim $sdc_messages] ne ""} {
    error "constraints: $sdc_messages"
}

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
estimate_parasitics -placement
report_corners cts_tree $report

# ==================================================================
# Timing repair
# ==================================================================
repair_timing -setup -setup_margin $repair_setup_margin

# Case analysis would hide the shift paths, which need hold repair as
# much as the functional ones, so scan_en is left free for hold
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin 0 \
    -max_buffer_percent $repair_buffer_percent
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

# ==================================================================
# Reports
# ==================================================================
estimate_parasitics -placement
report_corners cts $report

unset_case_analysis [get_ports scan_en]
report_corners cts_scan $report min
set_case_analysis 0 [get_ports scan_en]

foreach command {
    report_design_area
    report_clock_skew
    {report_clock_min_period}
    {report_checks -path_delay max -corner slow -fields {slew cap fanout}}
    {report_checks -path_delay min -corner fast -fields {slew cap fanout}}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
    tee -file $report -append $command
}

write_db $::env(BUILD_DIR)/cts.odb.tmp
file rename -force $::env(BUILD_DIR)/cts.odb.tmp $::env(BUILD_DIR)/cts.odb

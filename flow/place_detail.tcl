# ------------------------------------------------------------------
# place_detail.tcl
# Electrical repair, detailed placement and timing at SS
# ------------------------------------------------------------------

set stage_input spares
source $::env(FLOW_DIR)/load.tcl
set report $::env(BUILD_DIR)/place_detail.rpt

# With the chains stitched every endpoint must be constrained and every
# register clocked
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    error "constraints: check_setup found the problems above"
}

# ==================================================================
# Reset trees
# ==================================================================
if {[info exists flow_reset_tree_script]} {
    source $flow_reset_tree_script
}

# ==================================================================
# Repair
# ==================================================================
# Case analysis hides scan_en from repair_design, so its tree is built
# with the enable free
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

if {$place_repair_timing} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $place_setup_margin
}

# ==================================================================
# Detailed placement
# ==================================================================
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement

# Output ports whose drivers legalization left off the way to their pins
# (port_drivers.tcl) take them back beside it, and are legalized again
source $::env(FLOW_DIR)/port_drivers.tcl
if {[info exists place_port_drivers]} {
    if {[place_port_drivers $place_port_drivers $place_port_min_gain] > 0} {
        detailed_placement
    }
}
optimize_mirroring
check_placement -verbose

# ==================================================================
# Reports
# ==================================================================
estimate_parasitics -placement
file delete $report
foreach command {
    report_design_area
    report_cell_usage
    report_tns
    report_wns
    {report_worst_slack -min}
    {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout}}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
    tee -file $report -append $command
}

# SLVT share of the standard cells, taps left out
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [format "slvt_share %.1f%% (%d of %d cells)" [expr {100.0 * $slvt / $cells}] $slvt $cells]
puts $share
set channel [open $report a]
puts $channel $share
close $channel

write_db $::env(BUILD_DIR)/place_detail.odb.tmp
file rename -force $::env(BUILD_DIR)/place_detail.odb.tmp $::env(BUILD_DIR)/place_detail.odb

# ------------------------------------------------------------------
# eco.tcl
# Timing repair round on the routed database
# ------------------------------------------------------------------

set stage_input route_detail
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
set report $::env(BUILD_DIR)/eco.rpt
file delete $report
set block [ord::get_db_block]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/route_detail.spef
}
report_corners eco_before $report

# Shift paths count for hold as after the tree
set setup_slack [sta::worst_slack_cmd max]
unset_case_analysis [get_ports scan_en]
set hold_slack [sta::worst_slack_cmd min]
set_case_analysis 0 [get_ports scan_en]

# ==================================================================
# Repair round
# ==================================================================
if {$setup_slack < 0 || $hold_slack < 0} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $repair_setup_margin
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $repair_hold_margin -setup_margin 0 \
        -max_buffer_percent $repair_buffer_percent
    set_case_analysis 0 [get_ports scan_en]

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

    # The router keeps old wires, so nets on changed cells lose theirs
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "eco: $changed cells new, moved or resized"

    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 1 \
        -output_drc $::env(BUILD_DIR)/eco_drc.rpt
    filler_placement $fill_masters
    check_placement -verbose
    global_connect
} else {
    puts "eco: no violation, database unchanged"
}

write_db $::env(BUILD_DIR)/eco.odb.tmp
file rename -force $::env(BUILD_DIR)/eco.odb.tmp $::env(BUILD_DIR)/eco.odb

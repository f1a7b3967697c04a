# ------------------------------------------------------------------
# eco.tcl
# Repair round on the routed database
# ------------------------------------------------------------------

set stage_input route_detail
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
set report $::env(BUILD_DIR)/eco.rpt
file delete $report
set block [ord::get_db_block]

# The round works on the extracted parasitics, which match sign-off, so
# it aims only a little above zero and leaves the rest of the layout
set eco_setup_margin 5.0
set eco_hold_margin  2.0

# ==================================================================
# Violations on the extracted parasitics
# ==================================================================
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/route_detail.spef
}
report_corners eco_before $report

# Hold, slew and capacitance as the shift mode sees them too
set setup_slack [sta::worst_slack_cmd max]
free_scan_enable
set hold_slack [sta::worst_slack_cmd min]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
hold_scan_enable

set summary [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}] $slew_violations $cap_violations]
puts $summary
set channel [open $report a]
puts $channel $summary
close $channel

# ==================================================================
# Repair round
# ==================================================================
if {$setup_slack < 0 || $hold_slack < 0 || $slew_violations > 0 || $cap_violations > 0} {
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    set_global_routing_layer_adjustment M2-$route_top_layer $route_layer_adjustment
    global_route -start_incremental
    repair_electrical
    repair_timing -setup -setup_margin $eco_setup_margin
    free_scan_enable
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 \
        -max_buffer_percent $repair_buffer_percent
    hold_scan_enable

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

    # Fill closes the padding gaps, so the check after it runs without
    set_placement_padding -global -left 0 -right 0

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
    set removed 0
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    puts "eco: $changed cells new, moved or resized, $removed removed"

    global_route -end_incremental

    # The router can stop on a pin without an access point on a net that
    # kept its old wires. That pin's nets then lose their wires too, and
    # the route runs again.
    set attempts 0
    while {[catch {detailed_route -droute_end_iter 64 -verbose 1 \
            -output_drc $::env(BUILD_DIR)/eco_drc.rpt} message]} {
        incr attempts
        if {$attempts > 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
            error $message
        }
        set pin_name [string map {\\ {}} $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        puts "eco: rerouting the nets of [$inst getName]"
        global_route -start_incremental
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
    }
    if {![design_is_routed]} {
        error "route: nets are left unrouted"
    }
    filler_placement $fill_masters
    check_placement -verbose
    global_connect
} else {
    puts "eco: no violation, database unchanged"
}

write_db $::env(BUILD_DIR)/eco.odb.tmp
file rename -force $::env(BUILD_DIR)/eco.odb.tmp $::env(BUILD_DIR)/eco.odb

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

for {set round 1} {$round <= $eco_rounds} {incr round} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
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
    if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_violations == 0 && $cap_violations == 0} {
        puts "eco: no violation, no further round"
        break
    }

    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }

    set_global_routing_layer_adjustment M2-$route_top_layer $route_layer_adjustment
    global_route -start_incremental
    repair_electrical
    repair_timing -setup -setup_margin $eco_setup_margin
    free_scan_enable
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 \
        -max_buffer_percent $repair_buffer_percent
    hold_scan_enable

    # Nets that the repair made have no parasitics in the SPEF, so a
    # last pass sees every net on placement estimates. The lane's round
    # without it left 25 slews of up to 0.445 ns on such nets. The SPEF
    # is not read again, because it no longer matches the netlist and
    # timing repair then stops in the router (GRT-0703).
    estimate_parasitics -placement
    repair_electrical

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

    # ECO_REROUTE=all takes the wires of every signal and clock net and
    # keeps their guides, for a round whose first try still stopped on
    # DRT-1231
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
    set removed 0
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    puts "eco: round $round, $changed cells new, moved or resized, $removed removed, $rerouted nets rerouted"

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
    if {$round < $eco_rounds} {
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

# ------------------------------------------------------------------
# load_corners.tcl
# Slow and fast libraries, database and constraints
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl

# Repair margins in percent of the slew and capacitance limits, where a
# level's estimated parasitics read lower than its extracted ones
set repair_slew_margin       0
set repair_cap_margin        0

# SRAM clock pins go on a register leaf net, or this many tree levels
# above one
set cts_sram_clock_level     0

source $::env(SETTINGS)

# ==================================================================
# Corners
# ==================================================================
# The SRAMs have a typical view only, so it is read into both corners
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
    foreach lib [concat [corner_libs $kit_corner] $macro_libs] {
        # A partition's timing view is written one file a corner
        set lib [string map [list _ss.lib _[string tolower $kit_corner].lib] $lib]
        read_liberty -corner $corner $lib
    }
}
read_db $::env(BUILD_DIR)/$stage_input.odb

# ==================================================================
# Constraints
# ==================================================================
# With ::clock_tree_built set, the port budgets count from the mean
# clock arrival of the built tree at each corner. A warning, such as a
# name that matches nothing, stops the stage.
proc read_constraints {} {
    tee -quiet -variable sdc_messages "read_sdc $::env(SDC_FUNC)"
    if {[string trim $sdc_messages] ne ""} {
        error "constraints: $sdc_messages"
    }
}
read_constraints

# ==================================================================
# Parasitics and layers
# ==================================================================
# The platform estimates clock wires at 51 ohm/um, while the tree runs
# on M5 at 19 ohm/um
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$route_top_layer -clock M4-$route_top_layer
set_dont_use $dont_use_cells

# ==================================================================
# Extracted parasitics
# ==================================================================
# Slack straight after extraction in a session of two corners read
# about 20 ps away from sign-off, while the SPEF read back into each
# corner matched it
proc extract_corners {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# ==================================================================
# Slack summary
# ==================================================================
# One line a corner in ps, printed and appended to the stage report.
# With checks min, only hold is given.
proc report_corners {label report {checks {max min}}} {
    set channel [open $report a]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set line [format "timing: %-14s %-4s" $label $corner]
        foreach check $checks {
            append line [format "  %-5s %8.1f  tns %9.1f" [dict get {max setup min hold} $check] \
                [expr {1e12 * [sta::worst_slack_scene $scene $check]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]]
        }
        puts $line
        puts $channel $line
    }
    close $channel
}

# ==================================================================
# Scan enable
# ==================================================================
# Repair and the hold reports leave scan_en free, so that shift paths
# count as much as the functional ones. Its own paths to the SE pins
# are cut meanwhile, because it is static in every mode.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

proc hold_scan_enable {} {
    unset_path_exceptions -from [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
}

# Electrical repair with the level's margins, scan_en free
proc repair_electrical {} {
    global repair_slew_margin repair_cap_margin
    free_scan_enable
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    hold_scan_enable
}

proc repair_hold {} {
    global repair_hold_margin repair_buffer_percent
    free_scan_enable
    repair_timing -hold -hold_margin $repair_hold_margin -setup_margin 0 \
        -max_buffer_percent $repair_buffer_percent
    hold_scan_enable
}

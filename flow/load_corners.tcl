# ------------------------------------------------------------------
# load_corners.tcl
# Slow and fast libraries, database and constraints
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

# ==================================================================
# Corners
# ==================================================================
# The SRAMs have a typical view only, so it is read into both corners
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
    foreach lib [concat [corner_libs $kit_corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(BUILD_DIR)/$stage_input.odb

# ==================================================================
# Constraints
# ==================================================================
# With ::clock_tree_built set, the port budgets count from the mean
# clock arrival of the built tree at each corner
tee -quiet -variable sdc_messages "read_sdc $::env(SDC_FUNC)"
if {[string trim $sdc_messages] ne ""} {
    error "constraints: $sdc_messages"
}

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

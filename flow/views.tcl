# ------------------------------------------------------------------
# views.tcl
# Hand-off views of a level, one corner a session
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set level    $::env(LEVEL)
set corner   $::env(VIEW_CORNER)
set suffix   [string tolower $corner]
set view_dir $::env(BUILD_DIR)/views
set routed   [expr {$::env(VIEW_SOURCE) eq "final"}]
file mkdir $view_dir

# One corner a session, or the fast model takes the slow clock-to-output.
# The top reads each partition's view of the same corner.
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty [string map [list _ss.lib _$suffix.lib] $lib]
}
read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb

# The clock port stays undriven, because write_timing_model adds its
# driver into every arc. A routed source has its tree, so its clock
# latency enters the model.
set timing_view 1
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

# ==================================================================
# Parasitics
# ==================================================================
# ASAP7 has one set of extraction rules, so every corner gets the same
# extraction, written under its own name. extract_parasitics leaves the
# timer without parasitics, so the written file is read back. Without
# it the model had no wire delay (FF clock latency 101 ps against 187).
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/${level}_$suffix.spef.tmp
    file rename -force $view_dir/${level}_$suffix.spef.tmp $view_dir/${level}_$suffix.spef
    read_spef $view_dir/${level}_$suffix.spef
} else {
    estimate_parasitics -placement
}

# ==================================================================
# Liberty model
# ==================================================================
write_timing_model -library_name ${level}_$suffix -cell_name $level \
    $view_dir/${level}_$suffix.lib.tmp
file rename -force $view_dir/${level}_$suffix.lib.tmp $view_dir/${level}_$suffix.lib

# ==================================================================
# Abstract, netlist and constraints, written once with the slow model
# ==================================================================
# Every layer that the partition uses is obstructed whole, so the top
# routes over it on M7 only. Fill and taps have no Liberty view, so
# they are taken out of this session before the netlist is written.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef.tmp
    file rename -force $view_dir/$level.lef.tmp $view_dir/$level.lef
    if {$routed} {
        remove_fillers
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $tap_master} {
                odb::dbInst_destroy $inst
            }
        }
        write_verilog $view_dir/$level.v.tmp
        file rename -force $view_dir/$level.v.tmp $view_dir/$level.v

        # Read again without the view flag, so that the clock port keeps
        # its driver in the written constraints
        unset timing_view
        read_sdc $::env(SDC_FUNC)
        write_sdc -no_timestamp $view_dir/$level.sdc.tmp
        file rename -force $view_dir/$level.sdc.tmp $view_dir/$level.sdc
    }
}

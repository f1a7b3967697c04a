# ------------------------------------------------------------------
# views.tcl
# Abstract LEF and Liberty model of a partition
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set level    $::env(LEVEL)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(BUILD_DIR)/views
file mkdir $view_dir

# One corner a session, or the fast model takes the slow clock-to-output
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb

set timing_view 1
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ==================================================================
# Liberty model
# ==================================================================
set suffix [string tolower $corner]
write_timing_model -library_name ${level}_$suffix -cell_name $level \
    $view_dir/${level}_$suffix.lib.tmp
file rename -force $view_dir/${level}_$suffix.lib.tmp $view_dir/${level}_$suffix.lib

# ==================================================================
# Abstract, written once with the slow model
# ==================================================================
# Every layer that the partition uses is obstructed whole, so the top
# routes over it on M7 only
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef.tmp
    file rename -force $view_dir/$level.lef.tmp $view_dir/$level.lef
}

# ------------------------------------------------------------------
# handoff_sdc.tcl
# Constraints of one level and mode, budgets resolved
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set level      $::env(LEVEL)
set source_sdc $::env(HANDOFF_SDC)
set output     $::env(HANDOFF_OUT)

foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/views/${level}_ss.spef

# ==================================================================
# Constraints
# ==================================================================
# The port budgets count from the mean clock arrival of the built tree
# on the extracted parasitics, as in sign-off. A warning, such as a
# name that matches nothing, fails the hand-off.
set ::clock_tree_built 1
tee -quiet -variable sdc_messages "read_sdc $source_sdc"
if {[string trim $sdc_messages] ne ""} {
    error "handoff: $source_sdc: $sdc_messages"
}
write_sdc -no_timestamp $output.body

set channel [open $output.tmp w]
puts $channel "# $level, from $source_sdc on the final database, SS, extracted parasitics"
puts $channel "# The reason for each exception stands in that source file."
set body [open $output.body]
fcopy $body $channel
close $body
close $channel
file delete $output.body
file rename -force $output.tmp $output
puts "handoff: $output from $source_sdc"
